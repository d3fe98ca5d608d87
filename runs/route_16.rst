Run route_16: per-stage phases, table check derate and feed copies halfway to their loads
=========================================================================================

This run is ``make signoff`` with ``--record`` from an empty build folder
in a clean clone, at the default 8 threads and the detailed router at 14,
started at 05:47 at ``052c500`` (RTL ``82ac311``, SDC ``a8620b1``, tree
stage ``df2a84e``). It is the first routed block of the RTL in which
every pipeline stage keeps its own phase through a realignment, of the
SDC that derates the table macros' setup and hold checks by 10%, and of
the tree stage that places each frame gate's feed copy halfway from its
gate to its group of loads.

The run passed synthesis to the final reports and the views, and both
detailed routings converged to 0 violations. Its sign-off step ended in
**SIGNOFF FAIL**, 27 checks passed, on ``slack`` (hold at FF and TT on
three and two endpoints) and ``electrical`` (slew over the limit on six
pins at SS and six at FF). The clock report misses 10 of its 26 figures
(``route_14``: 6). The block of this run is not signed off. The
checkout's views were replaced by the built ones between the views step
and the sign-off step of the same ``make signoff``: the command's driver
was paused while ``make views`` ran, the abstract, the three timing
models and the pin order table were copied from ``build/views/`` into
``views/``, and the driver went on, so ``rebuilt`` compared the views of
this block (5 of 5 equal).

Placement to global routing
---------------------------

Synthesis (147 s), floorplan and placement gave the same placed
database as ``route_15``, byte for byte, and the tree stage, its repair
and global routing gave the same databases as the trial of the fix in
``route_15.rst``. The repair after the tree took setup at SS from -80.8
to +14.4 ps and hold at SS from -64.5 to +7.1 ps (1,121 delay cells),
then hold at FF from -42.3 to +9.2 ps (2,125 delay cells).

.. list-table::
   :header-rows: 1

   * - Global routing session
     - At its start
     - After its repair
   * - SS, func
     - setup -302.7 ps, hold at SS -11.5 ps
     - setup -66.5 ps, hold at SS -37.2 ps (498 buffers on 319 nets for 320 slew misses)
   * - FF, func
     - hold -55.0 ps
     - hold +15.5 ps (5,640 delay cells on 5,784 endpoints)
   * - SS, shift
     - hold +37.7 ps
     - hold +37.7 ps
   * - FF, shift
     - hold +9.9 ps
     - hold +19.5 ps (135 delay cells)
   * - SS again, func
     - setup -27.2 ps, hold at SS +37.7 ps
     - setup +60.1 ps, hold at SS +12.4 ps (55 buffers for 39 slew misses)

Global routing ended with 0 overflow after 14 extra passes (986,335 um
of wire; ``route_14``: 10 passes and 931,983 um). The stage took 1,927 s.

Detailed routing and the ECO
----------------------------

Both routings converged, in 28 and 33 passes (``route_14``:
20 and 22)::

   detail_route  62642 26601 25298 3846 1050 431 272 176 142 124 61 44 43 42 42 27 7 7 2 2 2 1 1 1 1 1 1 0
   eco_route     65906 29067 28358 5216 2024 897 718 471 386 278 138 124 99 81 69 46 46 46 33 24 20 20 3 3 3 3 3 2 2 2 2 2 0

