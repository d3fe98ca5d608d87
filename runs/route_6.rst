Run route_6: a lower placement density, and repeaters on the widest clock branches
===================================================================================

This run took the current RTL (``635734c``) from synthesis to global
routing with two changes to the flow, each aimed at a cause that
``route_5`` showed:

* The placement density falls from 0.65 to 0.60. In ``route_5`` the
  detailed router did not converge because of one 20 um square of the
  crossbar's core bank, where the one-hot select nets and the buffers
  that placement repair put on them fill 68% of the square, over the
  density of 65%. The floorplan sizes the east region with the same
  density, so the wall moved 2.5 um west (99.896 to 226.800 um).
* After the tree, each clock net driven by a buffer whose farthest load
  lies more than 80 um away gets a repeater of the driver's size halfway
  to its far loads. The 22 clock slew misses of ``route_5``'s global
  routing lay on such nets. Six nets were split, four of them branches of
  ``clk_root_regs`` and two of ``clk_half_link_regs`` (farthest loads 96
  to 127 um away).

Placement
---------

.. list-table::
   :header-rows: 1

   * - After placement and repair, SS
     - route_5 (0.65)
     - route_6 (0.60)
   * - instances
     - 67,383
     - 67,761
   * - half-perimeter wirelength
     - 520,730 um
     - 510,872 um
   * - worst setup slack
     - +36.0 ps (``crossing_strobe`` port)
     - +63.8 ps (``crossing_strobe`` port)
   * - worst register-to-register setup slack
     - +149.8 ps
     - +124.2 ps
   * - endpoints under 94.1 ps across the wall
     - 5, all from ``crossing_strobe``
     - 4, all from ``crossing_strobe``
   * - signal pins in the busiest 10 um square
     - 2,278
     - 2,013

The global placement database of this run was deleted by a ``make``
with another thread count, which runs every stage again, and was built
again at 8 threads. The later stages' stamps, which hash it, matched the
new one, so global placement repeats exactly at a fixed thread count.

Clock tree
----------

Clock report at the tree stage (``--estimate``, placement parasitics),
latest register and mean in ps. The middle column is the same
placement without the repeaters, built in a separate folder.

.. list-table::
   :header-rows: 1

   * - Figure (target)
     - route_5
     - route_6, no repeaters
     - route_6
   * - SS insertion clk_core, latest / mean (350)
     - 614.0 / 478.8
     - 606.1 / 490.3
     - 597.7 / 487.5
   * - SS insertion clk_half (420)
     - 523.6 / 463.3
     - 529.9 / 465.9
     - 519.3 / 465.8
   * - SS insertion clk_quarter (420)
     - 467.2 / 459.8
     - 465.1 / 461.5
     - 465.1 / 461.5
   * - SS skew clk_core (80)
     - 198.9
     - 164.1
     - 158.6
   * - SS skew clk_half (80)
     - 79.2
     - 80.3
     - 69.7
   * - SS skew clk_core / clk_half pairs (80)
     - 51.8
     - 81.9
     - 81.0
   * - FF insertion clk_core (350)
     - 423.8
     - 410.1
     - 397.7
   * - FF skew clk_core / clk_half pairs (80)
     - 64.0
     - 84.3
     - 71.3
   * - figures failed
     - 8
     - 11
     - 9

On the same placement the repeaters pass two more figures. Against
``route_5`` the tree of this run fails one figure more: the skew between
clk_core and clk_half at SS (81.0 ps against 80), on a pair of the
status block. The repair after the tree added 3,137 hold cells
(``route_5``: 2,755).

Global routing
--------------

Global routing cleared overflow after 11 extra passes, with 950,982 um
of wire (``route_5``: 941,894 um after 12).

.. list-table::
   :header-rows: 1

   * - Session
     - At its start
     - After its repair
   * - SS: slew, capacitance, setup
     - setup -210.0 ps
     - setup +2.6 ps, hold at SS -91.6 ps
   * - FF: hold with 20 ps margin
     - hold -122.0 ps on 5,911 endpoints
     - hold +17.6 ps, 5,589 delay cells
   * - SS again: slew, capacitance, setup, hold
     - setup -207.6 ps, hold at SS +24.0 ps
     - setup +2.7 ps, hold at SS +10.6 ps, no delay cells

The block carries 8,726 hold cells (``route_5``: 8,914). Seven clock
pins stay over the 320 ps slew limit at SS, all staging registers behind
the frame gates' leaves, up to 557.2 ps (``route_5``: 22 pins, up to
490.8 ps). Their leaves spread nine staging registers over up to
76 x 76 um (link 8, frame 5, on M2 to M7) with the leaf buffer near the
middle, so that no load lies far beyond the 80 um of the rule. The tree
builder does not cluster the registers behind a frame gate, which is
where the next change to the tree belongs. Setup at +2.7 ps is short of the
+30 ps that the plan asks for before detailed routing.

The guides of the global routes, in guide gcells per 10 um square, no
longer single out the core bank on M2, and its worst square holds fewer
guides than ``route_3``'s worst on every layer::

   layer                              M2     M3     M4     M5
   route_3, worst square            3355   2772   2224   1348
   route_5, x 50 to 60, y 70 to 80  3814   2764   1947   1249
   route_6, x 50 to 60, y 70 to 80  3191   2395   1719   1117
   route_6, worst square            3347   2395   1719   1117

Detailed routing
----------------

Detailed routing was started from this database at 14 threads, with the
ECO in its session, in place of ``route_5``'s, which was stopped in its
thirteenth pass with 704 violations after the twelfth. Its first two
passes ended with 55,197 and 20,959 violations (``route_3``: 50,322 and
19,859, ``route_5``: 73,324 and 36,407), the second after 45 minutes.
The router was still in its third pass when this record was last
written, and the session's end stops it, so the next run of
``make final`` routes again from the global-route database.

While the router ran, a dry run of the ECO's clock step on this run's
global-route database found none of the seven clock slew misses: the
report gives the staging leaves' names without the escapes that odb
keeps, so the name lookup returned nothing. The script now takes the net
from the timer, and the dry run then split the three leaves (6, 7 and 9
of their loads behind a repeater). The ECO script of the running stage
was replaced by that version before the router reached it, so the
stage's stamp, written at its start, names the old script.
