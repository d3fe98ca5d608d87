Run cts_3: the divided-clock gates on a branch of their own, after the tree
===========================================================================

This trial stopped at the clock tree stage, on the placed database of run
``route_7`` (RTL ``635734c``, flow ``e9b0a0e``), which is the same as
``route_6``'s, and is judged with the clock report on placement parasitics
(``--estimate``). The tree script of ``e9b0a0e``, run on the same
placement at 4 threads, gives exactly the tree figures of ``route_6``
(9 figures failed), so that run is the reference below. It is the
fourth attempt at the clock trees. Unlike ``cts_2``, every change is made
after the tree builder, and the builder's delay buffers are taken out
rather than padding added. Version c below is the tree stage of the flow
from this record's commit on.

Cause
-----

On the reference tree the ``half_link`` gate's clock pin sits under four
levels of the gate tree, and the builder inserted 100 delay buffers: 12 on
the ungated register branch and 88 inside the gate tree, where they pad
every data-path gate to the ``half_link`` registers. The trimming of the
committed script removed one of them. It only looks at the head of each
branch of the root, and it compares branch means taken from the worst
arrival at each pin. The stage reads only the ``create_clock`` lines, so
test_mode is free and the worst arrival at an ungated sink is an
unclocked one from test_mode through the root multiplexer's select. With
the block's SDC loaded at SS but test_mode left free, that arrival is
240 ps at the multiplexer's output against 123 ps for the clock.

Below the gates, the ``half_link`` subtree takes six buffer levels, about
200 to 270 ps at SS from the gate's clock pin to its registers, and the
other three divided gates take two levels (90 to 130 ps). The latest
sinks of clk_core (``u_config_decoder.commit_link[0]``) and clk_half sit
behind the repeaters of the 80 um rule, one stage later than their
neighbours. Three table clock pins sit behind a repeater added after their
feed was matched. Each table buffer placed beside its table hung 27 to
100 um of wire on a level-2 branch of the register tree, which delayed the
other leaves of that branch by up to 40 ps. The 160 leaves behind the frame
gates spread 8 to 10 staging registers over 53 to 152 um (width plus
height). On placement parasitics at TT, 168 register clock pins are over
60 ps, worst 105.0 ps, and every one of them hangs on a frame leaf.

Changes
-------

The tree script reads the block's SDC once the builder has finished, so that
arrivals are clocked ones with the generated clocks, and then makes the
following changes in order.

#. The four divided-clock gates are moved onto a ``BUFx16f`` beside the
   root multiplexer. The gates whose domain mean arrives more than half a
   delay step ahead of the deepest domain (``half_link``) are fed through
   a chain of ``BUFx12f``. A buffer sits at their centroid, with further
   stages halfway along the run, one stage per 16.8 ps of the measured gap.
   Here ``half_north``, ``half_south`` and ``quarter`` arrived 79 ps ahead
   behind one stage and got five more.
#. The repeater rule for branch nets wider than 80 um runs before the
   leaves are split and the tables are hung.
#. Every leaf whose registers span more than 40 um is split into clusters
   of at most 10 registers within 40 um. Each cluster gets its own
   ``BUFx8``, fed from the old leaf's input, so its registers keep their
   number of stages. The builder's dummy loads on such a leaf are removed.
   This split 160 frame leaves and 21 other leaves into 581 clusters.
#. Each table buffer is placed beside the driver of its feed net and
   drives the run to the table.
#. The latest arrival that no trimming can lower is found with every delay
   buffer above each sink counted out. A floor is set 70 ps below it,
   which is the skew limit less a 10 ps margin. Delay buffers are then
   removed from the root down while the earliest sink under each one stays
   above the floor.

The stage log of the trial::

   divided branch: half_link at 399.6 ps, half_north half_south quarter at 320.6 ps behind one stage, 5 more
   4 clock repeaters
   181 wide leaves split into 581 clusters
   delay buffers: 50 of 100 removed, latest fixed arrival 444.5 ps, floor 374.5 ps

