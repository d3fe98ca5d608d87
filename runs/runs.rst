Runs
====

Every run is at N = 8 and 8 threads (the detailed router from ``route_3`` on
at 14), timed at 941.176 ps with 5% OCV and 30 ps setup uncertainty. Setup is read at SS and hold at SS and FF, one
corner a session. The first two runs stop at placement and have ideal
clocks and placement parasitics. From ``cts_1`` on the clocks are
propagated through the built tree, and ``route_1`` and ``route_2`` are read with
global-route parasitics. ``route_3`` is read by the whole ``signoff run``
on parasitics extracted from the routing.

``signoff.csv`` holds the main figures of the whole sign-off run of
``route_20``, written by ``signoff run signoff/rct_slice.toml --record``
in its ``make signoff``; later runs are compared with it. ``route_7``,
``route_8``, ``route_11``, ``route_12``, ``route_13``, ``route_14``,
``route_16``, ``route_18``, ``route_19`` and ``route_20`` are read the same way as
``route_3``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Record
   * - place_1
     - placement repair
     - 0 (worst slack +2.1)
     - 0
     - +21.4, ideal clocks
     - not routed
     - not routed
     - 96,161
     - 11,597
     - ``place_1.rst``
   * - place_2
     - placement repair
     - 0 (worst slack +1.9)
     - 0
     - +21.4, ideal clocks
     - not routed
     - not routed
     - 66,921
     - 9,418
     - ``place_2.rst``
   * - cts_1
     - clock tree, before repair
     - -402.7 (first tree), -74.8 (second)
     - -27,310 (first), -1,998 (second)
     - -872.5 with both corners loaded (first); SS -85.7, FF -30.9 (second)
     - not routed
     - not routed
     - about 67,000
     - not read
     - ``cts_1.rst``
   * - route_1
     - detailed routing, stopped at 80% of iteration 1
     - 0 (worst slack +8.1 at global route)
     - 0
     - SS +10.2, FF -4.2 at global route
     - 0
     - 88,669 router violations after iteration 0, 59,054 at 80% of iteration 1
     - 82,019
     - 10,828
     - ``route_1.rst``
   * - route_2
     - detailed routing, first pass only (placement density 0.58)
     - 0 (worst slack +8.7 at global route)
     - 0
     - SS +11.7, FF -1.9 at global route
     - 0
     - 77,268 router violations after iteration 0
     - not read
     - not read
     - ``route_2.rst``
   * - route_3
     - GDS and the whole ``signoff run`` (SIGNOFF OPEN)
     - -193.0
     - -4,589
     - SS met, FF -4.7
     - 0
     - 0 router violations, 0 antenna violations; DRC and LVS pass
     - 75,360
     - 10,548
     - ``route_3.rst``
   * - route_4
     - global routing, stopped after 20 of 50 extra passes with overflow
     - 0 (worst slack +78.4 at placement, +15.6 after the tree's repair)
     - 0
     - SS +6.7, FF +9.1 after the tree's repair
     - not cleared (93,191 after three passes of a separate trial)
     - not routed
     - 69,730 after placement
     - 9,492 after placement
     - ``route_4.rst``
   * - route_5
     - detailed routing, stopped in the third pass, then started again
       from global routing and stopped in the thirteenth pass (704
       violations after the twelfth, in one corner of the crossbar's
       core bank)
     - 0 (worst slack +36.0 at placement, +0.9 at global route)
     - 0
     - SS +13.2, FF +11.3 at global route
     - 0
     - not finished
     - 67,383 after placement
     - 9,528 after placement
     - ``route_5.rst``
   * - cts_2
     - clock tree stage (trial of the divided-clock gates on their own
       branch)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
     - ``cts_2.rst``
   * - route_6
     - detailed routing (placement density 0.60, repeaters on the widest
       clock branches)
     - 0 (worst slack +63.8 at placement, +2.7 at global route)
     - 0
     - SS +10.6, FF +17.6 at global route
     - 0
     - not finished
     - 67,761 after placement
     - 9,552 after placement
     - ``route_6.rst``
   * - cts_3
     - clock tree stage (trial: divided-clock gates on their own branch
       after the tree, wide leaves split, delay buffers trimmed)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
     - ``cts_3.rst``
   * - route_7
     - ``make signoff`` from a clean checkout of ``e9b0a0e``: routed, ECO,
       GDS, views and the whole sign-off run
     - -11.2
     - -18.9
     - SS met, FF -3.3
     - 0
     - 0 router violations; sign-off fails on the patches that the ECO lost
     - 79,243 after routing
     - 11,060 after routing
     - ``route_7.rst``
   * - route_8
     - ``make signoff`` at ``df6d27c`` from global routing on, ``cts_3``
       tree; the ECO's routing stalled and was stopped, GDS, views and
       the whole sign-off run made from the database before the ECO
     - -11.2
     - -14.4
     - SS -33.9, FF -118.9
     - 0
     - 0 router violations; routing, DRC and LVS checks passed
     - 79,177 after routing
     - 11,024 after routing
     - ``route_8.rst``
   * - cts_4
     - clock tree stage (trial: copies of the frame feed buffers, a
       second buffer at each table), global routes without repair
     - not read
     - not read
     - not read
     - 0 on its global routes
     - not routed
     - not read
     - not read
     - ``cts_4.rst``
   * - route_9
     - ``make signoff`` at ``ef491d2`` from an empty build folder,
       ``cts_4`` tree; detailed routing clean, the SS ECO's routing
       left 12 shorts, which its routing of every net kept; the FF ECO
       of ``0904b44`` in a new session stopped on DRT-1231, so no
       sign-off verdict
     - -7.3 after the SS ECO (-24.2 before it, +13.1 at global routing)
     - -8.8 after the SS ECO
     - SS +2.4 and FF -5.6 after the SS ECO; FF -1.6 at global routing
     - 0
     - 0 router violations before the ECO, 12 shorts after it
     - 79,388 after the SS ECO
     - not read
     - ``route_9.rst``
   * - route_10
     - ``make signoff`` at ``d40ae8c`` from an empty build folder on a
       new machine, ECO of ``c8e0636``; detailed routing clean in 14
       passes (55 min); the SS ECO's routing rounds kept 8 shorts and
       left 407 nets without a wire, so the flow stopped there. Trials of
       ``eco_route`` in a new session: 18 nets clean, 425 nets 206
       violations after 14 passes, 213 nets stopped on DRT-1231. No
       sign-off verdict
     - -23.7 after detailed routing, +15.9 at global routing
     - -91.2 after detailed routing
     - SS +1.4 after detailed routing; FF +18.3 at global routing
     - 0
     - 0 router violations after detailed routing, 20 after the SS ECO
     - 79,509 after the SS ECO
     - not read
     - ``route_10.rst``
   * - route_11
     - ``make signoff --record`` from an empty build folder at
       ``06905c3``, finished from the SS setup stage at ``476e991``;
       detailed routing clean in 13 passes, the SS ECO, every net routed
       again clean in 15 passes, FF and SS swaps; SIGNOFF OPEN, 26
       checks passed, slack (hold), clocks and electrical open
     - +6.3 at SS, all corners met (-44.5 after the first detailed
       routing, +4.7 at global routing)
     - 0
     - func FF -12.3, SS -2.2; shift SS -30.4 (input paths from
       ``link_data``)
     - 0
     - 0 router violations, DRC deck passed
     - 79,523
     - 11,126
     - ``route_11.rst``
   * - route_12
     - ``make signoff --record`` from an empty build folder at
       ``7bbc0f3``, one command, 4 h 0 min: hold in shift mode repaired
       at global routing, setup with a 60 ps margin there; detailed
       routing clean in 15 passes, the SS ECO, every net routed again
       clean in 17 passes, FF and SS swaps; SIGNOFF OPEN, 26 checks
       passed, slack (FF hold), clocks and electrical open
     - +7.6 at SS, all corners met (-6.2 after the first detailed
       routing, +60.2 at global routing)
     - 0
     - func FF -15.9, shift FF -17.3 (12 endpoints each, rank write
       registers on two far leaves); SS and TT met in both modes
     - 0
     - 0 router violations, DRC deck passed
     - 79,977
     - 11,195
     - ``route_12.rst``
   * - route_13
     - ``make signoff --record`` from an empty build folder at
       ``ce8a09a``, one command (its step script held 2 h 14 min for a
       probe run): far leaves fed again, chain ends at the clock mean,
       scan enable nets over 32 loads split in the SS ECO; detailed
       routing clean in 13 passes, every net routed again clean in 15;
       SIGNOFF PASS, 29 checks passed; the release run on it at
       ``88c8f2f`` SIGNOFF PASS, 30 passed (release 1.0); clock report 11
       of 26 figures missed
     - +9.6 at SS, all corners met (-5.0 after the first detailed
       routing, +60.4 at global routing)
     - 0
     - +0.4 at FF, +23.2 at SS, both modes
     - 0
     - 0 router violations, DRC deck passed
     - 80,136
     - 11,290
     - ``route_13.rst``
   * - route_14
     - ``make signoff --record`` from an empty build folder at
       ``dd8fdb4``, one command, 4 h 1 min: late repeaters fed from an
       earlier net, stray registers to the nearest leaf; detailed
       routing clean in 20 passes, every net routed again clean in 22;
       the sign-off step failed on ``rebuilt`` (views of ``route_13``),
       and after the views were copied a second run gave SIGNOFF PASS,
       29 checks passed; clock report 6 of 26 figures missed
     - +3.1 at SS, all corners met (-6.7 after the first detailed
       routing, +61.9 at global routing)
     - 0
     - +3.3 at FF, +22.9 at SS, both modes
     - 0
     - 0 router violations, DRC deck passed
     - 80,161
     - 11,291
     - ``route_14.rst``
   * - route_15
     - ``make signoff --record`` from an empty build folder at
       ``8894f3e`` (per-stage phases, table check derate), stopped in
       detailed routing after 11 passes that had not converged
     - +60.1 at global routing, SS
     - 0
     - +18.0 at FF, +35.5 at SS at global routing
     - 0
     - 1,225 router violations in pass 11, not converged
     - 76,217 at global routing
     - 11,729 at global routing
     - ``route_15.rst``
   * - route_16
     - ``make signoff --record`` from an empty build folder at
       ``052c500`` (feed copies halfway to their loads), to the end;
       SIGNOFF FAIL on hold and slew
     - +6.7
     - 0
     - -16.4 at FF (3 endpoints), -5.7 at TT, +10.3 at SS
     - 0
     - 0 router violations; deck and layout check passed
     - 82,721
     - 11,690
     - ``route_16.rst``
   * - route_17
     - trial: the current RTL with the cell ECO and ``route_16``'s tree
       stage, ``make final`` in a clone, then a second ECO round outside
       ``make``; ``signoff --only slack,electrical`` met both
     - +7.1
     - 0
     - +7.6 at FF, +20.8 at SS
     - 0
     - 0 router violations; deck and layout check not run
     - 83,127
     - not read
     - ``route_17.rst``
   * - route_18
     - ``make signoff --record`` from an empty build folder at
       ``fd5fcdd`` (eight-word result queue, cell ECO, bank feed
       copies), to the end; SIGNOFF FAIL on clock-pin slew at TT
       (2 pins)
     - +6.3
     - 0
     - +6.9 at FF, +15.1 at TT, +15.7 at SS
     - 0
     - 0 router violations; deck and layout check passed
     - 83,054
     - 11,732
     - ``route_18.rst``
   * - route_19
     - ``make signoff --record`` at ``65a3475`` (clock-pin slew in the
       cell ECO) on ``route_18``'s stages up to ``eco_route``, to the
       end; SIGNOFF PASS, clock report 5 misses
     - +6.3
     - 0
     - +6.9 at FF, +15.1 at TT, +15.7 at SS
     - 0
     - 0 router violations; deck and layout check passed
     - 83,055
     - 11,732
     - ``route_19.rst``
   * - route_20
     - ``make signoff --record`` from an empty build folder at
       ``4f53bb7``, moved to ``9fcc8d7`` (repeater on slow clock branches
       in the cell ECO) before that stage, to the end; stages up to
       ``eco_route`` equal to ``route_18``'s; SIGNOFF PASS, clock report
       3 misses (clk_core at SS)
     - +5.7
     - 0
     - +6.9 at FF, +15.1 at TT, +15.7 at SS
     - 0
     - 0 router violations; deck and layout check passed
     - 83,056
     - 11,732
     - ``route_20.rst``