The first routing took 5,157 s. After it, setup at SS was -25.3 ps
(``route_14``: -6.7 ps) on crossbar select paths (worst endpoint
``u_ring_crossbar.gen_table[1].gen_bit[2].gen_used.selected/D``, -21.1 ps
at the repair's start), hold at SS +10.2 ps, and 130 pins were over the
slew limit, the worst of them scan enable pins of link 6's record and
the configuration decoder's record bank (326.6 ps at worst). The SS ECO split
the wide nets (338 split buffers), repaired slew with 99 buffers and 11
resized cells and setup with 6 resized cells (5 threshold voltage swaps,
+2.0 ps on its own estimate), and left 682 nets to route again (82,284
cells before, 82,721 after).

The routing of every net took 6,844 s (``route_14``: 22 passes); the
last two violations, M3 spacing to VSS, stood for five passes. The whole
flow step took 15,593 s, the views 614 s and the sign-off step 1,085 s.

The FF hold stage found 4 endpoints under its 3 ps target, at worst
-16.4 ps, and made no swap: each failing path runs from an SDFHx1 flop
in L through two or three cells that are already R. The SS setup stage
found 4 endpoints under 3 ps (-5.6 ps at worst) and swapped 5 cells to a
faster threshold voltage, which left setup at SS at +6.7 ps.

The final report: 82,721 instances (76,521 standard cells, 11,690 um2;
6,178 taps; 22 macros), 10,679 flops of which 10,673 on scan chains,
60.5% of the core, SLVT 8.1% of the standard cells (6.0% of their
area).

The sign-off step
-----------------

The sign-off step (``--record``, which wrote ``runs/signoff.csv``)
passed 27 checks, ``rebuilt``, ``lvs``, ``drc``, ``routing``, ``gatesim``
(24 of 24), ``ir``, ``clocks`` and ``goals`` among them, and failed two::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 6 pins over; worst place8101/A 0.3815 ns (at most 0.32), place8102/A 0.364 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place8101/A 0.3293 ns (at most 0.32)
           fail slew/func/FF: 6 pins over; worst _118336_/B2 0.3232 ns (at most 0.32), _118369_/A1 0.3231 ns (at most 0.32)
   FAIL  slack        38 of 42 items passed
           fail hold/func/TT: -0.005719 ns (at least 0), capture_et[110]/QN to u_region_sum.tower_et[55]/D; 2 of 22276 endpoints miss, by 0.0102 ns in all
           fail hold/func/FF: -0.016367 ns (at least 0), staging[0]/QN to u_ring_crossbar.bank[0]/D; 3 of 22276 endpoints miss, by 0.04248 ns in all

Shift mode failed the same items with the same figures. The slew misses
at SS sit on one net (``net21363``, four loads behind the repeater
``wire21364``, a BUFx2) and at FF on another (``net15438``, 17 loads
behind ``wire15439``, a BUFx16f). The three FF hold paths end on core
bank registers and on ``u_region_sum.tower_et[55]``; on the two bank
paths the capture clock comes late through the bank gates' trees (on
``u_ring_crossbar.bank[1171]``'s, one buffer took 82.8 ps at FF on
20 fF). Hold at FF was +15.5 ps after the FF session at global routing; both kinds of miss
came with the second routing of every net, after which no stage repairs
slew or inserts delay cells, since the swap stages keep every route.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_14 (previous RTL)
     - route_16
   * - setup at SS
     - +3.1 ps
     - +6.7 ps (crossbar bank to selected word, table 7)
   * - hold at FF / TT / SS
     - +3.3 ps / met / +22.9 ps
     - -16.4 ps / -5.7 ps / +10.3 ps
   * - worst slew, SS / FF
     - 319.8 ps / under the limit
     - 381.5 ps / 323.2 ps (limit 320)
   * - port registers from their mean, clk_core / clk_half / clk_quarter
     - 18.5 / 29.1 / 3.3 ps
     - 25.2 / 66.6 / 6.2 ps (limits 47.1, 94.1, 188.2)
   * - clock-pin slew at TT
     - 37.9 ps
     - 37.7 ps (limit 60)
   * - instances after routing
     - 80,161
     - 82,721
   * - wire, router's count in sign-off
     - 780,100 um
     - 825,340 um
   * - power at TT, IR drop
     - 126.2 mW, 7.46 mV
     - 127.0 mW, 7.46 mV (estimates: typical-only table view)
   * - mutants, all / control
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20 (survivors 105 and 106, as in the README)

Project scripts and the clock report
------------------------------------

The step script ended ``signoff: 11 passed, 2 failed`` at 10:59, 5 h 12 min
after the start. Scan shift through all 16 chains (133 s), its broken
and swapped chains, the four-state simulation, the decode window proof
and its two bad inputs, the realignment runs at N = 4, 8 and 16 (18 of
18), and the clock report's late-register and the 1% SLVT bad inputs
passed. The failures were the sign-off step (above) and the clock
report.

