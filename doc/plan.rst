Specification of rct_slice
==========================

``rct_slice`` is one slice of the regional calorimeter trigger in ASAP7, a
flat block with 22 ``fakeram7_256x32`` macros, timed at 1.0625 GHz at the
SS corner (0.63 V, 100 C). Four slices sit on each trigger ASIC, stacked
north to south, and exchange their border rows. What is seen at the ports
is specified in the Interface of rct_slice. This document gives the internal
organization, the crossing schedule, the floorplan, the power grid, the scan chains and the clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - link receiver (x10)
     - ``link_receiver``
     - half
     - marker search, deskew, frame decode, Hamming check, packet decoder
   * - configuration decoder
     - ``config_decoder``
     - half, core
     - record bank, commit of writes to tables, map and registers
   * - tower staging
     - ``tower_staging``
     - half
     - 160 towers of 9 bits
   * - core bank and crossbar
     - ``ring_crossbar``
     - core
     - copy of the staging, two-stage 160-to-1 select per table
   * - linearization
     - ``lut_bank``
     - core
     - 20 tables, read and write slots, capture, hadronic veto
   * - border exchange
     - ``border_exchange``
     - core, half
     - border row ports
   * - tower grid
     - ``tower_grid``
     - core
     - 10 x 10 ``{em, hv}`` with halo, single buffer
   * - isolation evaluator (x N)
     - ``isolation_cell``
     - core
     - local maximum, pair sum, vetoes, quiet corners
   * - region sums
     - ``region_sum``
     - core
     - four sums with tower and arithmetic overflow
   * - candidate selection
     - ``candidate_select``
     - core
     - best two per region and class
   * - rank tables
     - ``rank_lookup``
     - core
     - two rank tables, eight reads each
   * - sort
     - ``candidate_sort``
     - core
     - eight to four per class
   * - result output
     - ``result_output``
     - core, quarter
     - three words per crossing
   * - clocks, resets, status
     - ``clock_control``, ``reset_sync``, ``status_block``
     - all
     - phase counter, divided-clock gates, realignment, counters

Wrappers: ``sram_256x32`` (the macro), ``clock_gate`` (kit ICG),
``clock_mux`` (root test multiplexer), ``reset_sync``.

Crossing schedule
-----------------

Times are core cycles after the boundary ``B(n)``, at N = 8. An entry at
``t`` is a register loaded at edge ``t``.

.. list-table::
   :header-rows: 1

   * - t
     - Step
   * - 0 to 8
     - markers sampled (skew 0 to 4)
   * - ``2(w + 4)``
     - word ``w`` released from every deskew buffer
   * - 14, 16, 20, 22, 26, 28, 32, 34
     - frames 0 to 7 decoded and written to the staging
   * - 34 + k
     - crossbar map row, read slot ``k`` (0 to 7)
   * - 35
     - core bank loaded from the staging
   * - 35 + k
     - crossbar one-hot select of each table (link and tower, decoded from
       its map entry), slot ``k``
   * - 36 + k
     - crossbar selected word of each table, slot ``k``
   * - 37 + k
     - table address registers, slot ``k``
   * - 38 + k
     - table read (macro clock edge)
   * - 39 + k
     - read capture with hadronic veto and overflow
   * - 40 + k
     - grid row written (rows 0, 7, 1 to 6)
   * - 40
     - ``south_out`` launched from the row 0 capture
   * - 42
     - ``north_out`` launched from grid row 8; ``north_in`` sampled
   * - 43
     - grid row 9 loaded from ``north_in``
   * - 44
     - ``south_in`` sampled
   * - 45
     - grid row 0 loaded from ``south_in``
   * - 44
     - keepers cleared
   * - 44 to 51
     - sweep first stage, rows 1, 2, 3, 0, 4, 5, 6, 7
   * - 24, 28, 30, 34, 36
     - link records change (packets ending in frames 3 to 7); those of
       crossing ``n + 1`` first change at 52
   * - 48
     - record bank loaded from the link records
   * - 49
     - southern keepers final
   * - 49 to 58
     - link ``l``'s record registered at ``49 + l`` for its table commit
   * - 50 to 53
     - southern rank reads (address registers)
   * - 50 to 59
     - link ``l`` loads the table address and data registers for its record
       at ``50 + l`` (tables 0 to 19, written at ``51 + l``); threshold
       and status shadows are written at ``50 + l`` and the map at
       ``51 + l``
   * - 53
     - northern keepers final
   * - 54 to 57
     - northern rank reads
   * - 59
     - last rank capture
   * - 60
     - read-back address register
   * - 60 to 62
     - sort
   * - 62
     - thresholds copied from their shadow
   * - 63
     - word 0 staged
   * - 64, 68, 72
     - words 0, 1, 2 launched on ``clk_quarter``
   * - 64
     - status registers copied from their shadow
   * - 63 to 72
     - link ``l``'s record registered at ``63 + l`` for its rank commit
   * - 64 to 73
     - rank table writes, link ``l`` at ``64 + l``
   * - 29
     - phase error counter sampled for crossing ``n`` (strobes up to
       ``t = 27``)
   * - 41
     - link error counters sampled for crossing ``n`` (each event reaches
       its counter two half cycles after its frame)

