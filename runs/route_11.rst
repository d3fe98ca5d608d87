Run route_11: every net routed again after the SS ECO
=====================================================

This run is ``make signoff`` with ``--record`` from an empty build folder,
at the default 8 threads and the detailed router at 14, started at 21:29
at ``06905c3`` (RTL ``635734c``, tree ``cts_4``). It is the first run of
the ``eco_route`` stage of ``642a10f``, which routes every net again from
its global route in a new session after the SS ECO. The flow ran to its end in three parts:

- ``make signoff`` at ``06905c3``, 21:29 to 00:10: every stage up to the
  FF swaps; the SS setup stage crashed (below).
- ``make signoff`` at ``087cdf2`` (SS setup swaps by ``replace_cell``),
  which skipped every stage whose inputs had not changed; its sign-off
  step stopped on the IR check (below) and was ended by hand.
- ``make signoff`` at ``476e991`` (the FF stage's dont_touch marks
  cleared, a supply pin check in the finish stage), from the SS setup
  stage on. Its figures are this run's result.

``ba45db4`` (the tree and restitch stages sort by name, below) was
committed while the first part ran and reverted in ``fd8667e`` before the
second, so that make would not start the run again at the tree stage; it
returned after the run. The stage stamps hold the content of each script
as it ran.

Stages up to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 92
   * - floorplan, scan replacement
     - 23, 2
   * - global placement, scan stitch, detailed placement, repair
     - 221, 1, 28, 71
   * - clock tree, restitch, repair after the tree
     - 134, 2, 118
   * - global routing (three sessions)
     - 730

Synthesis, floorplan and placement gave databases equal byte for byte to
``route_10``'s. The clock tree stage did not: its report lists the same
feed buffers, but in another order, and its database differs. The loop
over the wide feeds took its list through ``lsort -unique`` of database
objects, whose Tcl names hold their addresses, so the order changed from
run to run; the restitch stage sorted its old scan nets the same way.
``ba45db4`` sorts both by net name. Two runs of the tree and restitch
stages of ``ba45db4`` from this run's placement database, one after the
other at one thread, gave identical databases. This run itself has the
tree of the address order.

