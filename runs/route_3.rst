Run route_3: delay cells for hold, sparse M2 and M3 guides
=========================================================

Run ``route_1`` began detailed routing with 88,669 violations and was
still at 59,054 late in its second iteration. Half of the first pass's
violations were on M2, where the cells' pins, the rail vias and a third of
all global-routing demand meet, and 13,103 of the 82,019 instances were
BUFx2 hold buffers. This run changes two settings and keeps the netlist,
floorplan, placement and tree of ``route_1``:

- Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which
  the flow's dont-use list bars with every other ``*xp*`` cell. HB4xp67
  gives about 34 ps at FF for 0.102 um2 against BUFx2's 13 ps for
  0.073 um2.
- Global routing reserves 60% of M2's tracks and 45% of M3's, 20% of
  M4's and 15% above (a flat 20% before), so that longer wires go up and
  M2 is left to pin access.

The fast session of global routing also changed. It routes the block anew,
which moved clock leaf wires and left FF hold at -46 ps on those routes,
so it now repairs hold on its own routes rather than on placement
parasitics.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_1
     - route_3
   * - hold cells after all repair passes
     - 13,103 BUFx2
     - 6,323 HB4xp67
   * - instances at global route
     - 82,019
     - 75,360
   * - global-route demand on M2 / M3
     - 34.2% / 39.9% of 80% of the tracks
     - 42.6% / 46.8% of 40% and 55%
   * - global-route wirelength (um)
     - 887,583
     - 941,044
   * - global routing overflow
     - 0
     - 0
   * - violations after the router's first pass
     - 88,669 (58 min at 8 threads)
     - 50,322 (27 min at 14 threads)
   * - violations after the second pass
     - 59,054 at 80% of it
     - 19,859
   * - detailed routing
     - stopped in the second pass after almost two hours
     - converged to 0 violations in 12 passes, 2 h 7 min at 14 threads,
       30.5 GB peak
   * - antenna violations after routing
     - not routed
     - 0 nets, 0 pins

Violations after each pass of the detailed router (from the log)::

   pass       0      1      2     3    4   5   6   7   8   9  10  11
   count  50322  19859  18880  1700  321  55  46  46   5   3   3   0

The first pass still had 16,488 end-of-line keep-out violations on M2, a
third of its count, but the third pass, which rips up with an offset,
cleared almost all of them.

Timing after routing
--------------------

Global routing's fresh routes in the fast session also changed the slow
corner. At the end of global routing the SS figures read on those routes
were a setup WNS of -122 ps and about 300 slew misses up to 535 ps, nets
from crossbar registers to table address logic across the wall, which the
slow session's repair had not seen. Extracted after detailed routing, SS
read:

.. code-block:: text

   after detailed routing, slow corner
   worst slack max -192.99
   tns max -4588.77
   worst slack min -1.26

The new ECO stage was to repair these on the routed database, one corner
a session, on parasitics extracted by OpenRCX and read back as SPEF (the
timer does not take ``extract_parasitics`` alone; a first try timed the
block with no wires at all). Its slow session found 152 slew misses (107
buffers) and 93 setup endpoints (200 cells resized, 157 of them to a
faster flavour) and marked 671 nets to route again. Its detailed routing,
in a new session, then routed every net again over the kept wires and
had 1,652,034 violations halfway through its first pass, so it was
stopped and the final stage reads the routed database directly.

Sign-off
--------

The finish stage placed 395,704 fillers and wrote the GDS in 38 s. The
whole ``signoff run`` took 30 minutes at ``-j 10``. Its first pass, with
``--record``, failed only on pending rows under which nothing failed any
more. With those rows removed, the second ended in SIGNOFF OPEN: 26
checks pass, and three are open:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 826 pins over; worst place7217/A 0.5604 ns (at most 0.32)
   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -0.19299 ns (at least 0), u_ring_crossbar.gen_table[9].tower_hot[11]/QN
              to u_lut_bank.gen_table[9].address_q[6]/D; 106 of 21368 endpoints miss, by 4.589 ns in all
         fail hold/func/FF: -0.004697 ns (at least 0), staging[686]/QN to staging[1127]/SI;
              9 of 21368 endpoints miss
   OPEN  clocks       12 of 16 items passed
         fail port_skew/func/SS/clk_half: 0.10908 ns (at most 0.094118), u_clock_control.u_half_reset.stages[1]/CLK
         fail slew/func/TT: 367.7 ps (at most 60), staging[1146]/CLK; 1209 of 10235 pins over

The gate-level testbench passes on the routed netlist in all 48 runs (12
runs, each from all ones and from three random starts), each with a
latency of 48 core cycles. Equivalence, RTL match, structure, crossings,
placement, macros, grid, routing, antennas, power, IR drop, DRC (on 76 of
378 windows that the command drew), LVS, corners and parasitics pass. The
project's own scripts on the same database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation, final netlist
     - 16 chains pass; the broken copy fails chain 5 alone, as it must
   * - four-state simulation
     - 4 passed, 0 failed
   * - final report, SLVT share
     - 8.1% of standard cells (limit 35%)
   * - clock tree report, extracted, SS and FF
     - FAIL, 14 of 22 figures (insertion, skew in clk_core and clk_half,
       skew between clk_core and clk_half)

Final report excerpt (``make route-reports``)::

   instances         75360
   standard cells    69325  (10548 um2), taps 6013 (175 um2) not included
   buffers           13412  inverters 5602, clock gates 291
   utilization      56.9% (cells, taps and macros over the core)
   SLVT share       8.1% of standard cells, 5.9% of their area (limit 35%)
   setup at SS, extracted parasitics, propagated clocks: worst slack -193.0 ps, TNS -4588.8 ps
   clk_core to clk_core  slack -193.0 ps, 8 cells,
       u_ring_crossbar.gen_table[9].tower_hot[11]/QN -> u_lut_bank.gen_table[9].address_q[6]/D

Diagnosis
---------

The delay cells halved the hold cells and the sparse M2 and M3 guides
took the router from a pass that did not converge to a clean result in
about two hours. What is left is timing. The setup and slew misses sit on
one net family, the crossbar's one-hot selects driving the table address
logic 50 to 80 um away, whose wires the fast session's fresh global
routing made longer after the slow session's repair. The next run should
keep one set of global routes for both repair sessions (or repair slew
and setup again after the fast session, on the slow corner), and the ECO
stage needs a detailed routing step that keeps the unchanged wires.

In a trial outside the flow, the guides of every net that the ECO had not
touched were cleared before detailed routing (69,020 nets). The router
then read 58,182 guides instead of 1,053,508 and assigned 40,602 wires
instead of 833,921, so it routes only what changed. Its first pass still
visits the whole die and had not ended when this record was written, so
whether it ends clean is not known.
