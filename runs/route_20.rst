Run route_20: make signoff from an empty build folder with the clock branch repeater of the cell ECO
===================================================================================================

This run is ``make signoff`` with ``--record`` from an empty build folder
in a clean clone of ``4f53bb7``, at the default 8 threads and the
detailed router at 14, started at 03:47. ``4f53bb7`` carries the flow of
``65a3475`` (the cell ECO stage holding clock-pin slew). While the run
was in detailed routing, the clone was moved to ``9fcc8d7``, which
changes only ``flow/lib/eco_repair.tcl`` and ``flow/rct_slice/eco.tcl``;
both are inputs of the cell ECO stage alone, and that stage started
after the move, so every stage ran with the content of ``9fcc8d7``. The
RTL is that of ``eecaa16`` and the SDC that of ``a8620b1``, as in
``route_18``.

The flow step took 12,562 s, the views 574 s and the sign-off step
1,028 s. The sign-off step ended in **SIGNOFF PASS**, 29 checks passed,
in both modes. The step script ended ``signoff: 12 passed, 1 failed``
at 08:04: the one failure is the clock report, which misses 3 of its 26
figures, all insertion and skew of clk_core at SS. The block of this run
is therefore not signed off. As in ``route_18``, the driver of
``make signoff`` was paused while ``make views`` ran, and the built
abstract, timing models and pin order table were copied into
``views/`` before the sign-off step, so ``rebuilt`` compared this
block's views.

Placement to the routing of every net
-------------------------------------

Every stage from synthesis to the routing of every net (``eco_route``)
gave a database equal byte for byte to ``route_18``'s (SHA-256 of
``synth/rct_slice.v`` and of the ``floorplan``, ``place``, ``cts``,
``scan_restitch``, ``cts_repair``, ``global_route``, ``detail_route``,
``eco_slow`` and ``eco_route`` databases, and of ``eco_slow/all.guide``).
The flow therefore repeats exactly at these thread counts from an empty
build folder. The detailed router printed other counts in its first
passes (60,835, 24,675, 25,166, 3,390 and 970 violations, against
51,271, 24,171, 24,803, 3,368 and 964), then the same counts as
``route_18`` from its sixth pass to 0 after 17; the routing of every
net did the same (63,968 and 27,809 against 54,346 and 27,325 at first,
0 after 16). The stages took 121 s (synthesis), 27 s (floorplan), 409 s
(placement stages), 419 s (tree), 191 s (repair after the tree),
1,283 s (global routing), 4,155 s (detailed routing) and 4,074 s (the
routing of every net). Global routing, setup at SS +60.4 ps there, and
the SS ECO are therefore those of ``route_18`` (``runs/route_18.rst``).

The cell ECO
------------

The first round found the work of ``route_18`` and ``route_19``: no
endpoint under 5 ps of hold slack at FF, one net within 5% of the slew
limit (its 16 farther loads behind ``eco_repair_1_slew_buffer_0``, a
BUFx10), and the two bank clock pins (78.4 and 77.8 ps at SS, behind
``eco_repair_1_clock_buffer_1``). It also found the one clock branch
over the new limit::

   clock branch clkbuf_cluster_511/A: 127.1 ps at SS on clknet_feed_310, 30.8 ps at its driver
   1 clock branches over 100 ps at SS and 60 ps slower than their driver
   clock branch clkbuf_cluster_511/A: behind eco_repair_1_branch_buffer_0, a BUFx12f_ASAP7_75t_L, halfway from clkbuf_feed_310

``clkbuf_feed_310`` is the copy of link 9 frame 0's feed buffer at
(70.8, 73.0) um, and its two loads are the cluster buffers 511 at
(83.2, 40.6) and 513 at (98.8, 71.7). In ``route_18`` its route was
128.2 um long for a Steiner length of about 75 um: the branch to 511
ran east past 513, south along the east side of table 0 (one M5 run of
35.4 um, 673 ohm) and back west, and reached 511 with a 127.1 ps edge
against 79.3 ps at 513. The three registers behind 511
(``staging[1308]``, ``[1299]``, ``[1296]``) were the latest of
clk_half, at 436.2 ps against a next latest of 417.7. With the repeater
at (77.0, 56.3) um the copy's net is routed over 101.5 um and the new
net to 511 over 22.0 um.

The round routed 7 nets in 6 passes (369, 61, 36, 15, 15 and 0
violations), with 83,053 cells before and 83,056 after. The second round
found nothing to repair. The FF swap stage made no swap (hold at FF
+6.9 ps), and the SS swap stage took setup at SS from -8.3 to +5.7 ps
with 2 swaps to a faster threshold voltage (``route_18``: -8.5 to
+6.3 ps, the same 2 swaps).

The final report: 83,056 instances (76,856 standard cells, 11,732 um2;
6,178 taps; 22 macros), 10,813 flops of which 10,807 on scan chains,
311 clock gates, 60.6% of the core, SLVT 8.3% of the standard cells
(6.0% of their area). Setup at SS +5.7 ps, hold at SS +15.7 ps.

The sign-off step
-----------------

