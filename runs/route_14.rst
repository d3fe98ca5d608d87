Run route_14: late repeaters fed again, stray registers on leaves
=================================================================

This run is ``make signoff`` with ``--record`` from an empty build folder,
at the default 8 threads and the detailed router at 14, started at 13:56
at ``dd8fdb4`` (RTL ``635734c``) and run to its end as one command, which
took 4 h 1 min (14,491 s) with no hold. It is the first routed run of
the three tree-stage changes merged after ``route_13``: registers left on
a repeater's net join the nearest leaf, a repeater whose registers arrive
30 ps or more after their domain's mean is fed from an earlier clock net
near it, and each such delay chain is timed and rebuilt with its count
corrected.

The sign-off step of ``make signoff`` failed on ``rebuilt`` alone,
because the committed timing models were still those of ``route_13``.
After the built abstract, models and pin order table were copied into
``views/``, a second ``signoff run --record`` on the same block, in its
own output folder, ended in **SIGNOFF PASS**.

Tree stage to global routing
----------------------------

Synthesis, floorplan and placement gave the same placed database as
``route_13``, byte for byte. The tree stage logged::

   stray register u_lut_bank.gen_table\[2\].address_q\[2\]: from clknet_repeater_3 to leaf clknet_leaf_4_clk_root_regs, 2.2 um away
   stray register u_status_block.packet_increment\[0\]: from clknet_repeater_1 to leaf clknet_leaf_201_clk_half_link_regs, 3.6 um away
   far repeater clknet_repeater_0: 33.2 ps after its domain's mean, fed from clknet_leaf_10_clk_half_link (300.2 ps, 46.8 um away) behind 1 delay buffers (2 buffers +14.7 ps, 1 buffers -1.0 ps)
   far repeater clknet_repeater_1: 35.1 ps after its domain's mean, fed from clknet_0_clk_half_link_regs (252.2 ps, 35.7 um away) behind 4 delay buffers (4 buffers +0.6 ps)
   far repeater clknet_repeater_2: 65.8 ps after its domain's mean, fed from clknet_leaf_12_clk_root (339.5 ps, 36.9 um away) behind 0 delay buffers (0 buffers +4.2 ps)
   after far repeaters: half_link   3595 sinks, late arrival 388.4 / 402.2 / 426.5 ps

This is the tree that was tried on ``route_13``'s placement. The clock
report on placement parasitics of this tree gave 7 misses, with the
skew inside clk_half (48.2 ps) and between clk_core and clk_half (57.3
ps) met. The restitch left 1,683 of 10,415 scan links between clock
leaves. The repair after the tree took setup at SS from -90.7 to +33.0
ps and hold at FF from -39.9 to +10.0 ps.

.. list-table::
   :header-rows: 1

   * - Global routing session
     - At its start
     - After its repair
   * - SS, func
     - setup -76.5 ps, hold at SS -11.6 ps
     - setup +60.8 ps (209 buffers on 126 nets for 127 slew misses)
   * - FF, func
     - hold -48.3 ps
     - hold +19.0 ps (5,583 delay cells on 5,774 endpoints)
   * - SS, shift
     - hold +14.8 ps
     - hold +23.6 ps, 1 delay cell
   * - FF, shift
     - hold +10.6 ps
     - hold +20.0 ps, 111 delay cells
   * - SS again, func
     - setup -22.4 ps, hold at SS +31.8 ps
     - setup +61.9 ps (48 buffers for 34 slew misses)

Global routing ended with 0 overflow on every layer after 10 extra
passes (931,983 um of wire) and 19,070 um2 of cells (59% of the core).
Unlike ``route_13``, the FF session's delay cells cost setup again
(-22.4 ps at the start of the last SS session), which that session
repaired.

Detailed routing and the ECO
----------------------------

Both routings converged, but each took more passes than in ``route_13``
(13 and 15), and together they took 2 h 44 min against 1 h 46 min. A
tree-stage trial and a clock report, four threads each, ran beside the
first 10 minutes of detailed routing; the router's thread count was
fixed at 14 and its result does not depend on them::

   detail_route  57894 23737 22678 2753 780 351 196 115 99 74 68 35 21 21 15 7 7 7 7 0
   eco_route     59981 24686 24236 3596 1219 547 404 293 249 216 126 77 68 46 44 44 11 11 11 2 2 0

