Run cts_4: copies of the frame feed buffers and a second buffer at each table
============================================================================

This trial stopped at the clock tree stage, on the placed database of run
``route_7``, like ``cts_3``. The tree of each version was then routed by
the global router with the options of the global routing stage but no
repair, in one session at one thread, and read with global-route
parasitics at SS and TT. The clock report was run on placement
parasitics (``--estimate``). The reference is the tree of ``cts_3``, which
reproduced that run's clock report exactly.

Cause
-----

On the global routes of ``cts_3``'s tree, 77 clock buffer inputs are over
the 320 ps slew limit at SS, every one of them a cluster buffer behind a
frame gate, up to 719.5 ps. The split leaves of each frame hang on the one
``BUFx12f`` that the builder placed beside the frame gate, which then
drives five to nine clusters over up to 150 um (width plus height). One
such net, from the global routes of the flow's own run::

   clknet_0_u_tower_staging.gen_link[1].gen_frame[6].frame_clock, driver at (72.4, 63.9)
    Wire capacitance: 71.137
   clkbuf_cluster_92 at 111.0,62.0 slew 465.4
   clkbuf_cluster_89 at 74.7,108.9 slew 690.8
   clkbuf_cluster_87 at 48.5,75.5 slew 720.3

The worst load lies 35 um from the driver. A Steiner tree of least length
over loads on every side of its driver reaches some loads only by way of
the others, so each load sees the resistance of most of the tree's
wire, about 400 um. The driver's own edge is 23.5 ps.

The table clock pins are driven over the whole run from a buffer beside
the driver of their feed net, and 15 of the 22 are over 60 ps at TT on the
global routes, up to 171.5 ps (``u_lut_bank.gen_table[0]``).

The builder is given M5's wire (19.3 ohm and 0.172 fF per um). The
global-route parasitics take each routed layer's own figures from the
platform (M4 to M7 at 11.9 to 20.3 ohm per um, plus the vias), so for a
well-shaped clock net they agree with the builder. The platform's clock
wire of 51.4 ohm per um applies only to placement parasitics, as in the
clock report. The misses above come from the shape of the nets, so the
builder's wire was left as it is.

Changes
-------

#. After the wide leaves are split, a feed buffer that received clusters,
   whose loads then span more than 60 um and that is the only load of its
   net, is replaced by copies in its place. Each copy drives a group of at
   most 4 of the loads within 60 um, found by the same nearest-pair merge
   as the clusters. Every register keeps its number of stages, and each
   run carries only its own group. This applies to the 80 frame feeds,
   the first buffer under the quarter gate (three copies) and one table
   decode clock. Eight feeds on branch nets of the bank clocks and the
   register tree are left as they are, since copies there would load the
   other branches of those nets.
#. The 80 frame gates are resized to ``ICGx4``, which has the clock pin
   of ``ICGx1`` and drives the two to four copies within a few ps of what
   ``ICGx1`` took for the one buffer.
#. Each table clock pin gets a second ``BUFx16f`` beside the table, at the
   end of the run from the buffer at its feed driver. The feed level is
   still chosen for an 80 ps stage.

Versions:

* a: copies at the centres of their groups (within 80 um), fed from an
  ``ICGx3`` frame gate that drives the runs
* b: copies beside the frame gate, groups within 80 um, ``ICGx1`` gates
* c: as b, with groups within 60 um and ``ICGx4`` gates (the script of
  this record)

The stage log of c::

   divided branch: half_link at 396.1 ps, half_north half_south quarter at 320.6 ps behind one stage, 4 more
   4 clock repeaters
   181 wide leaves split into 581 clusters
   315 feed buffers
   delay buffers: 50 of 95 removed, latest fixed arrival 443.1 ps, floor 373.1 ps

Figures
-------

