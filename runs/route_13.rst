Run route_13: far leaves fed again, chain ends at the mean, scan enable split
==========================================================================

This run is ``make signoff`` with ``--record`` from an empty build folder,
at the default 8 threads and the detailed router at 14, started at 08:13
at ``ce8a09a`` (RTL ``635734c``) and run to its end as one command. It is
the first routed run of four flow changes:

- ``9a391fa``: the restitch stage puts each chain's end flops, which are
  port registers, near their clock's mean.
- ``2d26cde``: the tree stage gives each side of a branch driver its own
  repeater.
- ``9da82e5``: the SS ECO splits every scan enable net of more than 32
  loads.
- ``e464e31``: the tree stage feeds a leaf that arrives 60 ps or more
  after its domain's mean, over 50 um from its feed driver, from an
  earlier clock net near it behind delay buffers.

The step script of ``make signoff`` was held with SIGSTOP from 10:35 to
12:49, between the flow's last stage and the views, while a sign-off run
of the slack, electrical and clocks checks alone (``--only``, its own
output folder) read the finished block, and the pending rows were then
taken out. The hold added about 2 h 14 min to the run's wall time; the
stage times below are the stages' own.

Stages up to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 104
   * - floorplan, scan replacement
     - 25, 2
   * - global placement, scan stitch, detailed placement, repair
     - 232, 1, 31, 82
   * - clock tree, restitch, repair after the tree
     - 165, 25, 144
   * - global routing (five sessions)
     - 935

Synthesis, floorplan and placement gave databases equal byte for byte to
``route_12``'s. The tree stage fed both far leaves of ``route_12``
(``clkbuf_leaf_0`` and ``clkbuf_leaf_149`` of ``clk_root_regs``, 77.3 and
80.2 ps after the ``clk_core`` mean in the stage's own measure) from
``delaynet_38_clk_core`` behind two ``BUFx12f`` each. The restitch put
every chain end within 16.6 ps of its clock's mean (10,415 scan links,
1,685 between clock leaves). The repair after the tree ended at setup
+32.6 ps and hold +8.0 ps at SS, +9.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - Session
     - At its start
     - After its repair
   * - SS: slew and capacitance 20% under the limits, setup with 60 ps
       margin
     - setup -62.4 ps (TNS -147.4 ps), hold at SS -64.0 ps
     - setup +60.1 ps (222 buffers on 138 nets for 139 slew misses, 78
       cells resized, 58 of them by threshold voltage)
   * - FF: slew and capacitance, hold with 20 ps margin
     - hold -83.9 ps
     - hold +15.0 ps (33 buffers for 33 slew misses, 5,561 delay cells on
       5,769 endpoints)
   * - shift mode, SS: hold with 20 ps margin
     - hold +26.9 ps
     - nothing to repair; three pins over the slew limit in shift mode
       (366 ps on ``net20317``, a crossbar read-row path of repair
       buffers), which the later SS sessions and the ECO do not see
   * - shift mode, FF: hold with 20 ps margin
     - hold +8.8 ps (119 endpoints under the margin)
     - hold +19.7 ps, 119 delay cells
   * - SS again: slew, capacitance, setup, hold
     - setup +56.6 ps, hold at SS +31.9 ps
     - setup +60.4 ps (45 buffers for 31 slew misses, 3 cells resized, 1
       removed)

Global routing cleared its overflow after 11 extra passes (0 overflow on
every layer, 932,420 um of wire). Cell area came to 19,071 um2 (59% of
the core). Unlike ``route_12`` (-304.1 ps), the last SS session started
with setup met: the FF session's delay cells no longer cost setup.

Detailed routing and the SS ECO
-------------------------------

The router converged to 0 violations in 13 passes at 14 threads; the stage,
with the SS ECO, took 52 min 10 s::

   pass         0      1      2      3     4    5    6    7    8   9   10  11  12
   violations   47252  22015  21268  2750  745  388  205  133  92  42  5   5   0