The clock report (``scripts/clock_report.sh``, each corner in its own
session) misses 10 of its 26 figures::

   SS  insertion clk_core   6718   349.2   385.5   479.1    350  FAIL  latest u_ring_crossbar.bank[1289]/CLK
   SS  skew clk_core        6718                   130.0     80  FAIL
   SS  skew clk_core pairs 105344                  127.2     80  FAIL  u_ring_crossbar.bank[1289]/CLK -> ...gen_table[9].gen_bit[2].gen_used.selected/CLK
   SS  insertion clk_half   3915   346.1   378.9   453.5    420  FAIL  latest staging[277]/CLK
   SS  skew clk_half        3915                   107.3     80  FAIL
   SS  skew clk_half pairs 172794                   94.0     80  FAIL  gen_link[9].u_link_receiver.link_ok/CLK -> staging[1351]/CLK
   SS  skew clk_core / clk_half  2298              99.8     80  FAIL  staging[1154]/CLK -> u_ring_crossbar.bank[1154]/CLK
   FF  skew clk_core        6718                    96.1     80  FAIL
   FF  skew clk_core pairs 105344                   94.7     80  FAIL
   FF  skew clk_core / clk_half  2298              82.1     80  FAIL

Against ``route_14`` the latest core bank registers came 34 ps later at
SS, and the skew between clk_core and clk_half at exchanging pairs,
met there (76.9 ps at SS, 68.7 at FF), is now missed. The tree stage's
output of this run was not read with the clock report before routing,
so where the core bank's lateness arose (tree stage, repair buffers or
routing) is not known.


Trial of a cell ECO on this run's database
------------------------------------------

After the run, the cell ECO stage (``flow/lib/eco_repair.tcl``, ``make
eco_repair``) was tried on a copy of this run's ``eco_route`` database,
at 3 threads for the plan pass and 6 for the edit pass, outside any
``make`` target. The plan pass (FF alone, on the extracted routes) found
5 endpoints under its 5 ps target and tried delay cells on each::

   hold u_ring_crossbar.bank[0]/D: -16.37 ps -> 14.89 ps behind HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
   hold u_region_sum.tower_et[55]/D: -15.45 ps -> 16.03 ps behind HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
   hold u_ring_crossbar.bank[1171]/D: -10.66 ps -> 10.43 ps behind HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
   hold u_lut_bank.gen_table[0].u_table.write_data[13]/SI: 2.76 ps -> 19.40 ps behind HB1xp67_ASAP7_75t_R
   hold staging[233]/D: 4.42 ps -> 16.19 ps behind HB1xp67_ASAP7_75t_R

The edit pass (SS alone) placed the 8 delay cells (setup at SS at those
endpoints 578 ps or more), sized ``wire21364`` from BUFx2 to BUFx3,
gave half of the loads of ``net21395`` (20 loads) and ``net15438``
(16 loads) to a copy of their buffers, and left a flop's output net
(``_007463_``, SDFHx4) as it was, within the 5% margin but under the
limit. Legalization moved 11 cells by 1.6 um at most, and 21 nets lost
their wires. The router kept every other wire and went 426, 51, 30, 5,
5 and 0 violations in 6 passes (the first pass 11.5 minutes, the stage
about 35 minutes at 6 threads, 30.8 GB at its peak), with no antenna
violation.

The FF swap stage then found no endpoint under 3 ps (hold at FF +6.0 ps,
no slew violation), and the SS swap stage took setup from -5.6 ps to
+6.7 ps with 5 swaps, on the same crossbar select paths as in the run.
``signoff run --only slack,electrical`` on that database (after
``flow/lib/finish.tcl``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - route_16
     - with the cell ECO
   * - hold at FF, both modes
     - -16.4 ps on 3 endpoints
     - +6.0 ps
   * - setup at SS
     - +6.7 ps
     - +6.7 ps
   * - slew at SS, both modes
     - 6 pins over, 381.5 ps at ``place8101/A``
     - 1 pin over, 330.1 ps at ``place8101/A``
   * - slew at TT and FF
     - 1 and 6 pins over
     - none over

The one step from BUFx2 to BUFx3 on ``net21363`` was not enough at the
sign-off run's extraction. The edit pass now times a sized driver's net
again on its routed parasitics and sizes it further while a pin stays
within the margin; on this database that took ``wire21364`` on to
BUFx6f in three more steps. That version has not been routed on this
database.