.. list-table::
   :header-rows: 1

   * - Session
     - At its start
     - After its repair
   * - SS: slew, capacitance, setup
     - setup -33.5 ps, hold at SS -6.8 ps
     - setup +0.1 ps, hold at SS -32.9 ps
   * - FF: hold with 20 ps margin
     - hold -46.7 ps on 5,794 endpoints
     - hold +3.2 ps, 5,565 delay cells
   * - SS again: slew, capacitance, setup, hold
     - setup -183.9 ps on 15 endpoints (``rank_write_data[8]`` to
       ``[15]``, behind the FF session's delay cells), hold at SS +29.4 ps
     - setup +4.7 ps (7 buffers removed, 38 cells resized), hold at SS +29.9 ps, no slew, capacitance or
       fanout violator

Global routing cleared its overflow after 10 extra passes. With the
other tree, setup at SS is +4.7 ps (``route_10``: +15.9) and FF hold
+3.2 ps (+18.3). Both are short of what the closure plan asks before
detailed routing (+30 ps setup, FF hold met with room); the run went on,
since only a whole run can try the second routing.

Detailed routing and the SS ECO
-------------------------------

The router converged to 0 violations in 13 passes, in 54 min 40 s at 14
threads (peak 31.8 GB), with 776,230 um of wire and 1,093,275 vias::

   pass         0      1      2      3     4    5    6   7   8   9   10  11  12
   violations   56873  22970  22287  3007  574  220  133 77  27  27  12  12  0

On extracted parasitics at SS, setup was -44.5 ps (TNS -110.0 ps, 11
endpoints, all ``gen_used.selected`` registers of the crossbar's
per-table selects), hold at SS +5.2 ps, and the pins over the slew limit
scan enable pins of the frame gates and registers (worst 373.8 ps).

The SS ECO, in the router's session, added no clock repeater, split
eight wide nets (two scan enable leaves among them) behind 34 buffers,
repaired slew with 43 buffers on 45 nets, and repaired setup by 8
threshold voltage swaps and one size-up (-44.5 to +1.6 ps, with the
changed nets on wire-load estimates). Hold at SS needed nothing.
Legalization moved 86 cells by at most 6.5 um, and 149 nets lost their
wires.

Why the crossbar's select paths lose their slack in routing
-----------------------------------------------------------

A probe (scripts outside the repository that open the stage databases as
the flow does) read the worst path, ``gen_table[3].tower_hot[3]`` to
``gen_table[3].gen_bit[1].gen_used.selected``, on global-route
estimates and on the routed extraction. Its slack went from +44.7 ps to
-44.5 ps: the data path from the launching clock pin grew from 832.0 to
920.6 ps, and the clock paths moved by less than 2 ps. The 88.6 ps are
in the select's fan-out tree and its last wire, stage by stage::

   stage (load at global routing / routed)             delay added (ps)
   BUFx16f load_slew19993 to BUFx12f wire19992 (20.4 / 24.8 fF)   10
   BUFx12f wire19992, 4 loads (16.2 / 20.3 fF)                    11
   BUFx2 place7556, 13 loads (21.2 / 24.6 fF)                     17
   BUFx2 place7555, 20 loads (26.5 / 30.5 fF)                     20
   OA33x2 (input slew 196 / 244 ps)                                6
   AND4x1 to INVx1, one load across the bank (14.1 / 18.1 fF)     22
   INVx1 (input slew 160 / 207 ps)                                 7

So the loss is on long nets driven by small cells: two BUFx2 with 13 and
20 loads and an AND4x1 on a 14 fF wire, which the repair at global
routing left since their estimate met. Over every tenth net of the block
the routed wire capacitance is 0.80 times the estimate for nets under
2 fF and 1.14 times it for nets over 10 fF (sum over each class), so the
estimate errs most on exactly these nets. This names the next attempt
at the class: size the select fan-out at global routing against a
scaled estimate of the long nets or with a setup margin that covers the
loss; it was not run in this session.

Second routing of every net
---------------------------

``eco_route`` (``642a10f``) destroyed every wire after the SS ECO and
routed 73,702 nets from their global routes in a new session. It
converged to 0 violations in 15 passes in 1 h 10 min at 14 threads
(peak 32.9 GB), with 778,068 um of wire and 1,120,960 vias, 0 antenna
violations and every net routed::

   pass         0      1      2      3     4    5    6    7    8    9   10  11  12  13  14
   violations   59477  24571  23299  2893  844  382  175  132  102  88  42  26  24  24  0

This is the first ECO of the project that ended with 0 router and
antenna violations and no unrouted net on a database that holds the
ECO's repairs (route_7's ended clean but had lost the router's patches).
The first passes repeat the first detailed routing's (56,873, 22,970,
22,287); the tail is two passes longer.

FF hold and SS setup swaps
--------------------------

On the extraction of the second routing, the FF stage found 2 endpoints
under its 3 ps target (``rank_write_data[14]/SI`` +1.57 ps,
``u_lut_bank.gen_table[18].u_table.u_macro/addr_in[1]`` +1.66 ps) and
mended both with one swap each (+5.98 and +4.67 ps); FF hold +4.0 ps
after it, setup at SS -0.18 ps on one endpoint.

The SS setup stage of ``06905c3`` (``repair_timing -sequence vt_swap``)
crashed in its first move::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

The session holds no global routes, and the global router's callback on
a master swap reached for one. ``replace_cell``, which the FF stage
uses, did not crash. ``087cdf2`` makes the SS swaps the same way as the
FF stage: along each endpoint's worst path, the slowest stage first, to
the next faster threshold voltage, cells that the FF stage swapped left
alone. It took ``u_ring_crossbar.gen_table[19].gen_bit[0].gen_used.selected/D``
from -0.18 to +24.0 ps with one swap; worst setup at SS +6.3 ps on the
flow's extraction.

A supply pin on no net
----------------------

