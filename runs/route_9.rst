Run route_9: the cts_4 tree from a clean checkout
==================================================

This run is ``make signoff`` at ``ef491d2`` (RTL ``635734c``, flow as of
``cb83d04``) on an empty build folder, at the default 8 threads and the
detailed router at 14. It was started at 01:22 and is the first run of
tree stage ``cts_4`` through routing and of the ECO's fallback. A 32 GB
swap file was added on the machine before it, since the router's session
had reached 46.3 GB of the 47 in ``route_8``; no stage used it up to the
point recorded here.

The run had not ended when this record was written: it was stopped in
the FF ECO stage near the session's end, so it has no sign-off verdict
(see the last section).

Stages up to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 241
   * - floorplan, scan replacement
     - 63, 6
   * - global placement, scan stitch, detailed placement, repair
     - 573, 3, 64, 149
   * - clock tree, restitch, repair after the tree
     - 370, 6, 322
   * - global routing (three sessions)
     - 1,958

The tree stage repeated trial ``cts_4`` (version c) line for line::

   divided branch: half_link at 396.1 ps, half_north half_south quarter at 320.6 ps behind one stage, 4 more
   4 clock repeaters
   181 wide leaves split into 581 clusters
   315 feed buffers
   delay buffers: 50 of 95 removed, latest fixed arrival 443.1 ps, floor 373.1 ps

Global routing cleared its overflow after 11 extra passes, with 933,300 um
of wire.

.. list-table::
   :header-rows: 1

   * - Session
     - At its start
     - After its repair
   * - SS: slew, capacitance, setup
     - setup -107.5 ps, hold at SS -10.2 ps
     - setup +2.5 ps, hold at SS -33.9 ps
   * - FF: hold with 20 ps margin
     - hold -71.9 ps on 5,657 endpoints
     - hold -1.6 ps, 5,307 delay cells
   * - SS again: slew, capacitance, setup, hold
     - setup -107.0 ps, hold at SS +29.1 ps
     - setup +13.1 ps, hold at SS +29.1 ps, no slew, capacitance or fanout violator

Unlike ``route_8`` (47 pins, up to 720.3 ps), no clock buffer input was
over the slew limit at any point of this stage. Setup at +13.1 ps and FF
hold at -1.6 ps missed the +30 ps and the met hold asked for before
detailed routing, and the run went on to detailed routing regardless,
as the one clean run that the session could hold.

Detailed routing
----------------

The router converged to 0 violations in 13 passes, in 2 h 20 min at 14
threads with a peak of 31.7 GB, and 779,094 um of wire and 1,113,078
vias (``route_8``: 22 passes, about 2 h 45 min)::

   pass         0      1      2      3     4    5    6   7  8  9  10  11  12
   violations   54927  21791  20734  2414  498  124  47  7  3  3  2   2   0

On extracted parasitics at SS, setup was -24.2 ps (TNS -68.7 ps on 4
endpoints, the worst into
``u_ring_crossbar.gen_table[3].gen_bit[6].gen_used.selected``), hold at
SS +3.4 ps, and 203 of the pins over the slew limit were scan enable
pins (worst 381.8 ps, ``u_config_decoder.record_bank[252]/SE``). No clock
pin was over the limit (``route_8``: 66 cluster buffer inputs up to
810.1 ps).

ECO at SS
---------

In the router's session the ECO added no clock repeater, split seven
scan enable nets of 95 to 144 loads into 4 or 8 groups (36 buffers),
repaired slew on 60 nets (52 buffers, 1 cell resized) and setup by
moving 6 cells to a faster threshold voltage, which took the worst
setup from -24.2 ps to +0.4 ps on wire-load estimates of the changed
nets. Hold at SS needed nothing. Legalization moved 95 cells by at most
7.3 um, and 170 nets were marked to be routed again, with the guides of
the other 73,397 nets cleared.

The routing of the changed nets took its eight passes in 52 minutes::

   pass         0     1    2    3   4   5   6   7
   violations   4719  403  205  39  24  24  13  13

and left 12 shorts on M2 (``route_drc_changed.rpt``). Each lies between
a changed net and a net that kept no guide, so the router could move
only one side of it. Five sit on the footprint of
``u_ring_crossbar.bank[1423]``, a cell that legalization moved under the
wires of untouched nets (``inst:u_ring_crossbar.bank\[1423\]`` in the
report), and the rest between the new split and slew nets (``net19889``
to ``net19930``) and existing wires::

   violation type: Short
   	srcs: net:_007848_ inst:u_ring_crossbar.bank\[1423\]
   	bbox = (63.1990, 54.9180) - (64.0800, 54.9360) on Layer M2
   violation type: Short
   	srcs: net:net7026 net:net19930
   	bbox = (92.3710, 65.9160) - (92.3990, 65.9340) on Layer M2