Figures
-------

Clock report at the tree stage, SS unless FF (ps). The columns are the
reference, and four versions of the script, each adding one change:

* a: the branch, the clusters and the trimming, with the repeater rule
  still run after the clusters
* b: the repeater rule before the clusters
* c: the table buffers beside their feed driver (``cts_3``)
* d: as c, with the steps after the builder timed on the platform's clock
  wire RC instead of the builder's M5 wire

.. list-table::
   :header-rows: 1

   * - Figure (target)
     - route_6
     - a
     - b
     - c
     - d
   * - clk_core latest / mean (350)
     - 597.7 / 487.5
     - 559.7 / 425.3
     - 544.8 / 412.9
     - 505.6 / 408.9
     - 535.3 / 430.5
   * - skew clk_core (80)
     - 158.6
     - 179.6
     - 179.8
     - 140.6
     - 143.2
   * - skew inside clk_core at exchanging pairs (80)
     - 158.2
     - 153.8
     - 153.8
     - 111.6
     - 111.3
   * - clk_half latest / mean (420)
     - 519.3 / 465.8
     - 459.9 / 409.4
     - 457.6 / 409.7
     - 457.6 / 409.7
     - 456.2 / 408.3
   * - skew clk_half (80)
     - 69.7
     - 82.4
     - 67.7
     - 67.7
     - 67.7
   * - clk_quarter latest / mean (420)
     - 465.1 / 461.5
     - 398.7 / 390.2
     - 399.3 / 390.8
     - 399.3 / 390.8
     - 397.9 / 389.4
   * - clk_core / clk_half at exchanging pairs (80)
     - 81.0
     - 109.8
     - 94.3
     - 84.2
     - 85.4
   * - clk_core / clk_quarter at exchanging pairs (80)
     - 40.0
     - 100.0
     - 84.5
     - 57.6
     - 88.6
   * - FF clk_core latest / mean (350)
     - 397.7 / 306.1
     - 374.2 / 269.4
     - 365.1 / 261.7
     - 332.9 / 258.2
     - 350.9 / 271.7
   * - FF skew clk_core (80)
     - 130.3
     - 142.8
     - 143.1
     - 110.8
     - 112.2
   * - FF clk_core / clk_half at exchanging pairs (80)
     - 71.3
     - 78.9
     - 73.9
     - 73.9
     - 54.5
   * - delay buffers left
     - 99
     - 52
     - 50
     - 50
     - 60
   * - clock buffers, delay buffers included
     - 1,926
     - 2,296
     - 2,282
     - 2,282
     - 2,292
   * - TT clock pins over 60 ps, placement parasitics
     - 168 (105.0)
     - not read
     - 0 (54.6)
     - 17 (202.9)
     - not read
   * - figures failed
     - 9
     - 10
     - 9
     - 7
     - 9

``check_placement`` passed on every version. Taking the gates off the gate
tree brought the latest clk_half register down by 62 ps at SS and the
latest clk_quarter register by 66 ps, so clk_quarter now meets 420 ps. The
clusters keep every register's number of stages, but in a the 80 um rule
then put repeaters on twelve of the frames' cluster feeds, which moved
some of their registers one stage later and took the skew in clk_half to
82.4 ps. Placing the table buffers beside their feed driver took the
latest clk_core sink from 544.8 to 505.6 ps. In c the SS pair skew between
clk_core and clk_half fails by 4.2 ps, on
``u_status_block.packet_errors[12]`` (clk_half) against
``u_status_block.sample[12]`` (clk_core, trimmed down to the floor). The
report of c at SS::

   SS  insertion clk_core              6476   365.0   408.9   505.6    350  FAIL  latest u_config_decoder.commit_link[0]/CLK
   SS  skew clk_core                   6476                   140.6     80  FAIL  earliest u_ring_crossbar.gen_map_table[9].gen_map_row[4].entry[5]/CLK, latest u_config_decoder.commit_link[0]/CLK
   SS  insertion clk_half              3915   389.9   409.7   457.6    420  FAIL  latest staging[694]/CLK
   SS  skew clk_half                   3915                    67.7     80  pass  earliest gen_link[6].u_link_receiver.marker_missing/CLK, latest staging[694]/CLK
   SS  insertion clk_quarter             68   384.1   390.8   399.3    420  pass  latest u_result_output.port_data[0]/CLK
   SS  skew clk_core / clk_half        2298                    84.2     80  FAIL  u_status_block.packet_errors[12]/CLK -> u_status_block.sample[12]/CLK (-84.2)
   SS  skew clk_core / clk_quarter      132                    57.6     80  pass  u_result_output.queue[58]/CLK -> u_result_output.port_data[58]/CLK (-57.6)

