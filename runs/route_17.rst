Run route_17: the eight-word result queue with the cell ECO, tree stage of route_16
====================================================================================

A trial of the current RTL (``eecaa16``, the result queue of eight
words) with the flow of ``57668ad`` (the cell ECO after the routing of
every net), whose tree stage is still that of ``route_16``. It was made
in a clone of ``8d2725a`` with the RTL of ``eecaa16`` as a local commit:
``make global_route`` from an empty build folder at 8 threads, then the
flow files of ``57668ad`` copied in and ``make final`` with the detailed
router at 14 threads. Every stage's inputs equal those of ``57668ad``,
so a ``make signoff`` there would build the same databases. It is not a
``make signoff``: no views were written, and the sign-off command read
only ``slack`` and ``electrical``, with ``route_16``'s pending rows in
place. The clock report was run on its final database.

Placement to global routing
---------------------------

Synthesis took 134 s. The tree stage (375 s) had 6,852 clock sinks, 134
more than ``route_16`` (the queue's two added words). Its own estimate
at SS gave clk_core 380.9 / 406.2 / 484.2 ps (min, mean, max) and
half_link 384.7 / 403.5 / 442.1 ps (``route_16``: 394.4 / 424.5 / 490.7
and 384.1 / 411.8 / 452.7).

.. list-table::
   :header-rows: 1

   * - Global routing session
     - At its start
     - After its repair
   * - SS, func
     - setup -87.2 ps, hold at SS -6.1 ps
     - setup +60.0 ps, hold at SS -29.7 ps (334 buffers on 219 nets for slew)
   * - FF, func
     - hold -70.5 ps
     - hold +7.1 ps (5,695 delay cells)
   * - SS, shift
     - hold +24.6 ps
     - hold +24.6 ps
   * - FF, shift
     - hold +6.2 ps
     - hold +20.0 ps (173 delay cells)
   * - SS again, func
     - setup -30.1 ps, hold at SS +28.8 ps
     - setup +60.1 ps (49 buffers on 36 nets)

Global routing ended with 0 overflow (976,229 um of wire; ``route_16``:
986,335 um) in 1,301 s.

Detailed routing and the ECOs
-----------------------------

::

   detail_route  58864 23641 23149 2907 631 171 68 64 64 1 1 0
   eco_route     61794 26339 25393 4247 1161 423 173 70 57 55 31 31 2 0

The first routing took 4,507 s in 12 passes (``route_16``: 5,157 s,
28). After it setup at SS was -14.2 ps and hold at SS +4.2 ps, and
scan enable pins of the tower grid and north rows were up to 348.2 ps.
The SS ECO added 311 split buffers and 102 buffers on 118 nets, resized
15 cells, and left 655 nets to route again (82,709 cells before, 83,122
after). The routing of every net took 4,110 s in 14 passes.

The cell ECO (1,265 s, one round, the version of ``57668ad``) read
hold at FF at +1.5 ps at worst and no slew miss at FF. It put one
HB1xp67 on each of the three endpoints under 5 ps
(``u_tower_grid.gen_row[0].towers[9]``, ``towers[2]``,
``u_lut_bank.gen_table[6].address_q[3]/SI``, to +11.4 ps or more),
copied the buffer of ``net8634`` (16 of its 31 loads), sized one flop
from SDFHx3 to SDFHx4 for slew, and routed 14 nets (440, 98, 36, 4, 3,
3 and 0 violations). The FF swap stage then read hold at FF +7.6 ps,
and the SS swap stage took setup from -12.4 to +7.5 ps with 5 swaps on
crossbar select paths.

The routing of those 14 nets moved a neighbour: ``_007217_``, the output
of ``u_ring_crossbar.gen_table[19].tower_hot[8]`` (SDFHx3, 8 loads), was
on neither list before the round and came out at 355.9 ps at FF on 5
pins, which the flow's FF stage reported and no later stage repairs.

The sign-off command
--------------------

``signoff run --only slack,electrical`` on the final database::

   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row rct_slice:slack: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 5 pins over; worst place8175/A 0.4072 ns (at most 0.32)
           fail slew/func/TT: 5 pins over; worst place8175/A 0.371 ns (at most 0.32)
           fail slew/func/FF: 5 pins over; worst place8175/A 0.3559 ns (at most 0.32)
   figures: period_ns=0.94118 setup_slack_ns=0.007495 hold_slack_ns=0.007642

Setup and hold were met at every corner in both modes (setup +7.5 ps at
SS, hold +7.6 ps at FF). Shift mode failed the same slew items. The one
failed ``slack`` item is ``route_16``'s pending row, which this block no
longer needs.

Clock report
------------

``scripts/clock_report.sh`` on the final database misses 8 of 26
figures (``route_16``: 10, ``route_14``: 6)::

   SS  insertion clk_core   6852   345.0   378.0   480.1    350  FAIL  latest u_ring_crossbar.bank[279]/CLK
   SS  skew clk_core        6852                   135.1     80  FAIL
   SS  skew clk_core pairs 109816                  134.7     80  FAIL
   SS  insertion clk_half   3915   345.7   384.4   454.0    420  FAIL  latest staging[489]/CLK
   SS  skew clk_half        3915                   108.3     80  FAIL
   SS  skew clk_half pairs 172800                   90.5     80  FAIL
   SS  skew clk_core / clk_half  2298              78.4     80  pass
   FF  skew clk_core        6852                   103.2     80  FAIL
   FF  skew clk_core pairs 109816                  100.9     80  FAIL
   FF  skew clk_core / clk_half  2298              75.8     80  pass

The core banks come late again (``bank[279]``, bank 1), as the first
global routing session of this placement showed (bank 1 at 502.0 ps on
global-route parasitics, behind a 307 um global route). The tree stage
of ``72161ed`` was judged on the same placement at global routing
(commit message of ``72161ed``); it has not been routed in detail.

Second round of the cell ECO
----------------------------

The stage now runs two rounds, and a driver with no larger size hands
the farther half of its loads to a new BUFx6f. That version was run on
a copy of this run's ``eco_repair`` database, at 14 threads, outside
``make``: the plan pass found no endpoint under 5 ps at FF and one net,
``_007217_``, within the margin; the edit pass sized its flop to SDFHx4,
found it still within the margin, put its 4 farther loads behind
``eco_repair_2_slew_buffer_0`` and routed 6 nets (181, 16, 6, 3, 3 and 0
violations). The FF swap stage read hold at FF +7.6 ps and no slew
miss, and the SS swap stage left setup at +7.1 ps (hold at SS +20.8 ps).
``signoff run --only slack,electrical`` on that database after
``flow/lib/finish.tcl``::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row rct_slice:electrical: remove the row
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row rct_slice:slack: remove the row
   figures: period_ns=0.94118 setup_slack_ns=0.007071 hold_slack_ns=0.007642

Every timing and electrical item passed in both modes at SS, TT and FF;
the two failed items are ``route_16``'s pending rows, which were then
taken out. The other checks of the sign-off command were not run on
this database, and its views were not written.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_16
     - route_17, one round
     - route_17, two rounds
   * - setup at SS
     - +6.7 ps
     - +7.5 ps
     - +7.1 ps
   * - hold at FF
     - -16.4 ps
     - +7.6 ps
     - +7.6 ps
   * - pins over the slew limit, SS / TT / FF
     - 6 / 1 / 6
     - 5 / 5 / 5
     - 0 / 0 / 0
   * - clock report misses
     - 10 of 26
     - 8 of 26
     - not run (the round changes no clock net)
   * - cells after routing
     - 82,721
     - 83,126
     - 83,127