At N = 4 the sweep takes 16 cycles (44 to 59) and everything from the
southern keepers on moves by 4 cycles (southern) and 8 cycles (northern),
so the words leave at 72, 76 and 80. The rank table writes then move to
``66 + l`` (records registered at ``65 + l``), after the northern rank
reads, and the status and region
fields are held from 63. At N = 16 the sweep takes 4 cycles
from 46 and the words leave as at N = 8. Each sweep group is evaluated
only once the three rows it reads are in the grid.

Every unit finishes a crossing within 28 cycles of starting it, so a
crossing is accepted every 28 core cycles. The tables of crossing
``n + 1`` are read at 66 to 73, after crossing ``n``'s writes (51 to 60),
its map at 63 to 70, after crossing ``n``'s map writes (51 to 60),
and crossing ``n + 1`` writes the grid from 68, after crossing ``n``'s
last grid read (51 at N = 8, 59 at N = 4).

The crossbar's one-hot select registers of a table load at ``35 + k``
only, and its selected-word registers at ``36 + k`` read them in the
next cycle, each through a clock gate of its own (``decode_load`` and
``select_load``). ``tests/decode_window/run.sh`` proves with Yosys, by
induction on ``clock_control`` as written, that ``select_load`` is high
only in a cycle after ``decode_load`` was high, and that the one-hot
select registers reach nothing but the selected-word registers. A
``decode_load`` that is high in more cycles than the read window, as in
the mutant that sticks its valid term at 1, therefore changes no output.

Paths between clocks
--------------------

Half-to-core paths (staging to core bank, link records to the record bank,
border inputs to the grid, counters to the status sample) carry at most a
2:1 select. Core-to-half and core-to-quarter paths (border outputs, result
words) are register to register, with only the zeroing gate of the port.
All of them are timed as synchronous paths; none is cut or relaxed.

Clocking
--------

``clk_core`` enters at the south edge, 100 um from the west corner, and
passes the root multiplexer ``u_root_mux`` (``AO22x2``, LVT), which
selects ``clk_scan`` when ``test_mode`` is high. Its output ``clk_root``
feeds three trees: the trunk of the ungated core registers, the gate tree
that reaches every clock gate, and the 22 table clock pins. The four
divided-clock gates (``ICGx4``, LVT) and the 227 data-path gates
(``ICGx1``, LVT) are sinks of the gate tree, and the 80 frame gates
(``ICGx4``, LVT) hang behind ``u_half_link_gate``. Every clock gate is
resized to these cells before the tree is built.

.. list-table::
   :header-rows: 1

   * - Clock net
     - Gate
     - Sinks
   * - ``clk_root`` (ungated)
     - none
     - 1,452 flops
   * - ``clk_root`` (gates)
     - none
     - 4 divided-clock and 227 data-path gates
   * - ``clk_half_link``
     - ``u_half_link_gate``
     - 2,155 flops and 80 frame gates
   * - ``clk_half_north``, ``clk_half_south``
     - ``u_half_north_gate``, ``u_half_south_gate``
     - 160 flops each
   * - ``clk_quarter``
     - ``u_quarter_gate``
     - 68 flops
   * - data-path gates of the core
     - bank, capture, configuration bank, crossbar select and map, grid
       rows, regions, status sample
     - 8 to 320 flops each
   * - frame gates of the tower staging
     - 80 gates behind ``clk_half_link``
     - 18 flops each

The sink counts are those of the tree stage of run ``route_5``.

The tree is built by ``clock_tree_synthesis`` on ``clk_core`` alone, so
that the timer carries one clock through every gate. The leaf clusters
hold at most 10 flops within 20 um, for the 60 ps clock-pin slew at TT.
The tree builder does not cluster the 18 flops behind each frame gate,
and those leaves, up to 146 um wide, carry most of the remaining slew
misses. The trunk and the branches use M4 to M7 and are estimated on
M5. Each table clock pin is driven by a ``BUFx16f`` beside the table,
behind a second ``BUFx16f`` on the net above its nearest leaf whose
arrival plus 80 ps (both buffers with the run between them) comes closest
to that leaf's arrival. The tree builder pads the ungated register branch
and the gate tree with chains of delay buffers to meet the gated
branches.

After the builder's tree, the tree stage makes the following changes,
each found by query:

