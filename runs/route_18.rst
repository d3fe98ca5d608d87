Run route_18: the eight-word result queue, the cell ECO and bank feed copies in the tree
=======================================================================================

This run is ``make signoff`` with ``--record`` from an empty build folder
in a clean clone of ``fd5fcdd``, at the default 8 threads and the
detailed router at 14, started at 21:14. It is the first routed block
of the RTL with the result queue of eight words (``eecaa16``), of the
cell ECO stage in two rounds (``d25dd08``) and of the tree stage that
copies the wide core bank feeds and the gates' first nets and puts the
frame feed copies a quarter of the way to their groups (``72161ed``).
The SDC is that of ``route_16`` (``a8620b1``).

The flow step took 13,365 s, the views 698 s and the sign-off step
1,149 s. The sign-off step ended in **SIGNOFF FAIL**, 28 checks passed,
on one check: ``clocks``, where two clock pins of core bank registers
are over the 60 ps clock-pin slew limit at TT (72.4 ps). Setup, hold,
the slew, capacitance and fanout limits, DRC, LVS, IR drop, the
gate-level simulations and every other check passed. The clock report
misses 5 of its 26 figures (``route_17``: 8, ``route_14``: 6). The
block of this run is not signed off. As in ``route_16``, the driver of
``make signoff`` was paused while ``make views`` ran, the abstract, the
three timing models and the pin order table were copied from
``build/views/`` into ``views/``, and the driver went on, so
``rebuilt`` compared the views of this block (5 of 5 equal).

Placement to global routing
---------------------------

Synthesis (135 s), floorplan (33 s) and placement (98 s) gave the
placement of ``route_17``. The tree stage (427 s) had 6,852 clock sinks
on clk_core and 3,915 on clk_half. Its own estimate at SS gave core
380.9 / 407.1 / 484.2 ps (min, mean, max) and half_link 384.9 / 399.6 /
431.8 ps (``route_17``: 380.9 / 406.2 / 484.2 and 384.7 / 403.5 /
442.1). The repair after the tree (201 s) took setup at SS from -60.6 to
+7.3 ps and hold at SS from -76.9 to +7.6 ps (796 delay cells), then
hold at FF from -44.6 to +9.6 ps (2,232 delay cells).

.. list-table::
   :header-rows: 1

   * - Global routing session
     - At its start
     - After its repair
   * - SS, func
     - setup -138.2 ps, hold at SS +0.3 ps
     - setup -0.9 ps, hold at SS +5.4 ps (380 buffers on 238 nets for 241 slew misses)
   * - FF, func
     - hold -8.1 ps
     - hold +7.3 ps (5,483 delay cells on 5,561 endpoints)
   * - SS, shift
     - hold +26.3 ps
     - hold +26.3 ps
   * - FF, shift
     - hold +7.3 ps
     - hold +20.0 ps (149 delay cells)
   * - SS again, func
     - setup +22.1 ps, hold at SS +26.3 ps
     - setup +60.4 ps (67 buffers on 47 nets)

Global routing ended with 0 overflow after 10 extra passes (980,641 um
of wire; ``route_17``: 976,229 um) in 1,363 s. The first session began
at -138.2 ps of setup at SS and -8.1 ps of hold at FF, against -87.2
and -70.5 ps in ``route_17``, whose tree stage was that of
``route_16``.

Detailed routing and the ECOs
-----------------------------

Both routings converged to 0 violations::

   detail_route  51271 24171 24803 3368 964 512 269 138 106 69 26 6 6 1 1 1 0
   eco_route     54346 27325 27508 4015 1381 544 269 152 76 73 49 37 32 32 1 0

The first routing took 4,403 s in 17 passes (``route_17``: 4,507 s,
12). After it setup at SS was -22.0 ps and hold at SS +18.4 ps, and
scan enable pins of the tower grid's capture registers were up to
409.2 ps. The SS ECO split ten wide nets (320 split buffers), repaired
126 slew misses with 104 buffers on 114 nets and 13 resized cells, and
setup with 5 threshold voltage swaps on crossbar select paths
(-20.2 to +2.6 ps on its own estimate), and left 674 nets to route again
(82,629 cells before, 83,053 after). The routing of every net took
4,526 s in 16 passes.

The cell ECO (two rounds) read hold at FF at +6.9 ps and found no
endpoint under its 5 ps target. In the first round 14 pins of one net
(``net7736``, behind a buffer with 32 loads) were over the slew limit
at SS and FF (366.5 ps at FF, 363.9 ps at SS). The round put the
buffer's 16 farther loads behind a copy of it on its input net
(``eco_repair_1_slew_buffer_0``, a BUFx10) and routed 3 nets (210, 14,
16 and 0 violations). The second round found nothing to repair. The FF
swap stage made no swap (hold at FF +6.9 ps), and the SS swap stage
took setup at SS from -8.5 to +6.3 ps with 2 swaps to a faster
threshold voltage on crossbar select paths.

The final report: 83,054 instances (76,854 standard cells, 11,732 um2;
6,178 taps; 22 macros), 10,813 flops of which 10,807 on scan chains,
311 clock gates, 60.6% of the core, SLVT 8.3% of the standard cells
(6.0% of their area). Setup at SS +6.3 ps, hold at SS +15.7 ps.

The sign-off step
-----------------

The sign-off step (``--record``, which wrote ``runs/signoff.csv``)
passed 28 checks, ``rebuilt``, ``slack``, ``electrical``, ``lvs``,
``drc``, ``routing``, ``gatesim`` (24 of 24), ``ir``, ``mutants`` and
``goals`` among them, and failed one::

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 72.379 ps (at most 60), u_ring_crossbar.bank[1073]/CLK; 2 of 10813 pins over
           fail slew/shift/TT: 72.379 ps (at most 60), u_ring_crossbar.bank[1073]/CLK; 2 of 10813 pins over
   figures: ... setup_slack_ns=0.006269 hold_slack_ns=0.006941 ...

