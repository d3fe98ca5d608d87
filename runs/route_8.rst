Run route_8: the cts_3 tree routed, with the ECO routing only what it changes
============================================================================

This run is ``make signoff`` at ``df6d27c`` (RTL ``635734c``) at the
default 8 threads and the detailed router at 14. It is not from a clean
checkout: the stages up to the repair after the tree were those of the
same scripts left in the build folder by the session of ``route_7`` and
were skipped on their stamps, so its placement is ``route_7``'s and its
tree is ``cts_3``'s. Global routing was started by ``make global_route``
at 19:11 and ``make signoff`` at 19:37. The ECO of this commit differs
from ``route_7``'s in four ways:

* the routed database is extracted in a session of its own, so that the
  extraction no longer drops the router's patches from the database that
  the ECO routes and saves
* only the nets that the ECO changed keep route guides, so the router
  routes those and leaves every other wire as it was
* signal nets with more than 32 loads that miss the slew limit are split
  into groups of at most 32, each behind a copy of the driver
* hold at FF is repaired in a second session of its own (``make eco``)

A probe on ``route_7``'s routed database showed that a new session with
the untouched nets' guides cleared stops on a pin without access
(``DRT-1231``, ``readback_table[0]/SE``, on a net it was not routing),
so the SS ECO stays in the router's session, where ``route_7`` met no such
stop.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Session
     - At its start
     - After its repair
   * - SS: slew, capacitance, setup
     - setup -17.8 ps, hold at SS -169.0 ps
     - setup +1.1 ps
   * - FF: hold with 20 ps margin
     - hold -199.6 ps on 6,039 endpoints
     - hold +3.1 ps, 5,157 delay cells
   * - SS again: slew, capacitance, setup, hold
     - setup -8.3 ps, hold at SS +19.5 ps
     - setup +5.7 ps, hold at SS +14.3 ps, 8 hold buffers

Overflow was cleared after 7 extra passes, with 920,958 um of wire
(``route_7``: 11 passes, 950,720 um). The stage took 27 minutes. After
the last repair 47 pins stayed over the 320 ps slew limit at SS, every
one of them the input of a cluster buffer behind a frame gate, up to
720.3 ps::

   clkbuf_cluster_87/A                   320.00  720.32 -400.32 (VIOLATED)
   clkbuf_cluster_88/A                   320.00  719.62 -399.62 (VIOLATED)
   clkbuf_cluster_89/A                   320.00  690.79 -370.79 (VIOLATED)

``cts_3`` split each frame's leaves into clusters fed from the old
leaf's input, and that net is driven by one ``BUFx12f`` beside the frame
gate, which then reaches five to nine clusters over up to 150 um. The
repair leaves clock nets alone. Setup at +5.7 ps was again short of the
+30 ps asked for before detailed routing, and the clock report was not
run on this tree's global routes. The run went on to give the first
routed block with the new ECO. Trial ``cts_4`` then fixed the frame feeds
at the tree stage.

Detailed routing
----------------

The router converged to 0 violations in 22 passes, in about 2 h 45 min
at 14 threads with a peak of 31.7 GB, and 773,992 um of wire and
1,110,996 vias::

   pass         0      1      2      3     4    5   6  ...  17  18  19  20  21
   violations   53563  21485  19612  1963  420  97  44 ...  8   8   8   ...  0

The last 15 violations sat in two crowded spots of the core bank (near
x = 108, y = 74 um and x = 85, y = 72 to 90 um) and took fourteen passes.