This confirms the cause that ``route_8`` could only suspect. As
``cb83d04`` provides, every guide was then restored and every net taken
through the router again in the same session, from 05:52, with 25 GB in
use at its start.

The routing of every net did not remove them. It ran 61 passes in 1 h 3
min (peak 33.9 GB, 778,822 um of wire)::

   pass         0     1      2     3     4    5    6   7   8   9   10  11  12  13 ... 60
   violations   9502  10092  2771  2285  737  289  163 76  47  43  24  19  13  13 ... 12

and ended with the same 12 shorts at the same places as the routing of
the changed nets (``route_drc.rpt`` of the stage equals
``route_drc_changed.rpt`` line for line). The stage saved that database
and ended without an error, since it checks only that every net is
routed, so the detailed routing stage (16,946 s with the ECO) hands a
block with 12 shorts to the FF ECO. In ``route_7`` the same routing of
every net, in a new session, ended clean. The likely cause is that the
router's second and third runs in one session keep the wires that it
holds from its first, but that was not checked.

On the extraction of that database at SS, setup was -7.3 ps (TNS
-8.8 ps), hold at SS +2.4 ps, and 20 pins were over the slew limit (worst
396.2 ps on ``place7915/A``, none a scan enable or clock pin).

Fix for the next run
--------------------

The routing after an ECO will, first, give the nets named in the
remaining violations their guides back and destroy their wires, then
route again for eight passes, and only then hand the block to a routing
of every net in a new session of its own, which also frees the 25 to
46 GB that the router's session holds. That change was written and its
parts (the net names of the violation report, reading the guides back)
tried on this run's database, but it is not in the flow yet, since it
would make the stamped detailed routing stage of this run run again.

State at the end of the session
-------------------------------

The detailed routing stage (with the SS ECO) was stamped at 07:07, and
the FF ECO stage (``make eco``), eight minutes in, was stopped at 07:15
so that the work could land within the session. Fill, GDS, views, the
sign-off run and the project's scripts were not reached.

FF ECO in a new session (``0904b44``)
-------------------------------------

The next session left the stamped stages of this run in place and
replaced the FF ECO: hold repair at FF in a session of its own, then a
routing of every net with every guide, which must end without a router
or antenna violation, and a new stage that repairs SS setup by threshold
voltage swaps alone (``eco_setup``). ``make signoff`` at ``0904b44``
skipped every stage up to detailed routing as unchanged. The FF view of
the SS ECO's database, on its extraction::

   worst slack max 286.81
   worst slack min -5.61      (rank_write_data[8]/D)
   place7915/A   320.00  321.38   -1.38 (VIOLATED)

Hold repair with the 20 ps margin found 588 endpoints under it and
ended at +11.1 ps; legalization placed 581 new cells, by at most
10.2 um, and 1,157 nets were marked to be routed again. 340 routed nets
had no guide in the database and got theirs back from the SS ECO's copy.

The router of the new session did not start from the existing wires, as
the script assumed: it assigned tracks for every guide afresh (460,057
vertical and 348,039 horizontal wires) and stopped 20% into its first
pass::

   [ERROR DRT-1231] Pin readback_table\[0\]/SE does not have access point
   Error: eco_hold.tcl, 132 DRT-1231

The stage failed after 848 s, and again after 801 s when it was run
alone. A router started in a new session on the SS ECO's database as it
is, without the FF repair, stopped on the same pin at the same point, so
the repair is not the cause. The flop's row holds the same cells at the
same places in the detailed routing database, in the SS ECO's and after
the FF repair, so no moved or new neighbour is either. In the detailed
router's own session the same flop was routed without a violation. This
is the DRT-1231 that the ECO's comments record from ``route_7``; that
record shows that ``route_7``'s routing of every net ran in the
router's own session, so the note above that it ran in a new session is
wrong.

A routed database of this block can therefore be routed again only in
the detailed router's own session. The FF hold miss (-5.6 ps on one
endpoint) and the SS ECO's 12 shorts stay open on this database.

``make signoff`` did not stop after the failed flow step: its sign-off
run found no database, and its clock report check started the flow again
through ``make``. The sign-off run's ``--record`` rewrote the run table's
sign-off record with the missing files, which was not kept.
``scripts/signoff.sh`` now ends after a failed flow or views step
(``a8d66d8``). The ``eco_setup`` stage has not run.

Next fix
--------

Both ECO routings must stay in the detailed router's session: the SS
ECO with the neighbour nets of its remaining violations routed again (see
above), and FF hold repaired without moving a wire, by swaps to a slower
threshold voltage on the hold paths, whose routes stay valid because the
R, L and SL cells share their outline and pins. That needs a change to
the ECO script, so detailed routing (2 h 20 min) runs again.