* The four divided-clock gates are moved onto a ``BUFx16f`` beside the
  root multiplexer. Those of the shallow domains (``half_north``,
  ``half_south`` and ``quarter``) are fed through a short ``BUFx12f``
  chain that brings their mean latency to that of ``half_link``.
* The 80 um repeater rule runs next: a branch net whose farthest load
  lies more than 80 um from its driver gets a repeater of the driver's
  size halfway to the loads beyond half that distance, one repeater for
  each side of the driver (east, west, north or south by the larger
  offset) on which such loads lie. With one repeater for all sides, in
  run ``route_11``, ``clkbuf_repeater_3`` drove a register 45 um north
  and two leaves 63 um west of it, whose registers came out the latest
  of ``clk_core``. Then every leaf whose registers span
  more than 40 um (width plus height) is split into clusters of at most
  10 registers within 40 um, each on its own ``BUFx8`` fed from the old
  leaf's input, so that its registers keep their number of stages.
* Behind each frame gate, the clusters of the split leaves hang on the one
  ``BUFx12f`` that the builder placed beside the gate, up to nine of them
  over 150 um. That buffer is replaced by copies in its place, one for
  each group of at most 4 clusters within 60 um, so that every run carries
  only its own group and the frame's registers keep their number of
  stages. Any other such buffer that is the only load of its net is
  treated the same way.
* Each table clock pin gets a buffer beside the driver of its feed net,
  which drives the run to a second buffer beside the table.
* The builder's delay buffers are taken out from the root down while the
  earliest sink below each stays within 70 ps of the latest arrival that
  no trimming can lower.