The sign-off step (``--record``, which wrote ``runs/signoff.csv``)
passed 29 checks, ``frozen``, ``antenna``, ``levels``, ``faults`` and
``record`` not applicable::

   PASS  slack        42 of 42 items passed, 405 s
   PASS  clocks       16 of 16 items passed, 843 s
   SIGNOFF PASS rct_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route_18
     - route_19
     - route_20
   * - setup at SS
     - +6.3 ps
     - +6.3 ps
     - +5.7 ps (crossbar table 13 one-hot select to its selected word)
   * - hold at FF / TT / SS
     - +6.9 / +15.1 / +15.7 ps
     - +6.9 / +15.1 / +15.7 ps
     - +6.9 / +15.1 / +15.7 ps (FF: table 0 write data to table 3's macro)
   * - data slew, worst at SS
     - none over (limit 320)
     - none over
     - none over, 292 ps at worst
   * - clock-pin slew at TT
     - 72.4 ps on 2 pins (limit 60)
     - 40.1 ps
     - 41.4 ps (``u_ring_crossbar.bank[1137]/CLK``)
   * - port registers from their mean at SS, clk_core / clk_half / clk_quarter
     - 23.0 / 31.6 / 14.0 ps
     - 23.0 / 31.6 / 14.0 ps
     - 23.0 / 31.5 / 14.0 ps (limits 47.1, 94.1, 188.2)
   * - power at TT, IR drop
     - 127.4 mW, 6.75 / 7.46 mV
     - the same
     - 127.4 mW, 6.75 mV (VDD) / 7.46 mV (VSS)
   * - routed wire
     - 817,989 um
     - 817,989 um
     - 817,960 um
   * - instances after routing
     - 83,054
     - 83,055
     - 83,056

DRC, LVS, the router's rule check, IR drop, gatesim (24 of 24) and the
mutants passed. ``rebuilt`` compared the views copied from this run:
the abstract and the pin order table equal ``route_19``'s in
``views/``, and the three timing models differ from them.

Project scripts and the clock report
------------------------------------

Scan shift through all 16 chains, its broken and swapped chains, the
four-state simulation, the decode window proof and its two bad inputs,
the realignment runs at N = 4, 8 and 16 (30 of 30 passed), and the clock
report's late-register and the 1% SLVT bad inputs passed. The clock
report failed.

The clock report misses 3 of its 26 figures (``route_18``: 5,
``route_14``: 6), all of clk_core at SS::

   SS  insertion clk_core   6852   342.8   371.1   438.7    350  FAIL  latest u_lut_bank.gen_table[3].u_table.u_macro/clk
   SS  skew clk_core        6852                    95.9     80  FAIL
   SS  skew clk_core pairs 109816                   87.6     80  FAIL  u_lut_bank.gen_table[2].u_table.u_macro/clk -> capture_row[15]/CLK (-87.6)
   SS  insertion clk_half   3915   338.9   370.4   417.7    420  pass  latest staging[434]/CLK
   SS  skew clk_half        3915                    78.8     80  pass  earliest north_row[30]/CLK, latest staging[434]/CLK
   SS  skew clk_core / clk_half  2298              50.5     80  pass
   FF  insertion clk_half   3915   201.2   216.7   242.5    420  pass
   FF  skew clk_half        3915                    41.2     80  pass

On this run's SS parasitics after the cell ECO, ``staging[1308]`` is at 414.9 ps, 21.3 ps
earlier than in ``route_18`` with one buffer more on its way, and the
latest clk_half registers are now those behind link 3 frame 0's copy
(``staging[434]``, 417.7 ps). No clk_half register is over 420 ps at SS.
Every clk_core and clk_quarter figure equals ``route_18``'s.

.. list-table::
   :header-rows: 1

   * - Clock report figure
     - route_14 (previous RTL)
     - route_18
     - route_20
   * - insertion clk_core at SS, latest / mean
     - 444.8 / 379.3 ps
     - 438.7 / 371.1 ps
     - 438.7 / 371.1 ps
   * - skew inside clk_core, SS / FF
     - 96.6 / 80.8 ps
     - 95.9 / 66.3 ps
     - 95.9 / 66.3 ps
   * - clk_core pairs at SS
     - 94.6 ps
     - 87.6 ps
     - 87.6 ps
   * - insertion clk_half at SS, latest / mean
     - 421.3 / 368.5 ps
     - 436.2 / 370.4 ps
     - 417.7 / 370.4 ps
   * - skew inside clk_half, SS / FF
     - 82.0 ps / met
     - 97.4 / 60.9 ps
     - 78.8 / 41.2 ps
   * - clk_core / clk_half at exchanging pairs, SS / FF
     - 76.9 / 68.7 ps
     - 50.5 / 36.4 ps
     - 50.5 / 36.4 ps
   * - misses
     - 6 of 26
     - 5 of 26
     - 3 of 26

``route_14``'s record lists only the figures that it missed and the
exchanging pairs; clk_quarter met every target in ``route_14``,
``route_18`` and this run. The mean of clk_half is 1.9 ps above
``route_14``'s, and its earliest register 0.5 ps earlier (338.9 against
339.4 ps).

The three misses are those of the table clock pins, which hang behind
two BUFx16f below a fourth-level buffer of the register tree: on
``route_19``'s SS parasitics, whose clk_core figures equal this run's,
``u_lut_bank.gen_table[3].u_table.u_macro/clk`` sees
its clock 388.7 ps after the edge at ``clkbuf_4_13__f_clk_root_regs``
(late arrival), 29.3 ps in ``clkbuf_macro_13``, 13.4 ps of wire and
37.2 ps in ``clkbuf_macro_pin_13``, where the registers of the same
fourth-level buffer take one BUFx8 leaf. The 350 ps insertion of
clk_core stays out of reach of this tree (earliest register 342.8 ps).