After detailed routing, setup at SS was -6.7 ps on 3 endpoints and 90
pins were over the slew limit, mostly scan enable pins (368.3 ps on
``u_ring_crossbar.gen_table[2].link_hot[2]/SE``). The SS ECO split the
wide nets (306 split buffers), repaired slew with 78 buffers and 8
resized cells and setup with 3 threshold voltage swaps, and left 590
nets to route again (79,777 cells before, 80,161 after). The second
routing of every net peaked at 33.3 GB. The FF and SS swap stages found
no endpoint under their 3 ps targets (hold at FF +3.3 ps, setup at SS
+3.1 ps).

The sign-off runs
-----------------

``make signoff``'s run (951 s) passed 28 checks and failed ``rebuilt``::

   fail views/rct_slice_SS.lib: 1990 entries differ from build/views/rct_slice_SS.lib: rct_slice/clk_core/capacitance (18.4865 against 13.0837), ...

The abstract and the pin order table were equal. The second run (992 s,
``--record``) passed all 29 checks that apply. Against ``route_13``:

.. list-table::
   :header-rows: 1

   * - Figure
     - route_13
     - route_14
   * - setup at SS
     - +9.6 ps
     - +3.1 ps (crossbar one-hot select to selected word, table 19)
   * - hold at FF / SS
     - +0.4 / +23.2 ps
     - +3.3 ps (table 18 address to macro) / +22.9 ps
   * - worst slew, SS
     - 303.9 ps
     - 319.8 ps (limit 320)
   * - port registers from their mean, clk_core / clk_half / clk_quarter
     - 34.0 / 43.0 / 2.1 ps
     - 18.5 / 29.1 / 3.3 ps (limits 47.1, 94.1, 188.2)
   * - clock-pin slew at TT
     - 51.8 ps
     - 37.9 ps (limit 60)
   * - instances after routing
     - 80,136
     - 80,161
   * - power at TT, IR drop
     - 126.2 mW, 7.46 mV
     - 126.2 mW, 7.46 mV
   * - mutants, all / control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (the same survivor)

The setup margin at SS (+3.1 ps) is thin, and the worst slew at SS stands
0.2 ps under its limit.

Project scripts and the clock report
------------------------------------

The step script ended ``signoff: 8 passed, 2 failed``. Scan shift through
all 16 chains, its broken and swapped chains, the four-state simulation,
the late-register and the 1% SLVT bad inputs passed. The failures were
the sign-off step (above) and the clock report, with 6 misses of 26
(``route_13``: 11)::

   SS  insertion clk_core   6476   348.2   379.3   444.8    350  FAIL  latest u_ring_crossbar.bank[445]/CLK
   SS  skew clk_core        6476                    96.6     80  FAIL
   SS  skew clk_core pairs 97892                    94.6     80  FAIL  u_ring_crossbar.bank[445]/CLK -> ...gen_table[7].gen_bit[4].gen_used.selected/CLK
   SS  insertion clk_half   3915   339.4   368.5   421.3    420  FAIL  latest staging[149]/CLK
   SS  skew clk_half        3915                    82.0     80  FAIL  earliest south_row[28]/CLK, latest staging[149]/CLK
   SS  skew clk_core / clk_half  2298              76.9     80  pass
   FF  skew clk_core        6476                    80.8     80  FAIL

The status block's registers, the latest of clk_half in ``route_13``
(500.1 ps), are no longer among the latest, and the skew between
clk_core and clk_half at exchanging pairs is met at both corners (76.9
and 68.7 ps, from 128.9 and 104.7). clk_half misses its insertion and its
skew by 1.3 and 2.0 ps.

The clk_core misses come from the core bank. Per-register latencies read
from ``route_13``'s routed block at SS put the bank gates of links 7, 9
and 0 26 to 36 ps after the clk_core mean with every register under
them, a split cluster of link 1's bank 61 um from its feed at 461 ps,
and the clock pins of tables 2, 3 and 6 at 434 to 447 ps, while the
crossbar map's registers sat near 360 ps. At the tree stage the bank
gates are within 15 ps of the mean, so a feed rule judged there does not
find them; a trial of such a rule (data-path gates 20 ps late fed from an
earlier net) on this run's placement changed nothing, and was dropped.
The 350 ps insertion of clk_core is not reached by this tree structure,
as the plan's insertion budget shows: its earliest register is at 348.2
ps.

The proof of the crossbar's decode window (``tests/decode_window``) was
added after this run started and is not among its steps. It passed on
this RTL, and failed on both of its bad inputs, in ``make ci`` and when
run alone.