The two pins are ``u_ring_crossbar.bank[1073]/CLK`` (72.4 ps) and
``bank[1145]/CLK`` (71.7 ps); the next clock pin is at 40.1 ps. Both
hang on ``clknet_4_4_0_u_ring_crossbar.gen_bank[7].bank_clock``, a leaf
of the tree that the tree builder made below core bank 7's gate: a
BUFx12f at (65.1, 33.8) um with eight loads, six of them within 12 um
to the east and these two 16 to 20 um to the west (at 48.9 and 50.8 um).
On this run's SS parasitics their clock comes 14 to 24 ps after the
other six loads of the same net (900.5 ps against 877.6 to 886.3 ps
from the edge), so the leaf's route reaches them late and with a slow
edge. No stage after the tree looks at clock-pin slew: the flow's SS
and FF sessions hold data slew only, and the tree's own check runs on
placement parasitics. ``route_14`` and ``route_16`` read 37.9 and
37.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_16
     - route_18
   * - setup at SS
     - +6.7 ps
     - +6.3 ps (crossbar select register to table 9's selected word)
   * - hold at FF / TT / SS
     - -16.4 ps / -5.7 ps / +10.3 ps
     - +6.9 ps / +15.1 ps / +15.7 ps
   * - data slew
     - 6 pins over at SS (381.5 ps), 6 at FF
     - none over (limit 320)
   * - port registers from their mean, clk_core / clk_half / clk_quarter
     - 25.2 / 66.6 / 6.2 ps
     - 23.0 / 31.6 / 14.0 ps at SS (limits 47.1, 94.1, 188.2)
   * - clock-pin slew at TT
     - 37.7 ps
     - 72.4 ps on 2 pins (limit 60)
   * - instances after routing
     - 82,721
     - 83,054
   * - wire, router's count in sign-off
     - 825,340 um
     - 817,989 um
   * - power at TT, IR drop
     - 127.0 mW, 7.46 mV
     - 127.4 mW, 7.46 mV (estimates: typical-only table view)
   * - mutants, all / control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (survivors as in the README)

Project scripts and the clock report
------------------------------------

The step script ended ``signoff: 11 passed, 2 failed`` at 01:54, 4 h 40 min
after the start. Scan shift through all 16 chains (146 s), its broken
and swapped chains, the four-state simulation, the decode window proof
and its two bad inputs, the realignment runs at N = 4, 8 and 16 (30 of
30), and the clock report's late-register and the 1% SLVT bad inputs
passed. The failures were the sign-off step (above) and the clock
report.

The clock report (``scripts/clock_report.sh``, each corner in its own
session) misses 5 of its 26 figures::

   SS  insertion clk_core   6852   342.8   371.1   438.7    350  FAIL  latest u_lut_bank.gen_table[3].u_table.u_macro/clk
   SS  skew clk_core        6852                    95.9     80  FAIL
   SS  skew clk_core pairs 109816                   87.6     80  FAIL  u_lut_bank.gen_table[2].u_table.u_macro/clk -> capture_row[15]/CLK
   SS  insertion clk_half   3915   338.9   370.4   436.2    420  FAIL  latest staging[1308]/CLK
   SS  skew clk_half        3915                    97.4     80  FAIL  earliest north_row[30]/CLK, latest staging[1308]/CLK
   SS  skew clk_half pairs 172800                   70.1     80  pass
   SS  skew clk_core / clk_half  2298              50.5     80  pass
   FF  skew clk_core        6852                    66.3     80  pass
   FF  skew clk_core pairs 109816                   59.4     80  pass
   FF  skew clk_core / clk_half  2298              36.4     80  pass

Every FF figure is met. Against ``route_14`` (the best earlier block,
6 misses), clk_core is better on every figure (latest register 438.7
against 444.8 ps, skew 95.9 against 96.6 ps at SS, 66.3 against 80.8
ps at FF) and the skew between clk_core and clk_half at exchanging
pairs is 50.5 ps at SS against 76.9; clk_half is worse (latest register
436.2 against 421.3 ps, skew 97.4 against 82.0 ps).

Where the late clocks come from, traced on this run's SS parasitics
(arrival from the clock edge at the input and output of each cell):

- The latest clk_core sinks are now the table macros' clock pins. Table
  3's runs from ``clkbuf_4_13__f_clk_root_regs``, a fourth-level buffer
  of the register tree (out at 884.6 ps), through
  ``clkbuf_macro_13`` (886.2 to 916.7 ps) and ``clkbuf_macro_pin_13``
  beside the table, 70 um away (930.0 to 969.9 ps), to the pin at
  972.4 ps. The two BUFx16f of the table's branch add 88 ps below a
  fourth-level buffer, where a register's leaf buffer adds about
  40 ps.
- The latest clk_half sink, ``staging[1308]``, sits behind link 9's
  frame 0 gate. The gate's feed copy ``clkbuf_feed_310`` stands a
  quarter of the way to its group (out at 852.6 ps); its net of two
  loads reaches the leaf buffer ``clkbuf_cluster_511``, 45 um away, at
  893.2 ps (40.6 ps of wire), and that buffer then takes 60.8 ps on the
  slow edge. With the copies at a quarter of the way, the copies' own
  nets carry the long run that the gates' nets carried in ``route_16``.

The fix that followed
---------------------

The cell ECO stage now also reads every clock pin against the clock-pin
slew limit and moves those over it behind a new leaf buffer
(``65a3475``). Its run on this run's ``eco_route`` database is
``route_19``, whose sign-off step passed.
