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

The new ECO stage repairs these on the routed database, one corner a
session, on parasitics extracted by OpenRCX. Its first session found 152
slew misses (107 buffers) and 93 setup endpoints (200 cells resized, 157
of them to a faster flavour), and routed 671 nets again.