Remaining cause
---------------

The clk_core figures that still fail come from the ungated register
branch, whose own sinks spread over about 140 ps at SS (clk_core skew
140.6 ps), with the tables among its latest sinks. The builder roots that
tree at x = 145 um, and all its level-4 drivers lie at x = 134 um or east.
Its latest register, ``u_config_decoder.commit_link[0]`` at x = 30 um,
hangs on a leaf 104 um from its level-4 driver, behind a repeater. No
other driver at the same depth lies within 80 um of such leaves, so moving
them to one (tried and dropped) changed nothing. Trimming can only lower
that branch as a whole, and its earliest sink stops it at the floor. Where
the floor lies then decides which pairs fail. It is lower in c, where core
registers behind data-path gates come too early for the latest clk_half
registers, and higher in d, where the late ungated registers come too late
for the clk_half and clk_quarter registers they feed.

With the ``half_link`` gate one buffer below the multiplexer, its
registers still arrive at 390 to 458 ps at SS, because of the six levels
below the gate, so clk_half misses 420 ps by 37.6 ps. The core registers
that exchange data with the latest of them must then sit at 378 ps or
later, above the 350 ps target. The next change belongs in the ungated
register tree, for example building it in two halves west and east of the
wall, and in a shallower ``half_link`` subtree.

The script times the steps after the builder on the builder's M5 wire
(19.3 ohm and 0.172 fF per um). The clock report and the later stages use
the platform's clock wire (51.4 ohm and 0.145 fF per um). Version d used the
platform's wire, and its floor landed 50 ps higher.

Table clock pins
----------------

Version c drives the run to each table from a buffer beside the feed
driver, and 17 table clock pins are then over 60 ps at TT on placement
parasitics, up to 202.9 ps (``u_rank_lookup.u_isolated_table``). Beside
the table (version b) they are at about 20 ps. No register clock pin is
over 60 ps in b or c. A second buffer beside each table, with the feed
level chosen for the longer stage, would keep both gains. It was not
tried.

Repair after the tree
---------------------

The flow's own tree, restitch and repair stages later ran this script at
8 threads on the same placement, started by a ``make`` target of the
sign-off steps after the script was committed, and were stopped in global
routing. The tree stage's log gave the same figures as above. The repair
after the tree read:

.. list-table::
   :header-rows: 1

   * - Repair after the tree
     - route_7 (reference tree)
     - cts_3
   * - SS setup before and after repair
     - -50.3, +1.6 ps
     - -91.4, +45.2 ps
   * - SS hold after repair
     - -3.9 ps
     - +8.1 ps
   * - FF hold before repair
     - -31.6 ps
     - -45.4 ps
   * - hold cells (SS, FF)
     - 1,654 and 1,483
     - 560 and 2,263

That database was not read further.

Not checked
-----------

Clock-pin slew was read only on placement parasitics at TT, not after
routing. Hold repair, scan restitching, global and detailed routing and
sign-off were not run on this tree, so the slew misses of ``route_6``'s
global routes are not rechecked. The trial adds 356 clock buffers net (400
more leaf buffers from the clusters and 7 on the divided-clock branch, less
49 delay buffers and 2 repeaters), and their effect on hold cells, power and
routing is not known.
