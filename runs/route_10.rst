Run route_10: routing rounds in the SS ECO, FF hold by swaps
=============================================================

This run is ``make signoff`` with ``--record`` from an empty build folder
on a new machine, at the default 8 threads and the detailed router at 14.
It was started at 15:28 at ``d40ae8c`` (RTL ``635734c``, tree ``cts_4``).
The two ECO changes below were committed while the stages up to global
routing ran and before the stages that read them began: ``c8e0636``
(routing rounds in the SS ECO, read by the detailed routing stage from
16:07) and ``3ea5b7a`` with ``2ec392e`` (FF hold by threshold voltage
swaps, read by the FF ECO stage). The stage stamps hold the content of
each script as it ran.

A 32 GB swap file was added on the machine before the run, as for
``route_9``.

Stages up to global routing
---------------------------

The stages repeated ``route_9``'s results where both were read (the tree
stage's report line for line), in less time on this machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 109
   * - floorplan, scan replacement
     - 25, 2
   * - global placement, scan stitch, detailed placement, repair
     - 222, 1, 34, 76
   * - clock tree, restitch, repair after the tree
     - 143, 2, 134
   * - global routing (three sessions)
     - 788

.. list-table::
   :header-rows: 1

   * - Session
     - At its start
     - After its repair
   * - SS: slew, capacitance, setup
     - setup -127.4 ps, hold at SS +7.4 ps
     - setup +1.0 ps, hold at SS -40.6 ps
   * - FF: hold with 20 ps margin
     - hold -76.9 ps on 5,850 endpoints
     - hold +18.3 ps, 5,295 delay cells
   * - SS again: slew, capacitance, setup, hold
     - setup -8.1 ps, hold at SS +30.1 ps
     - setup +15.9 ps, hold at SS +22.4 ps, no slew, capacitance or fanout violator

Global routing cleared its overflow after 10 extra passes. Setup at
+15.9 ps is short of the +30 ps asked for before detailed routing; the
run went on, since only a whole run can try the ECO changes.

Detailed routing
----------------

The router converged to 0 violations in 14 passes, in 55 minutes at 14
threads (peak 31.7 GB), with 779,773 um of wire and 1,120,360 vias::

   pass         0      1      2      3     4    5    6    7   8   9   10  11  12  13
   violations   59090  23124  22095  3261  817  239  135  67  61  60  55  49  49  0

On extracted parasitics at SS, setup was -23.7 ps (TNS -91.2 ps), hold
at SS +1.4 ps, and the pins over the slew limit were scan enable pins
(worst 379.4 ps on ``keepers[55]/SE``).

ECO at SS, in the router's session
----------------------------------

The ECO added no clock repeater, split eight wide nets (two scan enable
leaves of 141 and 123 loads among them) into 32 groups, repaired slew on
47 nets (44 buffers, 1 cell resized), and setup by moving 6 cells to a
faster threshold voltage (-23.7 ps to +2.6 ps on wire-load estimates of
the changed nets). Hold at SS needed nothing. Legalization moved 83 cells
by at most 5.7 um, and 142 nets were marked to be routed again, with the
guides of the other 73,546 nets cleared.

The routing rounds of ``c8e0636`` ran as written. Each round is eight
passes; after a round the nets named in the violations left lost their
wires, got their guides back and joined the next::

   round 1  4073  407  197  29  18  18  15  20    15 left, 16 nets named, 8 of them new
   round 2   725   80   33  22  22  20  20  20    20 left, 18 nets named, 2 new
   round 3   888   97   40  29  25  25  20  20    20 left, 18 nets named, 0 new
   round 4   888   97   40  29  25  25  20  20    20 left

Rounds 3 and 4 ended with reports equal line for line. Eight of the
violations are M2 shorts, each between a net that the ECO changed or
split and one that it did not, and they stand at the same coordinates
in every round, although both nets of each short had their wires
destroyed and their guides restored from round 2 on::

   violation type: Short
   	srcs: net:_007363_ net:net9421
   	bbox = (81.7690, 70.0740) - (81.8150, 70.0920) on Layer M2
   violation type: Short
   	srcs: net:_015331_ net:eco_split_net_0
   	bbox = (245.2990, 68.6160) - (245.3360, 68.6340) on Layer M2

The other twelve are on ``eco_split_net_11`` (seven "Recheck" markers)
and one spacing pair on M4. The router of this session does not clear a
short by rerouting both of its nets, so whatever it keeps of its first
run (pin access of the moved and new cells is the likely part, not
checked) and not the missing guides is the cause. Route_9's routing of
every net in the same session showed the same. The stage stopped as
written after round 4 (``20 router violations left after 4 ECO routing
rounds``) with its database saved, and ``make signoff`` ended at the
flow step after 10,467 s.

