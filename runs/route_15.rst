Run route_15: per-stage phases and the table check derate, stopped in detailed routing
====================================================================================

This run is ``make signoff`` with ``--record`` from an empty build folder,
at the default 8 threads and the detailed router at 14, started at 00:26
at ``8894f3e`` (RTL ``82ac311``). It is the first layout of the RTL in
which every pipeline stage keeps its own phase through a realignment, and
of the SDC that derates the table macros' setup and hold checks by 10%.
Detailed routing did not converge: after 11 passes and 1 h 55 min it
still had 1,225 violations, each pass took longer than the one before,
and the run was stopped at 03:08. No routed database, sign-off run or
view came from it.

Placement to global routing
---------------------------

Synthesis took 102 s. The netlist is 230 um2 of cells larger than
``route_14``'s, mostly the six-word result queue and its append
multiplexer, so placement sits at 55% in the held core (CI's floorplan
check read 55.01% after scan replacement). Placement repair left setup
at +59.2 ps with ideal clocks. The tree stage built 630 leaf clusters and
335 feed buffers (``route_14``: 315), and the repair after it took setup
at SS from -80.5 to +13.1 ps and hold at FF from -42.2 to +10.0 ps.

.. list-table::
   :header-rows: 1

   * - Global routing session
     - At its start
     - After its repair
   * - SS, func
     - setup -281.8 ps, hold at SS -39.6 ps
     - setup -187.6 ps, hold at SS -161.2 ps
   * - FF, func
     - hold -163.3 ps
     - hold +18.0 ps (5,546 delay cells)
   * - SS, shift
     - hold +28.3 ps
     - hold +28.3 ps
   * - FF, shift
     - hold +10.2 ps
     - hold +19.3 ps (140 delay cells)
   * - SS again, func
     - setup -27.1 ps, hold at SS +37.5 ps
     - setup +60.1 ps, hold at SS +35.5 ps

The repair of the first SS session reported +60.1 ps on its own
estimate, and the timing after it read -187.6 ps; the last session ended
where ``route_14`` did (+61.9 ps). Global routing ended with 0 overflow
after 12 extra passes (980,773 um of wire, ``route_14``: 10 passes and
931,983 um) and 19,454 um2 of cells (60% of the core).

Detailed routing
----------------

The router's violation counts by pass were::

   route_15  68095 30619 30356 7248 3580 2630 2171 1993 1787 1528 1332 (pass 11 at 90%: 1225)
   route_14  57894 23737 22678 2753  780  351  196  115   99   74   68 ... 0 after 20 passes

The passes from the eighth on took 6.9, 10.3 and 12.8 minutes. The
router's report after the eighth pass placed 1,583 of its 1,787
violations in the 30 x 30 um square from x = 50, y = 50 um, most of them
end-of-line keep-outs (871) and shorts (425) on M2 to M4. The bin of 10 x 10 um
at x = 60, y = 60 held 94.6 um2 of cells after the tree stage, of which
45.9 um2 were BUFx12f feed copies and 12.9 um2 ICGx4 frame gates; at
placement the same bin held 48 um2.

The cause is the tree stage's feed copies. A frame gate's feed buffer is
replaced by copies in its place, one for each group of its loads, so
every copy starts beside its gate. Placement put 57 of the 80 frame
gates in one bin of 10 x 10 um (``route_14``'s RTL, placed again from
``a2892a1`` for this diagnosis: 42), and the legalizer after the tree
spread some 200 copies and gates from there into the bins around
x = 60, y = 60 um, 42 gates in one bin against 18 for ``route_14``'s RTL.
The fix places each copy halfway from its gate to its group.

Trial of the fix
----------------

From ``route_15``'s placement, the tree stage with each feed copy halfway
from its gate to its group, the repair after it and global routing were
run again at 8 threads (stamps unchanged up to placement):

.. list-table::
   :header-rows: 1

   * - Figure
     - route_15
     - trial
   * - cells in the 10 x 10 um bin at x = 60, y = 60 um, global routing
     - 94.6 um2 (45.9 of BUFx12f)
     - 69 um2 (4.7 of BUFx12f)
   * - densest bin at global routing
     - 94.6 um2 (that bin)
     - 87.1 um2 (crossbar, as in ``route_15``)
   * - repair after the tree, SS setup / FF hold
     - +13.1 / +10.0 ps
     - +14.4 / +9.2 ps
   * - global routing, first SS session after repair
     - setup -187.6 ps, hold at SS -161.2 ps
     - setup -66.5 ps, hold at SS -37.2 ps
   * - global routing, end (SS setup / SS hold / FF hold)
     - +60.1 / +35.5 / +18.0 ps
     - +60.1 / +12.4 / +15.5 ps
   * - global routing, extra passes and wire
     - 12, 980,773 um
     - 14, 986,335 um

The trial's detailed routing, at 14 threads as in ``route_15``, was run
for five passes and then stopped, to compare the counts::

   route_15  68095 30619 30356 7248 3580
   trial     62642 26601 25298 3846 1050
   route_14  57894 23737 22678 2753  780

After the fourth optimization pass, 459 of the trial's 1,050 violations
lay in the 30 x 30 um square from x = 50, y = 50 um, against 2,463 of
3,580 for ``route_15``. The fix is committed for the next run; whether
that run's routing converges, and how its clock report and sign-off turn
out, has not been seen.