Slew on the global routes of each tree (ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_3
     - a
     - b
     - c
   * - SS clock buffer inputs over 320 ps
     - 77 (719.5)
     - not routed
     - 1 (353.4)
     - 0 (128.9)
   * - SS register clock pins over 320 ps
     - 0 (77.9)
     - not routed
     - 0 (77.8)
     - 0 (79.1)
   * - SS table clock pins, worst
     - 175.9
     - not routed
     - 25.8
     - 25.9
   * - SS clock gate clock pins, worst
     - 96.8
     - not routed
     - 113.7
     - 108.8
   * - TT register clock pins over 60 ps
     - 1 (69.4)
     - not routed
     - 1 (70.5)
     - 1 (71.6)
   * - TT table clock pins over 60 ps
     - 15 (171.5)
     - not routed
     - 0 (20.1)
     - 0 (20.2)
   * - latest fixed arrival in the trimming
     - 444.5
     - 496.8
     - 467.1
     - 443.1
   * - delay buffers removed
     - 50 of 100
     - 32 of 98
     - 41 of 100
     - 50 of 95
   * - clock buffers, delay buffers included
     - 2,282
     - not counted
     - 2,484
     - 2,531
   * - global route wire (um), overflow
     - 927,995, 0
     - not routed
     - 935,999, 0
     - 925,494, 0

In a the gate's delay with the runs on its output put the latest fixed
arrival, a ``half_link`` register, 52 ps later than in ``cts_3``, and the
trimming floor with it, so a was not routed. In b the one miss is ``clkbuf_cluster_345``, on a copy
whose three clusters lie along 64 um, 31 um from the gate, with 44.1 fF of
wire on the routes. The tighter groups of c remove it. The gates of b are
``ICGx1``, which take about 20 ps longer with three copies than with one
buffer, and this raised the trimming floor by 23 ps. ``ICGx4`` in c brings
it back to that of ``cts_3``.

Clock report at the tree stage, SS unless FF (ps):

.. list-table::
   :header-rows: 1

   * - Figure (target)
     - cts_3
     - c
   * - clk_core latest / mean (350)
     - 505.6 / 408.9
     - 505.6 / 409.3
   * - skew clk_core (80)
     - 140.6
     - 140.4
   * - skew inside clk_core at exchanging pairs (80)
     - 111.6
     - 111.4
   * - clk_half latest / mean (420)
     - 457.6 / 409.7
     - 453.2 / 402.7
   * - skew clk_half (80)
     - 67.7
     - 75.4
   * - clk_quarter latest / mean (420)
     - 399.3 / 390.8
     - 374.5 / 368.0
   * - clk_core / clk_half at exchanging pairs (80)
     - 84.2
     - 67.3
   * - clk_core / clk_quarter at exchanging pairs (80)
     - 57.6
     - 80.3
   * - FF clk_core latest / mean (350)
     - 332.9 / 258.2
     - 329.1 / 258.4
   * - FF skew clk_core (80)
     - 110.8
     - 107.0
   * - FF skew inside clk_core at exchanging pairs (80)
     - 99.2
     - 85.3
   * - figures failed
     - 7
     - 7

The clk_core / clk_half pair now passes and the clk_core / clk_quarter
pair fails by 0.3 ps (``u_result_output.queue[43]`` to
``port_data[43]``). The quarter registers came 23 ps earlier, most of it
because the divided-clock chain got four stages instead of five. With the
``ICGx4`` frame gates the builder's tree changed a little, and the gap of
75.5 ps gave 4.49 delay steps, where b, on the builder's tree of
``cts_3``, had 75.9 ps and 4.52. That rounding is the same step of the
script as before and was not changed.

Not checked
-----------

One register clock pin stays over 60 ps at TT on the global routes in
both trees, ``u_lut_bank.gen_table[2].address_q[2]`` at 71.6 ps, which the
builder hung directly on a branch net and the 80 um rule then put behind
``clkbuf_repeater_3``, 48 um from it. The 80 ps stage of the table buffers
was not measured again with the second buffer. Hold repair, scan
restitching, the repair on the global routes, detailed routing and
sign-off were not run on this tree, and the slew of data pins (828 over
320 ps at SS before any repair, against 916 for ``cts_3``'s tree) was not
looked at. The builder's wire was not set to the platform's clock wire.