The sign-off run of the second part stopped its IR check::

   ERROR ir           0 of 1 items passed, 477 s
        error run: the current of scan_in_11_buffer cannot be counted, since their supply pins are on no supply net

``scan_in_11_buffer`` is the cell that the FF stage swapped for
``rank_write_data[14]/SI`` and marked dont_touch, and ``global_connect``
in the finish stage leaves the pins of a dont_touch instance alone. A
script on the stage databases showed its VDD and VSS on no net in every
database from the FF stage on, and every other supply pin connected in
the finished one. ``476e991`` clears the FF stage's marks at the end of
the SS setup stage (2 marks) and makes the finish stage fail on any
supply pin on no net; on the database before the fix it failed as it
must (``2 supply pins on no net: scan_in_11_buffer/VDD
scan_in_11_buffer/VSS``). The second part's sign-off run was then ended.

The sign-off run
----------------

``signoff run signoff/rct_slice.toml -j 8 --record`` on the finished
block (third part) ended in SIGNOFF OPEN after 1,151 s: 26 checks passed,
``levels``, ``faults``, ``frozen`` and ``antenna`` not applicable,
``record`` not compared (it wrote ``runs/signoff.csv``), and three open,
each under its row of ``signoff/pending``:

- ``slack``: setup met in both modes at SS, TT and FF (+6.3 ps at SS).
  Hold misses, each worst on ``link_data[120]`` to
  ``gen_link[7].u_link_receiver.taps[8]/D``: func -2.2 ps at SS (5 of
  21,792 endpoints), -8.0 ps at TT (37), -12.3 ps at FF (108); shift
  -30.4 ps at SS (118), -24.8 ps at TT (124), -24.1 ps at FF (142).
- ``electrical``: 25 pins over the 320 ps slew limit at SS, 8 at TT and
  32 at FF in each mode; worst 340.0 ps on
  ``u_lut_bank.gen_table[0].u_table.write_data[14]/D`` at SS and 340.9 ps
  on ``u_ring_crossbar.gen_table[2].link_hot[2]/SE`` at FF.
- ``clocks``: port registers of clk_core 123.3 ps (SS), 105.4 ps (TT)
  and 94.4 ps (FF) from their mean at ``rank_write_data[14]``, 2 of 44
  over the 47.1 ps limit; clock slew 61.9 ps at TT on
  ``u_lut_bank.gen_table[2].address_q[2]/CLK``, 1 of 10,437 pins.

Passed among others: ``routing`` (0 opens of 74,042 signal nets, 0
shorts, 0 rule violations, 778,068 um), ``drc`` (the deck in 76 windows,
every wire of the database in the GDS), ``lvs``, ``ir`` (VDD 6.75 mV,
0.96%; VSS 7.46 mV, 1.07%; typical-only SRAM view), ``gatesim`` (24 of
24), ``mutants`` (93.3% of all and 90.0% of control mutants by the
design's own bench, one survivor as before), ``power`` (126.2 mW on the
workload at TT), ``rebuilt`` (5 of 5, the views copied from this run's
``make views`` before the sign-off step began) and ``goals``.

The project's own scripts, in the same ``make signoff`` (9 of 10
steps passed, 3,210 s for the third part):

- scan shift simulation of the routed netlist: 16 chains passed against
  the restitch stage's record, 10,431 scan flops on chains; the broken
  copy failed chain 5 and the swapped copy chains 0 and 2, as they must;
- four-state simulation: passed;
- clock report at SS and FF: failed, 8 of 26 figures (the open item
  ``clock_report``): insertion at the latest register at SS 503.9 ps on
  clk_core and 436.8 ps on clk_half (mean 377.4 and 368.1), skew inside
  clk_core 156.2 ps at SS and 120.1 ps at FF and inside clk_half 95.3 ps
  at SS, clk_core pairs 142.3 and 103.9 ps, clk_core and clk_half
  88.9 ps at SS (75.6 ps at FF, met); its late register case failed as it
  must (12 figures);
- final report with the SLVT limit: 7.5% of standard cells; the 1% limit
  failed as it must.