On extracted parasitics at SS, setup was -5.0 ps (one endpoint) and hold
at SS +23.5 ps; 70 pins were over the slew limit, scan enable pins of the
staging and crossbar bank registers and gates on their nets (worst 331.4
ps at ``staging[1058]/SE``). The SS ECO split 91 wide nets, the scan
enable nets over 32 loads among them, into groups behind copies of their
driver, repaired slew with 53 buffers on 59 nets and 11 resized cells,
and setup by one threshold voltage swap. Legalization left 550 nets to
route again (79,778 cells before, 80,136 after).

Second routing of every net
---------------------------

``eco_route`` routed every net again from its global route in a new
session. It converged to 0 violations in 15 passes in 53 min 43 s at 14
threads (peak 33.1 GB), with 1,123,727 vias::

   pass         0      1      2      3     4    5    6    7    8   9   10  11  12  13  14
   violations   49977  23529  22643  3097  823  325  180  119  65  56  48  40  23  23  0

FF hold and SS setup swaps
--------------------------

On the extraction of the second routing, the FF stage found 2 endpoints
under its 3 ps target and made one swap; one stayed under it,
``u_ring_crossbar.bank[1027]/SI`` at +0.38 ps, above 0. The SS setup
stage found no endpoint under 3 ps: setup at SS +9.6 ps, hold at SS
+23.2 ps.

The sign-off run
----------------

``signoff run signoff/rct_slice.toml -j 8 --record`` on the finished
block ended in **SIGNOFF PASS** after 870 s: 29 checks passed,
``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable, and
``record`` not compared (it wrote ``runs/signoff.csv``). The three
checks open in ``route_12`` passed:

- ``slack``, 42 of 42 items: setup +9.6 ps at SS
  (``u_ring_crossbar.gen_table[10].tower_hot[7]`` to
  ``gen_table[10].gen_bit[2].gen_used.selected/D``), +223.3 ps at TT and
  +292.5 ps at FF; hold +23.2 ps at SS (``scan_in[6]`` to
  ``u_region_sum.region_et[29]/SI``), +18.1 ps at TT and +0.4 ps at FF
  (``gen_table[4].tower_hot[15]`` to ``u_ring_crossbar.bank[1027]/SI``),
  the same in shift mode; recovery, pulse width and output checks met.
- ``electrical``, 13 of 13: no pin over the slew or capacitance limit in
  either mode at any corner; worst slew 303.9 ps at SS on
  ``u_status_block.hamming_increment[0]/D``, worst load 12.45 fF of 23.04
  at FF.
- ``clocks``, 16 of 16: port registers of clk_core within 34.0 ps of
  their mean at SS (``u_ring_crossbar.bank[1335]``, limit 47.1 ps;
  ``route_12``: 148.7), of clk_half within 43.0 ps
  (``u_clock_control.u_half_reset.stages[1]`` at 429.7 ps against a mean
  of 386.6 ps, limit 94.1; ``route_12``: 125.7), of clk_quarter within
  2.1 ps, and of clk_scan in shift mode within 45.2 ps (limit 500);
  worst clock-pin slew 51.8 ps at TT (limit 60; ``route_12``: 74.7 ps on
  table 2's ``address_q[2]``).

Other figures of the run: IR drop 6.75 mV on VDD (0.96%) and 7.46 mV on
VSS (1.07%), an estimate on the SRAM's typical-only view; power 126.2 mW
on the workload at TT; 30 of 30 mutants and 19 of 20 control mutants
caught; gate-level simulation 24 of 24 items, on the synthesized and the
routed netlist; the DRC deck's 258 rules, LVS and routing checks clean;
``rebuilt`` 5 of 5 against the views copied into ``views/`` from this
run before the sign-off step. The final report gives 80,136 instances
(73,936 standard cells of 11,290 um2, 6,178 taps, 22 macros) and an SLVT
share of 7.4% of standard cells (5.4% of their area).

The project's scripts
---------------------

After the sign-off run, ``make signoff`` ran the project's own steps on
the final database, 819 s in all: the scan shift simulation through all
16 chains passed (89 s), and failed as it should on the broken and the
swapped chains (91 and 102 s); the four-state simulation passed (7 s);
the clock report failed with 11 figures (202 s, below); its bad-input
check and the SLVT share's bad-input check failed as they should (212
and 116 s). ``make signoff`` therefore ended with 9 of 10 steps passed
and exit status 1. The command ran from 08:13 to 13:34, 5 h 21 min, of
which 2 h 14 min were the hold above; without it, about 3 h 7 min.

