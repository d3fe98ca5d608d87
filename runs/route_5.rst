Run route_5: one-hot select registered a cycle early, one set of global routes, ECO in the router's session
============================================================================================================

Run ``route_4`` showed that registering each table's binary map entry let
synthesis map the select as a 160:1 multiplexer tree, whose wiring kept
global routing from clearing overflow. This run registers the link and
tower one-hot selects at t = 35 + k instead, with the selected word at
36 + k and the commit record at 49 + l as in ``route_4``. The tree, the
scan restitching, global routing and the ECO are those of ``route_4``'s
flow, with one change to global routing made during this run (below).

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_3
     - route_5
   * - instances after placement
     - 66,921
     - 67,383
   * - half-perimeter wirelength after placement (um)
     - 528,820
     - 520,730
   * - core bank nets / one-hot select nets (um)
     - 27,189 / 41,378
     - 27,837 / 38,241
   * - worst setup after placement repair (SS, ideal clocks)
     - +1.9 ps
     - +36.0 ps (``crossing_strobe`` to ``north_launch``)
   * - worst register-to-register setup (SS, ideal clocks)
     - +1.9 ps (``tower_hot`` to a table address register)
     - +149.8 ps (``new_row`` to a keeper)
   * - endpoints across the table wall under 94.1 ps
     - not counted
     - 5, all from the ``crossing_strobe`` port

Every register-to-register path across the wall keeps more than a tenth
of the period at placement. The five that do not start at the
``crossing_strobe`` input, whose budget outside the block (375 ps) the
specification sets, and which fans out to registers east of the wall.

Clock tree
----------

The clock report at the tree stage (placement parasitics) fails 8 of its
figures, against 14 on ``route_3``'s routed block and 11 on ``route_3``'s
tree at the same stage:

.. code-block:: text

   SS  insertion clk_core     6476   415.1   478.8   614.0    350  FAIL  latest u_config_decoder.commit_link[1]/CLK
   SS  skew clk_core          6476                   198.9     80  FAIL  earliest a table clock pin
   SS  insertion clk_half     3915   444.3   463.3   523.6    420  FAIL
   SS  skew clk_half          3915                    79.2     80  pass
   SS  skew clk_core / clk_half   2298                51.8     80  pass
   SS  insertion clk_quarter    68   456.2   459.8   467.2    420  FAIL
   FF  insertion clk_core     6476   263.0   301.0   423.8    350  FAIL
   clock_report: FAIL, 8 figures

The tree builder still inserted 93 delay buffers to match the ungated
register branch to the gated ones. The table clock pins are the earliest
clk_core sinks and set the skew inside clk_core.

Scan restitching moved the links between clock leaves from 8,324 to 1,283
of 10,415, and hold repair after the tree inserted 1,103 delay cells at SS
and 1,652 at FF.

Global routing
--------------

Global routing cleared overflow after 12 extra passes, with 941,894 um of
wire (``route_3``: 936,331). The three sessions then read:

.. list-table::
   :header-rows: 1

   * - Session
     - At its start
     - After its repair
   * - SS: slew, capacitance, setup
     - setup -302.1 ps, hold at SS -137.2 ps
     - setup +1.5 ps (167 slew misses, 115 setup endpoints repaired),
       hold at SS -102.5 ps
   * - FF: hold with 20 ps margin
     - hold -132.9 ps on 6,212 endpoints
     - hold +11.3 ps, 6,155 delay cells
   * - SS again: slew, capacitance, setup, hold
     - setup -297.5 ps, hold at SS +31.6 ps
     - setup +0.9 ps, hold at SS +13.2 ps, 4 delay cells

The first session left hold at SS 102 ps short on routed clock wires (the
core bank's registers behind a bank clock buffer of 135 ps at SS, staging
and scan inputs), which no session repaired at SS.
The last session now also repairs hold at SS. The change was made while
the FF session ran, and that session, which reads its script as it
executes, went on into the edited file after saving its database and
stopped on a syntax error; its saved database is the one it repaired, and
the last session was run by hand with the edited script. The stage's
record holds the three sessions' logs, and its stamp was written for the
edited script, which a rebuild would run in full.

At the end of global routing 22 clock pins at SS were over the 320 ps
slew limit, up to 490.8 ps on three leaf buffers of ``clk_half_link``
and 411.6 ps on staging registers, on clock nets that the router laid
longer than the tree's estimate. The data repair does not touch clock
nets. Detailed routing was started with setup at +0.9 ps rather than the
+30 ps that the plan asks for, and with these clock slew misses, because
another global routing would not have left time for detailed routing in
this session; the ECO after it is to repair setup on extracted
parasitics.