On extracted parasitics at SS, setup was -11.2 ps (TNS -14.4 ps on 2
endpoints in the crossbar's per-table selects), hold at SS -33.9 ps
(``staging[324]/SI``, behind a frame leaf), and 252 pins were over the
slew limit: 66 clock buffer inputs (up to 810.1 ps on
``clkbuf_cluster_246/A``), 94 scan enable pins and 30 clock gate enable
pins among them.

ECO at SS
---------

The ECO added 16 repeaters on frame clock nets, split four scan enable
nets of 95 to 123 loads into four groups each (16 buffers), repaired
slew on 45 nets (41 buffers, 6 cells resized), setup by moving 2 cells to
a faster threshold voltage, and hold at SS with 14 buffers. Legalization
moved 95 cells by at most 7.9 um, and 177 nets were marked to be routed
again. The guides of the other 73,265 nets were cleared, and the router
read 9,885 guides (``route_7``: 1,064,511).

The router then took the block through its passes again, routing the
guided nets over the wires of the others::

   pass         0     1    2    3   4   5   6   7   8   9
   violations   5675  348  251  38  19  19  10  10  10  10

Pass 0 still visited the whole block (16 minutes) and found shorts on M2
to M7 between the new routes and existing wires. From the sixth pass on,
ten violations stayed (eight shorts on M2, one on M3, one V3 cut
spacing) at about 4.5 minutes a pass, and the router's memory rose to
46.3 GB of the machine's 47. The ECO was stopped at 23:33, after 58
minutes of routing, since up to 54 more passes would not have ended
within the session. It wrote no violation report. The likely cause is
that the legalizer moved 95 cells under wires of nets that kept no
guides, which the router then cannot move, but that was not checked.

The routed database before the ECO was therefore taken as the ECO's
output by hand (copied to the ECO stage's place), and fill, the GDS, the
views and the sign-off run were made from it with ``make -o eco final
route-reports views``. Its figures are those of the detailed routing
above: SS setup -11.2 ps, hold at SS -33.9 ps and 252 pins over the slew
limit, none of the ECO's repairs.

Sign-off
--------

The views were rebuilt from this database and copied into ``views/``
(the abstract and the pin table came out equal to ``route_7``'s, the three
timing models changed), and ``signoff run signoff/rct_slice.toml
--record`` took 35 minutes at ``-j 10``::

   SIGNOFF FAIL rct_slice (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Routing, DRC and LVS failed only on their pending rows from ``route_7``,
since nothing failed under them any more (``nothing fails under the
pending row rct_slice:lvs:*: remove the row``). The router's rule check,
the deck's 76 windows and the layout check, ``gds/wires`` included, all
passed, so the patches now reach the GDS. The rows were removed.

.. list-table::
   :header-rows: 1

   * - Check
     - route_7 (with the ECO)
     - route_8 (without it)
   * - setup at SS, func
     - -11.2 ps, 4 endpoints
     - -11.2 ps, 2 endpoints, -14.4 ps in all
   * - hold, func and shift
     - FF -3.3 ps, 1 endpoint
     - SS -33.9, TT -85.5, FF -118.9 ps (30 endpoints), into ``staging[672]`` and other frame registers
   * - slew over 320 ps at SS
     - 114 pins, worst 363.5 ps
     - 252 pins, worst 810.1 ps (``clkbuf_cluster_246/A``)
   * - register clock pins over 60 ps at TT
     - 789 of 10,437, worst 300.2 ps
     - 1 of 10,437, 69.6 ps (``u_lut_bank.gen_table[2].address_q[2]``)
   * - port registers from their mean at SS
     - clk_half 38.5 ps, clk_core met
     - clk_core 113.3 ps (47.1), clk_half 108.2 ps (94.1)
   * - routing, DRC, LVS
     - failed on the lost patches
     - passed (failed only on stale pending rows)
   * - gate-level simulation
     - 24 of 24 items
     - 24 of 24 items
   * - power at TT, workload
     - 126.2 mW
     - 125.9 mW

The leaf split of ``cts_3`` does its job at the registers, where 788
fewer clock pins are over 60 ps. The misses that are left sit behind the
frame feeds: a cluster buffer with an 810 ps input edge delays its
registers by up to 300 ps, which gives the hold misses into the staging
registers and the clk_half figures below.

The clock report on the routed database fails 13 of its 26 figures
(``build/views/clock_report.txt``)::

   SS  insertion clk_core              6476   338.9   375.4   492.3    350  FAIL  latest u_config_decoder.commit_link[0]/CLK
   SS  skew clk_core                   6476                   153.3     80  FAIL
   SS  insertion clk_half              3915   348.1   388.7   687.4    420  FAIL  latest staging[672]/CLK
   SS  skew clk_half                   3915                   339.3     80  FAIL
   SS  insertion clk_quarter             68   347.7   350.2   355.1    420  pass
   SS  skew clk_core / clk_half        2298                   286.5     80  FAIL  staging[681]/CLK -> u_ring_crossbar.bank[681]/CLK (-286.5)
   SS  skew clk_core / clk_quarter      132                    52.5     80  pass
   FF  insertion clk_core              6476   195.5   221.5   310.0    350  pass
   FF  skew clk_core / clk_half        2298                   240.9     80  FAIL

The means fell by 84 ps (clk_core), 46 ps (clk_half) and 78 ps
(clk_quarter) from ``route_7``, clk_quarter now meets its insertion, and
clk_core meets it at FF. The trimming of ``cts_3`` accounts for this.

The project's own steps, run by hand on this database after ``make
signoff`` was stopped: the scan shift through the 16 chains passed (174
s), the broken and swapped copies failed as they must, the four-state
simulation passed, the clock report with one clk_half register 150 ps
late failed as it must, and so did the final report with a 1% SLVT limit
(7.4%). A second sign-off run without ``--record``, with the pending rows
removed, took 34 minutes at ``-j 14``::

   SIGNOFF OPEN rct_slice (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

Not done
--------

The ECO of this commit did not finish, so neither its repairs nor its
routing of the changed nets alone are shown on a finished block, and
the FF hold ECO never ran. The stage times in the final report list
``detail_route`` at 12,632 s, which is ``route_7``'s, since this run's
stage was stopped before it wrote its own. The run is not ``make
signoff`` from a clean checkout and its total time is not a figure of the
flow.