Why the half reset synchronizer passed without a tree change for it
-------------------------------------------------------------------

The tree stage of this run left the status block's registers and the
half reset synchronizer behind ``clkbuf_repeater_0`` and ``_1`` as in
``route_12``. The synchronizer arrived at 429.7 ps at SS against 489.2
ps in ``route_12``, and the mean of the clk_half port registers rose
from 363.5 to 386.6 ps. Neither change was read to its cause; the
restitch stage's chain ends, which are clk_half port registers, and the
scan enable split both touch these nets. The clock report still puts
the status block's ``hamming_errors[6]`` at 500.1 ps, the latest clk_half
register.

Clock report on the routed block
--------------------------------

``scripts/clock_report.sh`` on the final database (extracted parasitics)
missed 11 of its 26 figures (``route_12``: 12):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - ``route_12`` SS, FF
   * - insertion clk_core, latest (mean)
     - 461.2 (391.9)
     - 287.7 (232.2)
     - 522.1, 337.7
   * - insertion clk_half, latest (mean)
     - 500.1 (386.6)
     - 319.8 (226.7)
     - 489.5, 316.3
   * - skew inside clk_core, pairs
     - 100.9, 97.6
     - 81.2, 76.2
     - 185.3, 146.3 (inside)
   * - skew inside clk_half, pairs
     - 138.7, 107.3
     - 108.0, 85.4
     - 156.4, 122.6 (inside)
   * - clk_core and clk_half
     - 128.9
     - 104.7
     - 139.2, 115.0
   * - clk_core and clk_quarter
     - 67.8
     - 51.5
     - 75.8, 56.9

The far leaves are gone from the clk_core figures (latest now
``u_ring_crossbar.bank[240]``). The clk_half misses are set by the
status block behind the two repeaters (``hamming_errors[6]`` latest,
``packet_increment[0]``, which hangs on ``clknet_repeater_1`` itself,
the early end of the worst pair).

Changes after the run, tried on its placement
---------------------------------------------

Three changes of the tree stage, committed after this run and not
routed, were tried on its placement in a separate build folder:

- A repeater whose registers arrive 30 ps or more after their domain's
  mean is fed like a far leaf from an earlier clock net near it
  (``clkbuf_repeater_0``, ``_1`` and ``_2``: 33.2, 35.1 and 65.8 ps late
  in the stage's measure; after: -1.0, +0.6 and +4.2 ps).
- The delay chain of a leaf or repeater fed again is timed and rebuilt
  with its count corrected: the open count of one buffer per 16.8 ps
  left ``clkbuf_repeater_1``'s registers 30 ps under their mean, since
  the short feed's sharper edge speeds the tree below it; the far leaves
  came to -5.7 and -1.0 ps (14 ps early without the correction).
- Registers left on a repeater's net join the nearest leaf of their gate
  and domain (``address_q[2]`` behind ``clkbuf_repeater_3``,
  ``packet_increment[0]`` on ``clknet_repeater_1``).

On placement parasitics after the repair, the clock report's clk_half
figures moved from 449.9 to 423.5 ps (latest, SS), 74.7 to 48.2 ps
(skew), 61.9 to 35.7 ps (pairs) and 64.6 to 55.2 ps (core and half);
the clk_core figures did not move, set by table 2's clock pin (492.1 ps
at SS). The repair after the tree ended at setup +31.6 ps and hold +7.1
ps at SS, +10.0 ps at FF (this run: +32.6, +8.0, +9.8). Global routing
of the tree without the third change's repeater 2 feed, at one thread,
ended at SS setup +63.3 ps, FF hold +16.1 ps in func and +19.4 ps in
shift.

Release run
-----------

After the record was committed (``88c8f2f``), ``signoff run
signoff/rct_slice.toml --release -j 6`` on the same build folder, with its
own output folder, ended in **SIGNOFF PASS** in 1,103 s: 30 checks passed,
``record`` among them (20 of 20 figures equal to ``runs/signoff.csv``),
and ``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable.
This is release 1.0 of ``rct_slice``.