Detailed routing
----------------

The first detailed routing ran at 14 threads from the global-route
database and was stopped in its third pass, 80 minutes in, so that the
state could be committed. It was started again from the same database
(``make final``, 14 threads) and repeated the first passes exactly, then
slowed down. From the tenth pass on, most of each pass ran on one
thread in one corner of the core bank.

Violations after each pass (from the logs), with each pass's time in
minutes for ``route_5``::

   pass        0      1      2     3     4     5     6     7     8    9   10   11
   route_3  50322  19859  18880  1700   321    55    46    46     5    3    3    0
   route_5  73324  36407  35775  8678  4028  2390  1588  1231  1081  909  785  704
   minutes     27     31     29    27    14    11    10     7    12   19   24   33

``route_3`` reached 0 in its twelfth pass. ``route_5`` was stopped in
its thirteenth, after 4 h 40 min, for run ``route_6``, which places the
cells at a lower density. After the ninth pass of
``route_5``, 646 of its 1,081 violations lay in one 20 um square
(x 40 to 60 um, y 60 to 80 um, west of the table wall) and 209 in the
square east of it. The nets in them are the crossbar's one-hot selects
(``gen_table[k].tower_hot`` and ``link_hot``, fanout 14 to 23) and the
buffers that placement repair put on them (fanout 9 to 44), which fan
out into the and-or of all twenty tables. The guides of the global
routes show the same place (guide gcells per 10 um square)::

   layer             M2     M3     M4     M5
   route_3, worst  3355   2772   2224   1348   (spread over the core bank)
   route_5, worst  3814   2764   1947   1249   (x 50 to 60, y 70 to 80 um)

The square at x 50 to 60 um, y 70 to 80 um is the worst of ``route_5``
on all four layers and carries 14% more guides on M2 than the worst of
``route_3``. Its cells fill 68% of it, over the placement density of
65%, with 2,291 signal pins, so the buffers of the select nets came in
after global placement. Cell area and pins per square elsewhere match
``route_3``. Registering the one-hot selects (35 + k) and the selected
words (36 + k) beside the core bank pulled the whole and-or of the
twenty tables into that corner, where ``route_3`` had spread it towards
the wall.

The block also carries 8,914 hold cells against 6,323 in ``route_3``,
6,155 of them from the FF session of global routing, where routed clock
wires (for instance a core bank clock buffer at 135 ps at SS) opened
hold misses of up to 133 ps on 6,212 endpoints.

A dry run of the ECO script on ``route_3``'s routed database, with the
router's calls stubbed, ran through extraction (SS setup -193.0 ps),
repair (152 slew misses, 93 setup endpoints, 108 new cells), the
legalization of new and resized cells and the incremental global routing
of the 669 touched nets. The router's incremental behaviour in its own
session has not been seen yet.

ECO changes made while the router ran
-------------------------------------

The ECO script is sourced at the end of the router's session, so it was
changed while the router ran (commit ``9537002``):

* Each clock net with a load over the slew limit at SS gets a repeater of
  its driver's size halfway to the loads beyond half the farthest load's
  distance. ``repair_design`` leaves clock nets alone, and the 22 clock
  slew misses of global routing lie on such nets: the branch
  ``clknet_4_7__leaf_clk_half_link_regs`` (a ``BUFx12f``) drives leaf
  buffers from x = 19 to 175 um. The repeater is built in odb, because
  ``insert_buffer`` stopped on a floating-point exception in its own
  legalization (``dpl::Opendp::pointOffMacro``).
* Nets of type CLOCK now count among the touched nets whose wires are
  routed again.
* Hold is repaired at SS after the setup repair.
* If the router stops (the closing notes of the sign-off command give
  DRT-1231 on untouched nets), every wire is routed again on the guides
  of the session.

Two dry runs, with the router stubbed, tried the script. On
``route_5``'s global-route database, with global-route parasitics in
place of extraction, three clock nets were split (their far loads
beyond 55 to 59 um), and ``repair_design`` then stopped on EST-0104
(inconsistent parasitics state), since those parasitics belong to the
global router. On ``route_3``'s routed database, with extraction and
SPEF as in the stage, three wide leaf nets chosen by the dry run stood
in for slew misses, and the script went on through repair, legalization
and incremental global routing of 693 nets. The first dry run also
missed the staging registers' clock nets, because their pin names hold
brackets that ``get_pins`` read as a pattern. The names are escaped
since, which no dry run has exercised. The stage's stamp holds the inputs at the
router's start, so a ``make`` after this run would take the changed ECO
script for a changed input and route again.