Routing in a new session
------------------------

Stage ``eco_route`` of ``fe27b83`` (``make -o detail_route eco_route``,
since the detailed routing stage had failed) took the 18 nets named in
round 4's report into a new session, with their wires destroyed and
their guides restored, every other net without a guide. The router did
not stop on DRT-1231 and cleared them in 7 passes (865 s in all)::

   pass         0    1   2   3  4  5  6
   violations   367  71  20  8  4  4  0

but the stage failed on ``unrouted nets remain``, with 763,598 um of
wire against 779,773 um after detailed routing. The SS ECO's database
held 407 nets without a wire (``_000394_``, ``_000410_`` and others, none
of them changed by the ECO), each with its wire in the detailed routing
database. The router of the ECO's session had ripped them up beside its
violations and, without their guides, had not routed them again; its
report does not list such opens. This also accounts for the new
violations of round 2.

A second trial (``513de5c``) added every net without a wire: 425 nets,
routed among the fixed wires of the others. It converged slowly and was
stopped after 14 passes (about 30 minutes)::

   pass         0      1     2     3    4    5    6    7    8    9    10   11   12   13
   violations   10499  2298  1689  912  593  455  384  325  287  274  261  255  235  206

The ECO was then moved out of the router's session (``8ecd014``): the
SS ECO saves its repairs with the changed nets unrouted and their
guides, and ``eco_route`` routes every net without a wire in a new
session. To try it without a second detailed routing, the SS ECO of
``flow/lib/eco.tcl`` was run on the detailed routing database in a new
session (a probe script outside the repository that opens the stage and
sources the ECO as ``detail_route.tcl`` does). It made the same repairs
as in the router's session (32 split buffers, 44 slew buffers, 6 VT
swaps, 5.7 um of largest move) in 200 s, and left 213 nets without a
wire. ``eco_route`` routed them from 9,768 violations in its first pass
to 1,849 in its second and then stopped in its third::

   [ERROR DRT-1231] Pin u_ring_crossbar.bank\[155\]/SE does not have access point

The error that Tcl catches holds only ``DRT-1231``, so the stage's own
restart never saw the pin. ``flow/lib/eco_route.sh`` now reads the pin
from the session's log and starts the session again with that pin's net
among the nets to route.

That restart ran once: with the pin's net ``net20011`` (a scan enable
net that the ECO had split) destroyed as well, the second session passed
the point of the first stop, but converged as slowly as the 425-net
trial and was stopped after 7 passes::

   pass         0     1     2     3    4    5    6
   violations   9906  1913  1436  774  515  452  383

Routing only the changed nets therefore failed both ways: in the
router's session it keeps shorts and leaves ripped-up neighbours
unrouted, and in a new session the fixed wires of every other net slow
it down and can close a pin in (most likely the cause of DRT-1231, not
checked).

Routing every net again
-----------------------

From ``642a10f`` on, ``eco_route`` destroys every wire after the SS ECO
and routes every net from its global route in a new session, as the
first detailed routing did (55 minutes here). No wire is fixed, so no
pin can be closed in by one. The route_7 record has the only earlier
routing of every net after an ECO: it ended clean in 78 minutes and took
13.7 ps of the setup that the ECO had gained. This stage was started on
the SS ECO's database of the probe above (see the end of this record).

State at the end of the session
-------------------------------

The detailed routing stage of this run is not stamped, since it failed
on the violations of its rounds; its database before the ECO is
``build/rct_slice/detail_route`` in the machine's build cache. The FF
hold swaps (``eco``), the SS setup swaps (``eco_setup``), fill, GDS,
views, the sign-off run and the project's scripts were not reached, so
``route_10`` has no sign-off verdict and the pending rows, views and
``signoff.csv`` are still those of ``route_8``. The FF hold swaps were
tried only on the tree stage's database, on placement estimates, where
the worst endpoint (``rank_write_data[14]/SI``) went from -81.76 to
-78.84 ps and most endpoints had no cell to swap on their hold path.

Next run
--------

``make signoff`` from an empty build folder at the session's last
commit: about 35 minutes to global routing and 55 for detailed routing
on this machine, the SS ECO, a second routing of every net of about the
same length, then the swaps, fill, views and the sign-off run.

The routing of every net in ``eco_route``, started at 20:27, had passed
three passes when the session ended (60,295, 24,051 and 23,162
violations, against 59,090, 23,124 and 22,095 in the first detailed
routing), 44 minutes in, and was ended by the stop. Its result is not
known.
