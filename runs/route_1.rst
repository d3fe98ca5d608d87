Run route_1: clock tree to detailed routing, at N = 8
=====================================================

The frozen RTL was taken from a clean checkout through ``make final`` at 8
threads: synthesis to placement as in ``place_2``, the clock tree of
``cts_1`` (second version), repair one corner a session, global routing
and detailed routing. Detailed routing was stopped in its second iteration,
so there is no final database, GDS or whole sign-off run from this run.

Figures
-------

::

   instances              82019 at global route (66921 after placement)
   standard cells         75984  (10828 um2), taps 6013 (175 um2) not included
   buffers                20071  of which about 13,100 hold buffers
   utilization            57.8% (53.5% after placement)
   SLVT share              7.4% of standard cells (limit 35%)

   after the tree, SS     setup -74.8 ps (TNS -1,998 ps), hold -85.7 ps
   after the tree, FF     hold -30.9 ps
   repair at SS           5 gates resized, 2,840 hold buffers: setup +1.6 ps, hold +0.6 ps
   repair at FF           6,439 hold buffers: hold -4.3 ps

   global route, SS       setup -19.3 ps before repair, +8.1 ps after, TNS 0; hold +10.2 ps
   global route, FF       hold -40.2 ps before repair (placement parasitics), 3,818 buffers,
                          -4.2 ps after (global-route parasitics)
   overflow               0 (26% of tracks used, 887,583 um of wire)

   detailed route         iteration 0: 88,669 violations in 45 min (8 threads, 25 GB)
                          iteration 1: 59,054 at 80% done after 51 min, then stopped

   run times: synth 245 s, floorplan 54 s, global_place 502 s, detail_place 68 s,
              place 201 s, cts 124 s, cts_repair 466 s, global_route 589 s

Violations after iteration 0 of detailed routing, by layer (from the log)::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0   1582      0    909      0
   EOL                  0      0   6426      0   2176      0   1086      0    192
   Metal Spacing      137      0   2758      0   4091      0    967      0    166
   Recheck              6      0   4092      0   3052      0    973      0    275
   Short                0      1  10040    552   3712     85   2017     66    480
   eolKeepOut           0      0  28185      0   6949      0   6163      0   1019

Clock tree (``clock_report.sh --estimate`` on the global-route database,
placement parasitics; the report fails 11 figures)::

   SS  insertion clk_core      6274   489.0   521.8   591.7    350  FAIL
   SS  skew clk_core           6274                   102.7     80  FAIL
   SS  insertion clk_half      3915   483.4   512.6   581.1    420  FAIL
   SS  skew clk_half           3915                    97.8     80  FAIL
   SS  insertion clk_quarter     68   499.2   501.9   509.8    420  FAIL
   SS  skew clk_core / clk_half      2298              76.8     80  pass
   SS  skew clk_core / clk_quarter    132              44.4     80  pass
   FF  insertion clk_core      6274   300.1   326.0   386.7    350  FAIL
   FF  skew clk_core           6274                    86.6     80  FAIL
   FF  skew clk_half           3915                    89.7     80  FAIL
   FF  skew clk_core / clk_half      2298              71.1     80  pass

Logic checks on the netlist before detailed routing
---------------------------------------------------

Detailed routing does not change the netlist, so the logic checks were run
on the global-route database (``signoff run ... -D stage=global_route
--only gatesim,equiv,rtl,structure,crossings``). All five pass. The
testbench passes on the synthesized and on this netlist from three random
starts and from all ones, with a latency of 48 core cycles in every run
that carries traffic, link skews 0, 4 and mixed among them (96 of 96
latency figures). The equivalence and RTL checks compare with
``scan_en = 0`` and ``test_mode = 0``; the RTL check rests on 20,000 random
cycles for 10 of 31,947 compare points (``marker_skew[2]`` of each link
receiver). These results are not the final netlist's, which does not exist
yet.

Diagnosis
---------

- Global routing first kept 40 gcells one or two tracks over through more
  than 20 rounds at the stock 25% layer adjustment, with the tree's
  double-spaced clock nets. A probe with the rules removed and 20% gave no
  overflow after two rounds, and the run then routed with no overflow in
  under a minute.
- About 13,100 hold buffers went in, 20% more instances than placement.
  Most hold endpoints are scan inputs of chain neighbours, which the flow
  times with ``scan_en`` free so that shift mode is repaired too. Those
  neighbours often sit on different leaves, and the tree's skew inside a
  domain is 87 to 103 ps, so many chain hops need a buffer or two at FF.
- Detailed routing started with 88,669 violations, two thirds of them on
  M2 (end-of-line keep-out, shorts), after 45 minutes of iteration 0. Cell
  area in 20 um bins reaches 70 to 79% in the west third (link receivers,
  staging, crossbar) and in the band between the two rows of tables,
  against 58% over the core, and the hold buffers went into those same
  rows. The layer adjustment of 20% also lets global routing load M2 more
  than the detailed router can realize there. Which of these dominates is
  not settled.

Next
----

- Stitch each chain hop inside one clock leaf where possible, and build
  the tree with lower skew inside a domain, to cut the hold buffers.
- Spread the west third and the band between the table rows (placement
  density and padding there), and judge the detailed-routing start on a
  short run (``-droute_end_iter``) before committing to a whole one.