A run of ``--only slack,electrical,clocks`` on the same database,
started while the views were built, gave the same items; the pending
rows were written from it before the sign-off step read them.

Release run
-----------

``signoff run signoff/rct_slice.toml --release -j 8`` on the same
build, at ``b0a3de3`` (the committed views and pending rows of
``66bfc3c``), ended in SIGNOFF FAIL: 27 checks passed (``record`` among
them, 20 of 20 figures equal to ``runs/signoff.csv``), and ``slack``,
``clocks`` and ``electrical`` failed, since the release bars admit no
pending row. Release 1.0 is therefore not made.

Why the flow missed the hold of the link inputs
-----------------------------------------------

The flow's FF stage saw hold met (+4.0 ps) where the sign-off run had
-12.3 ps. The SDC ties each port's delay to a register clock pin near its
clock's mean arrival (``at_mean_arrival``, which uses
``-reference_pin``), and chooses the pin when the SDC is read. Every
flow stage read the SDC before it propagated its clocks, when every
clock pin has the same arrival and the choice is arbitrary. A probe
session on the final database, with the FF stage's extraction, timed the
path at +37.0 ps after the flow's reading, and at -12.28 ps after a
second ``read_sdc`` with the clocks propagated, the sign-off run's
figure to the hundredth. Shift mode is not timed by the flow at all, so
its -30.4 ps were never repaired.

Trials at global routing for the next run
-----------------------------------------

Two runs of the global routing stage from this run's tree stage database
(``make -o cts_repair global_route`` at 4 threads, in a separate work
tree and build folder), judged at global routing:

.. list-table::
   :header-rows: 1

   * - Session
     - This run
     - Setup margin 60 ps
     - Margin and SDC read again
   * - SS, after its repair
     - setup +0.1 ps
     - setup +60.2 ps (128 cells resized, 5 buffers)
     - setup +60.2 ps
   * - FF, after its repair
     - hold +3.2 ps, 5,565 delay cells
     - hold +3.2 ps, 5,565 delay cells
     - hold +3.2 ps, 5,693 delay cells
   * - SS again, after its repair
     - setup +4.7 ps, hold +29.9 ps
     - setup +62.8 ps, hold +25.7 ps
     - setup +62.8 ps, hold +25.7 ps
   * - Standard cell area
     - 19,014 um2
     - 19,014 um2
     - 19,027 um2

The margin is 60 ps since routing took 39.6 ps (``route_10``) and
49.2 ps (this run) from the worst endpoint at SS, and 88.6 ps from one
path; 117 endpoints had less than 50 ps at global routing, 105 of them
in the crossbar. The margin raised setup at global routing to +62.8 ps
without adding area; whether the stronger drivers keep it through
detailed routing needs a routed run. Reading the SDC again once the
clocks are propagated added 128 delay cells in the FF session, on the
input paths that the first reading had timed as met. Both changes, and
the name sort of ``ba45db4``, are in the flow after this record; none of
them has been routed.

The FF and SS swap stages of ``b0a3de3`` (the SDC read again) were run
once more on this run's second routing, in a separate build folder at 4
threads. The FF stage now found 123 endpoints under its 3 ps target
(the first reading: 2), among them every link input path that the
sign-off run lists, and made 123 swaps, one on each path's input buffer,
each worth about 2.6 ps (``taps[8]/D`` -12.28 to -9.67 ps); 107
endpoints stayed under the target, worst -9.67 ps at FF. Swaps cannot
mend these paths; delay cells at global routing, where the FF session
now sees them, must. The SS setup stage after it ended at +6.31 ps
setup and +6.85 ps hold at SS.

Next run
--------

``make signoff`` from an empty build folder at the session's last
commit. The tree differs from this run's (the name sort), so its
figures will not repeat this run's. To judge first, at global routing:
setup at SS of at least +30 ps, FF hold met with the port paths
repaired. Still open after it: hold in shift mode on the link inputs
(the flow times the functional SDC only), the scan enable slew misses
on nets of 32 loads or fewer, and the clock tree's insertion and skew.