* A leaf whose registers arrive 60 ps or more after their domain's mean
  and whose feed driver lies more than 50 um from it is fed instead from
  a clock net under the same gate whose driver lies within 50 um of it,
  which carries no clock sink and arrives earlier than its old feed: the
  latest such net that arrives by the time wanted at the leaf buffer's
  input (its old arrival less the registers' lateness), or else the
  earliest. ``BUFx12f`` delay buffers, placed along the way, start at one
  delay step (16.8 ps) each; the stage then times the registers again and
  rebuilds the chain with its count corrected by the error, up to three
  times. In run ``route_12`` two leaves of ungated ``clk_core``
  registers at x = 29 um (eleven rank write registers, two table write
  index registers and four commit registers) hung on a branch buffer at
  x = 134 um and arrived at 545 ps at SS against a mean of 413 ps; they
  carried every FF hold miss of the block. In run ``route_13`` the step,
  then without the timed correction, fed both from
  ``delaynet_38_clk_core`` behind two delay buffers each.
* A register that the repeater rule left on a repeater's net moves onto
  the nearest leaf net of its gate and domain (a net of clock sinks only,
  not driven by a repeater) whose driver lies within the cluster diameter
  (20 um). In runs ``route_12`` and ``route_13`` table 2's address register
  ``address_q[2]`` sat alone behind ``clkbuf_repeater_3``, 45 um from it,
  while its siblings' leaf buffer stood 1.5 um away; in ``route_12`` its
  clock pin was the one over the 60 ps slew limit at TT (74.7 ps).
* A repeater whose registers arrive 30 ps or more after their domain's
  mean is then fed the same way as a far leaf, at any distance, since its
  loads lie beyond half the repeater rule's distance from its feed by
  construction. The limit lies under the narrowest window that the
  sign-off gives port registers about their mean (5% of the core period,
  47 ps). In runs ``route_12`` and ``route_13`` the status block's
  registers and the half reset synchronizer (x = 145 to 180 um) hung
  behind ``clkbuf_repeater_0`` and ``clkbuf_repeater_1`` on level-4
  buffers of the ``half_link`` tree at x = 51 and 70 um, fed in turn from
  x = 40 um, while the ``half_link`` gate sits at x = 93 um; in
  ``route_12`` the synchronizer arrived 125.7 ps after the mean of the
  ``clk_half`` port registers at sign-off (limit 94.1 ps). Table 2's
  address registers hung behind ``clkbuf_repeater_2``, 66 ps after the
  ``clk_core`` mean in ``route_13``'s tree.

The stage reads the whole SDC once the builder has finished, so that
arrivals are clocked ones and not those of ``test_mode`` through the
multiplexer's select. Run ``cts_3`` gives the figures of these changes at
the tree stage.

Insertion budget
~~~~~~~~~~~~~~~~

Stage delays are those of the SS Liberty at the loads of the built tree,
read from the timer with placement parasitics and the SDC's 5% late
derate. The wire model is the kit's M5 figure, 19.3 ohm and 0.172 fF per
um, so a 100 um branch adds 1.9 kOhm and 17 fF, about 17 ps of wire delay
at its far end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load
     - Delay at SS (ps)
   * - ``clk_core`` input
     - SDC driving cell ``BUFx4``
     - 19.9 fF
     - 53
   * - root multiplexer
     - ``AO22x2`` LVT
     - 8.8 fF
     - 58
   * - trunk or branch level
     - ``BUFx12f`` LVT
     - 7 to 17 fF
     - 17 to 34, 27 typical
   * - leaf
     - ``BUFx8`` LVT
     - 6 to 12 fF, 10 flops
     - 25 to 35
   * - divided-clock gate
     - ``ICGx4`` LVT
     - 11 fF
     - 37
   * - data-path gate
     - ``ICGx1`` LVT
     - 2 to 3 fF
     - 27 to 33
   * - frame gate
     - ``ICGx4`` LVT
     - 5 to 10 fF, two to four ``BUFx12f``
     - 32 to 37
   * - table clock pin
     - two ``BUFx16f`` LVT
     - 25 fF pin
     - 80 with the run between them
   * - delay buffer of the tree builder
     - ``BUFx12f`` LVT
     - 2.4 fF
     - 16.8

Built from these stages without padding, the four kinds of register sit
at the following latencies.

.. list-table::
   :header-rows: 1

   * - Register
     - Stages after the multiplexer
     - Latency at SS (ps)
   * - ungated core
     - root and four levels, leaf
     - 53 + 58 + 135 + 30 = 276
   * - core behind a data-path gate
     - four gate-tree levels, ``ICGx1``, two or three levels
     - 53 + 58 + 122 + 30 + 75 = 338
   * - half behind ``u_half_link_gate``
     - four gate-tree levels, ``ICGx4``, six levels
     - 53 + 58 + 122 + 37 + 160 = 430
   * - half behind a frame gate
     - four gate-tree levels, ``ICGx4``, three levels, ``ICGx4``, two
       levels
     - 53 + 58 + 122 + 37 + 80 + 35 + 55 = 440

The 420 ps of the divided clocks is therefore missed before any
balancing, by the four gate-tree levels (122 ps) that the divided-clock
gates sit below. The half-domain flops exchange data with core flops
(staging to the core bank, link records to the record bank), which must
then sit within 80 ps of them, at 360 ps or later, so the 350 ps of
``clk_core`` cannot be met at those pairs either. Both targets need the
divided-clock gates on a branch of their own from the multiplexer, one
``BUFx16f`` (about 40 ps with 130 um of wire) in place of the four levels.
That gives about 360 ps for the half domain, and the ungated core trunk is
then padded from 276 ps to within 80 ps of it rather than to the latest
gated branch.

The tree builder does not reach this. Its latency balancing pads every
branch to the latest one, so the ungated core branch takes 9 to 15 delay
buffers (150 to 250 ps) and every register lands near the double-gated
half flops. On the placed block of run ``route_3`` the clock report with
placement parasitics measured the following at SS with this section's
settings.

.. list-table::
   :header-rows: 1

   * - Clock
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``clk_core``
     - 417.5
     - 478.8
     - 529.9
     - 112.4
   * - ``clk_half``
     - 437.9
     - 457.1
     - 499.1
     - 61.2
   * - ``clk_quarter``
     - 453.8
     - 456.5
     - 464.4
     - 10.6

The ``clk_core`` skew is set by the tables, which still arrive up to
102 ps after their address registers although the feed was chosen within
14 ps of the leaf, so the 80 ps table stage does not hold for every
table. The skew between ``clk_core`` and ``clk_half`` at exchanging pairs
was 63.6 ps. Moving the divided-clock gates onto a buffer of their own
before the tree made the builder insert 214 delay buffers (834 ps mean
latency in its own timing), so that branch must be made after the tree.

Floorplan
---------

The block is one rectangle of 269.514 x 132.840 um with a core of
260.874 x 124.200 um, 4.32 um inside the die on every side. Data flows
from west to east. The link receivers, staging, core bank, crossbar and
configuration decoder lie west of a wall of the twenty linearization
tables. The tower grid, isolation, region sums, selection, sort and
result output lie east of it, beside the two rank tables in the east
corners. The sizes and places below are those of run ``route_3``.

.. list-table::
   :header-rows: 1

   * - Item
     - Size or place (um)
     - Rule
   * - die
     - 269.514 x 132.840 (35,802.2 um2, aspect 2.029)
     - held in the flow settings, derived below
   * - core
     - 260.874 x 124.200, from (4.32, 4.32)
     - die less the 4.32 um margin
   * - rows
     - 460 rows of 0.27, 4,831 sites of 0.054 across
     - kit site ``asap7sc7p5t``
   * - table macro
     - 8.36 x 42.0 (351.12 um2), pins on M4 along one long edge
     - kit LEF of ``fakeram7_256x32``
   * - wall
     - x 99.954 to 226.844, full core height
     - five column pairs, west edge from the east region's area
   * - pair
     - 25.370 wide at a pitch of 25.380
     - two tables and the pair channel
   * - pair channel
     - 8.650
     - setting 8.64, east table snapped up to a site
   * - middle channel
     - 40.080 (y 46.320 to 86.400)
     - core height less two tables and 0.12
   * - row halo
     - 2.0 around every macro
     - the kit's macro grid halo
   * - rows in a pair channel
     - 4.59 (85 sites)
     - channel less two halos, whole sites
   * - rank tables
     - x 256.824 to 265.184, y 4.320 (south) and 86.400 (north)
     - east corners, level with the wall
   * - east region
     - 226.844 to 265.194, 29.980 between wall and rank tables
     - cells after the tables at the placement density

Outline
~~~~~~~

The outline was derived from the frozen netlist at the specification's
starting utilization of 54%. The flow settings now hold the die at that
size whatever the netlist becomes, and the floorplan stage still prints
the derivation beside it. Areas are LEF areas of the synthesized netlist
with its tie cells split, as the floorplan stage gives them for the
netlist of run ``route_3``.

.. list-table::
   :header-rows: 1

   * - Term
     - Rule
     - Area (um2)
   * - standard cells
     - synthesized netlist (65,114 instances with the macros), tie cells
       split
     - 8,846.8
   * - scan growth
     - SDFH twin less the DFFHQN flop, 0.27 x 0.27 um for each of 10,229
       flops (the reset synchronizers keep their flops)
     - 745.7
   * - taps
     - 6,145 estimated, 0.108 x 0.27 um each
     - 179.2
   * - macros
     - 22 x 351.12
     - 7,724.6
   * - sum
     -
     - 17,496.3
   * - core target
     - sum / 0.54
     - 32,400.5

The die is twice as wide as it is high (aspect ``a`` = 2) with a margin
``m`` = 4.32 um, so the core height ``H`` solves
``a H^2 + 2 m (a - 1) H = A`` for the core target ``A``. That gives
``H`` = 125.139 um. The tables must sit on rows (0.27 um) and on M4
tracks (0.048 um), whose common grid is 2.16 um. A table is
19 x 2.16 + 0.96 um high, so the core height is rounded to 1.08 um
(the four rows that cover the 0.96 um) plus a whole number of 2.16 um
steps, here 1.08 + 57 x 2.16 = 124.200 um. The north tables then end
0.12 um below the core edge, less than a row. The width keeps the area,
32,400.5 / 124.2 = 260.874 um (4,831 sites). The margin of 4.32 um is
two grid steps, so the core origin and the south tables are on the grid
too. The die is 269.514 x 132.840 um.

The tap estimate enters the core target, so the derivation runs twice,
first without taps. Of the 460 rows, 325 pass beside the tables
(2 x (42.0 + 2.0) / 0.27, rounded down) and 135 are open. Every row segment has an end
cap at each end, with one segment in an open row and seven in a wall row
(west of the wall, five pair channels, east of the wall). A tap goes every
25 um, staggered row by row, so one comes every 50 um along a segment.
That gives 4,820 end caps and 1,325 taps, 6,145 in all. The tap stage
places 4,844 end caps and 1,169 taps on this outline, the 6,013 taps
(175.3 um2) of run ``route_3``. Cells, taps and macros then fill 17,492
um2 of the core after scan replacement, 53.99%, within the floorplan
check's half point of 54%. In run ``route_3`` the core was 53.5% full
after placement and repair and 56.9% after routing.

Table wall
~~~~~~~~~~

Table ``j = 2e + c`` holds eta ring ``e`` and calorimeter ``c`` (0 EM,
1 hadronic). Each of the five column pairs holds two rings, ring ``2p``
in the south row and ring ``2p + 1`` in the north row of pair ``p``, so
the rings run in eta order from west to east. In each ring the EM table is the west macro,
mirrored (MY) so that its pins face east, and the hadronic table is the
east macro in R0 with its pins facing west. Both tables of a ring thus
face the pair channel between them, which is kept for the table address
and read capture registers.

The west edge of the wall follows from the east region. The floorplan
stage traces the data cones of the tables. On the frozen netlist it finds
6,249 um2 of cells ahead of the tables, 1,920 um2 after them and 678 um2
in neither, and gives the east side the cells after the tables and half
of the rest, a share of 0.255. The east region is as wide as that share
of the cells and their scan growth at the placement density of 0.60,
plus the two rank tables, over the core height::

   (0.255 x (8,846.8 + 745.7) / 0.60 + 702.2) / 124.2 = 38.5 um

The wall is nominally 5 x (2 x 8.36 + 8.64) = 126.8 um wide, so it starts
at 265.194 - 38.5 - 126.8 = 99.916 um, snapped up to the next site at
99.954 um. The table width of 8.36 um is not a whole number of sites,
so each east table and each next pair is snapped up to a site. Every pair
channel is therefore 8.650 um, and the backs of neighboring pairs are
0.010 um apart, with no row between them. The wall ends at 226.844 um.

The pair channel setting of 8.64 um is 160 sites and 180 M5 tracks, at
least the 8 um that the floorplan check requires. After the two 2.0 um
halos its rows are 4.59 um wide. The middle channel between the south
and north table rows is 40.08 um high. The floorplan stage refuses a core
lower than two tables and 20 um, and the check requires the same 20 um.

Keep-outs and halos
~~~~~~~~~~~~~~~~~~~

No row is placed within 2.0 um of a macro, which is the halo of the
kit's own macro power grid, and the tap stage cuts the rows there. Each
pair channel carries a soft placement blockage beside each table row,
ten of 8.650 x 42.0 um in all. Global placement keeps out of them, while
legalization and repair may still use them. Without the blockages global
placement filled the channels with crossbar and staging flops and left
no room for the table address and capture registers and for the hold
buffers at the table inputs.

Global placement spreads the cells to a density of 0.60. At 0.65 the
busiest 10 um square held 2,278 signal pins after placement, and after
global routing a square of the crossbar's core bank, where the one-hot
select nets and their repair buffers meet the and-or of all twenty
tables, was 68% full. The detailed router did not converge there (run
``route_5``). At 0.60 the busiest square held 2,013 pins after
placement (run ``route_6``).

Rank tables
~~~~~~~~~~~

The isolated rank table is placed in the north-east corner and the
non-isolated one in the south-east corner, both in R0 with their pins
facing west toward the sort. Each is level with the wall's tables on
its side, and its x position is snapped down to a site, so the macro
ends 0.010 um inside the core's east edge. The result ports are on the
east edge between the two rank tables.

Pins
~~~~

Every signal port is a pin of one track width and 0.096 um depth at the
die edge, M4 on the west and east edges and M5 on the north and south
edges. Both layers have tracks at an offset of 0.012 um and a pitch of
0.048 um. The ports of a group are spread evenly over the group's span,
each at the middle of its slot and moved to the nearest track, so the
spacings below differ by one track. A group whose slot is under two
tracks (0.096 um) stops the floorplan stage. The figures are those of
run ``route_3``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
     - Span (um)
     - Spacing (um)
   * - west
     - ``crossing_strobe``, then links 0 to 9 from south to north, each
       link's 16 ``link_data`` bits beside its ``link_marker``
     - 171
     - M4
     - 5.320 to 127.520 (core edge inset by 1)
     - 0.672 and 0.720
   * - east
     - ``result_first``, ``result_valid``, ``result_data[63:0]``
     - 66
     - M4
     - 48.320 to 84.400 (between the rank tables' halos)
     - 0.528 and 0.576
   * - north
     - ``north_in`` and ``north_out``, by eta ring (8 in, then 8 out)
     - 160
     - M5
     - 216.643 to 254.824 (centre of the last pair channel to the rank
       table's halo)
     - 0.192 and 0.240
   * - south
     - ``south_in`` and ``south_out``, as on the north edge
     - 160
     - M5
     - as on the north edge
     - 0.192 and 0.240
   * - south
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs from chain 0, then
       ``scan_en``, ``test_mode``, ``clk_scan``, ``rst_n``, ``clk_core``
     - 37
     - M5
     - 5.320 to 101.402 (west of the wall)
     - 2.592 and 2.640

The supply pins are the M7 straps of the power grid, 24 for VDD and 24
for VSS, each 0.544 x 124.218 um.

Power grid
----------

The grid is the kit's standard cell grid with an M7 layer added, because
the specification puts the block's supply pins on M7, its top layer.
VDD and VSS straps run in pairs. The table gives the power grid
settings, with every pitch per net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Direction
     - Width (um)
     - Pitch (um)
     - Origin
   * - M1, M2
     - rails on the row edges, joined by V1 along their length
     - horizontal
     - 0.018
     - 0.54
     - kit grid
   * - M5
     - straps, 0.072 apart in a pair
     - vertical
     - 0.12
     - 5.4
     - kit grid
   * - M5
     - one pair on the centreline of each pair channel
     - vertical
     - 0.12
     - one per channel
     - block
   * - M5
     - straps over each table, to its M4 supply pins
     - vertical
     - 0.12
     - 2.7
     - block
   * - M6
     - straps, 0.096 apart in a pair
     - horizontal
     - 0.288
     - 5.4
     - kit grid
   * - M7
     - straps and supply pins, 0.096 apart in a pair
     - vertical
     - 0.544
     - 10.8
     - block

The rails reach M5 through a V2, V3 and V4 stack at every crossing. The
M6 to M7 vias use a cut pitch of 0.078 um, because the default V6
arrays of the grid generator break the via spacing rule. The rows of a
pair channel are 4.59 um wide, less than the 5.4 um strap pitch, so
without the channel pair some channels would have rails that meet no M5
strap of one net. The M7 width of 0.544 um is the widest entry of the
layer's width table in the kit's technology LEF, and its pitch of 10.8 um
is twice that of the M5 and M6 straps.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 3% on each supply net at 2 mW
for each table macro. The drop is judged at the typical corner, so the
budget is 21 mV on VDD and 21 mV on VSS at 0.7 V. The power of run
``route_3`` at sign-off is 124.5 mW, of which the 22 macros take 44 mW.
The remaining 80.5 mW (115.0 mA) is spread over the 21,945 um2 of rows,
or 5.24 uA/um2, and each macro draws 2.86 mA.

The kit's technology LEF gives no sheet resistance. The kit's layer RC
settings give each layer's resistance per micron at minimum width, which
the database keeps as resistance per square.

.. list-table::
   :header-rows: 1

   * - Layer or cut
     - Resistance
   * - M1
     - 1.268 ohm/sq
   * - M2
     - 0.832 ohm/sq
   * - M5
     - 0.463 ohm/sq
   * - M6
     - 0.380 ohm/sq
   * - M7
     - 0.401 ohm/sq
   * - V1, V2, V3
     - 17.2 ohm a cut
   * - V4, V5
     - 11.8 ohm a cut
   * - V6
     - 8.2 ohm a cut

The M7 straps are the block's pins, and the sign-off check feeds each
net over its pins, so the drop starts at the M7 to M6 vias. Each segment
below is fed from both ends and loaded evenly, so its largest drop is
``I R / 8`` at its middle, and a via takes the whole current of its
segment. The worst cell sits at the middle of all three segments.

.. list-table::
   :header-rows: 1

   * - Segment
     - Length (um)
     - Resistance (ohm)
     - Current (uA)
     - Drop (mV)
   * - M6 strap between M7 straps
     - 10.8
     - 14.2
     - 306 (10.8 x 5.4 um of rows)
     - 0.54
   * - V6, 28 cuts
     -
     - 0.29
     - 306
     - 0.09
   * - V5, 2 cuts
     -
     - 5.9
     - 153
     - 0.90
   * - M5 strap between M6 straps
     - 5.4
     - 20.8
     - 153 (5.4 x 5.4 um)
     - 0.40
   * - V2 to V4 stack (3, 2 and 2 cuts)
     -
     - 20.2
     - 15.3
     - 0.31
   * - M1 and M2 rail between M5 straps
     - 5.4
     - 150.7 (380 and 250 in parallel)
     - 15.3 (5.4 x 0.54 um)
     - 0.29
   * - total
     -
     -
     -
     - 2.53 (0.36%)

A table macro draws its 2.86 mA through three M5 straps of each net and
at least seven M6 straps, so about 136 uA for each M5 to M6 via and
408 uA for each M6 strap, taken near the middle of a 10.8 um M6 segment.
That gives about 2.7 mV up to the macro's M4 pins, whose own drop the
LEF abstract does not show.

The grid thus meets the budget by a factor of about eight, and the kit's
pitches and widths are kept. An M7 strap carries 7.4 mA on average
(178 mA over 24 straps), or 60 uA for each um of its length, and has
0.74 ohm/um. Fed at points ``s`` apart, it adds
``60 uA/um x 0.74 ohm/um x s^2 / 8`` at the middle between two of
them. The 18.5 mV left of the budget allows
``s`` up to 58 um, so the chip's grid must feed every M7 strap along its
length at least that often. A strap fed only at its two ends would add
85 mV (12%).

The whole sign-off run of ``route_3`` passes its IR check with a worst
static drop of 7.46 mV (1.07%), within the 21 mV budget. The estimate
above gives 2.7 mV, and the difference has not been traced.

Scan
----

Every flop except the six of the reset synchronizers is replaced after
the floorplan by its scan twin (``SDFH`` for ``DFFHQN``, ``SDFL`` for
``DFFLQN``) under the same name, with ``SE`` on ``scan_en``. The 10,229
scan flops form 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The
kit's scan flops have only a ``QN`` output, which drives the next
``SI``, so the shifted data is inverted at every stage.

Chains
~~~~~~

A chain stays within one clock domain, the domain being the first
divided-clock gate above a flop's clock pin (``core`` where there is
none). Each domain gets chains in proportion to its flops and at least
one. The shares are cut to whole chains. While the total is below 16, a
chain goes to the domain with the largest remainder, and while it is
above 16, one is taken from the domain with the most. The domain's flops,
sorted from west to east, are then cut into that many stripes of equal
count. The lengths are those of the stitch record of run ``route_3``.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Exact share
     - Chains
     - Chain numbers
     - Flops per chain
   * - ``core``
     - 6,250
     - 9.78
     - 8
     - 3, 5, 7, 8, 9, 10, 11, 14
     - 781 (782 in 8 and 14)
   * - ``half_link``
     - 3,593
     - 5.62
     - 5
     - 0, 1, 2, 4, 6
     - 718 in 0 and 2, 719 in 1, 4 and 6
   * - ``half_north``
     - 160
     - 0.25
     - 1
     - 12
     - 160
   * - ``half_south``
     - 160
     - 0.25
     - 1
     - 13
     - 160
   * - ``quarter``
     - 66
     - 0.10
     - 1
     - 15
     - 66

Cut to whole chains with at least one each, the shares come to
5 + 9 + 1 + 1 + 1 = 17 chains, so ``core`` gives up one. A full load
takes 782 shift clocks, 7.82 us at the shift period.

Order
~~~~~

Chains are ordered by placement. Stitching runs after global placement,
on the flops' positions there, and before detailed placement. In each
stripe the west half of the flops, by x, is ordered up from the south in
bands of 10 um, and the east half back down. Within a band the order
runs west to east in even bands and east to west in odd ones, so every
chain starts and ends near the south edge. Chains are then numbered from
west to east by the x of their first flop, to match the scan ports,
which run from west to east along the south edge.

The chains are stitched again after the clock tree is built, because
that order ignores the tree and neighbors then often hang on different
clock leaves, which costs a hold delay cell on the scan input. The
restitch stage keeps each chain's ports and domain, pools each domain's
flops and orders them leaf by leaf. The leaves are taken in bands of
10 um of alternating direction by the mean position of their flops, and
within a leaf each next flop is the nearest one left. The ordered flops
are then cut into the domain's chains in chain number order, near equal
counts. Each chain's first and last flops are port registers, which the
sign-off holds to within 5% of the period of their clock's mean arrival,
so each cut moves by up to a twentieth of a chain's length to the place
where the two flops on either side of it have clock pins closest to the
mean late arrival of their clock at SS on placement parasitics, and the
domain's first and last flops are chosen alike by reversing the head or
the tail of the order up to them. In run ``route_11``, with equal
counts, the first flop of chain 11 (``rank_write_data[14]``) sat 123.3 ps
after the ``clk_core`` mean at SS against 47.1 ps. On the tree of run
``route_12``, a trial of the stage put every chain end within 16.6 ps of
its clock's mean, with chains of 690 to 831 flops. The stage writes its
own chain record, which the scan shift simulation reads. In run ``route_5`` the links between neighbors on
different leaves fell from 8,324 to 1,283 of 10,415.

Shift mode
~~~~~~~~~~

In shift mode ``test_mode`` is high, which selects ``clk_scan`` at the
root multiplexer, opens the divided-clock gates and holds the reset
synchronizers inactive. ``scan_en`` is high, which makes every scan flop
take ``SI`` and opens the data-path clock gates through their test
enable. All 16 chains thus shift on ``clk_scan`` through the whole tree.
The shift constraints give ``clk_scan`` a period of 10 ns, with 30 ps of
setup and 8 ps of hold uncertainty. The tester drives and samples every
data port on ``clk_scan`` and takes 3 ns of the period on each side,
which leaves the block 4 ns on every path from or to a port, the scan
inputs and outputs among them. The scan shift simulation of the routed
netlist of run ``route_3`` shifts through all 16 chains.

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` enters on the south edge through its port buffer and reaches
the ``SE`` pins of the 10,229 scan flops and of the 287 data-path clock
gates. The four divided-clock gates take ``test_mode`` instead. The
net's loads are taken off it during global placement, because
timing-driven placement rebuilt its Steiner tree after every repair and
stalled for most of an hour. After global placement the loads
are put back and grouped by their position in 20 um bins. Each occupied
bin gets one ``BUFx12f_ASAP7_75t_L`` at the centre of its loads, driven
from the port buffer's net.

Run ``route_3`` has 67 such leaf buffers, which repair resized to 44
``BUFx12f``, 8 ``BUFx16f``, 13 ``BUFx24`` and 2 ``BUFx12``. Repair also
split the net above and below the leaves, so a load is 2 to 8 buffers
from the port, through 148 buffers in all. The flow's repair times
functional mode with ``test_mode`` and ``scan_en`` free, so it treats the
tree as a data net. The sign-off constraints hold ``scan_en`` by case
analysis in both modes, so its delay to the flops is not signed off.
