Run route_7: the current RTL routed, from a clean checkout
==========================================================

This run is ``make signoff`` on a clean checkout of ``e9b0a0e`` (RTL
``635734c``) with an empty ``build/``, at the default 8 threads and the
detailed router at 14. It has the flow of ``route_6`` and is the first
routed block of the current RTL. It started at 12:00:25. The flow to
GDS took 4 h 32 min (16,338 s), the views 17 min and the sign-off run
56 min.

Placement and the tree
----------------------

Placement repeated ``route_6`` exactly: 67,761 instances, a
half-perimeter wirelength of 510,872 um and worst setup slack +63.8 ps.
The tree stage gave the same six repeaters on the same nets, the same 22
table feeds, and its repair added the same 3,137 hold cells (1,654 at SS
and 1,483 at FF). The clock report of the tree stage was not run again,
since the tree script of this commit reproduces ``route_6``'s tree figures
on this placement (run ``cts_3``, at 4 threads).

Global routing
--------------

From global routing on, the figures differ from ``route_6``'s, although
every input of the stage and its thread count are the same. The first
session started at SS setup -137.7 ps where ``route_6``'s started at
-210.0 ps, so one of the repairs ahead of it does not repeat exactly. The
cause was not looked for.

.. list-table::
   :header-rows: 1

   * - Session
     - At its start
     - After its repair
   * - SS: slew, capacitance, setup
     - setup -137.7 ps, hold at SS -53.8 ps
     - setup -27.6 ps
   * - FF: hold with 20 ps margin
     - hold -109.6 ps on 6,013 endpoints
     - hold +15.7 ps, 5,629 delay cells
   * - SS again: slew, capacitance, setup, hold
     - setup -154.9 ps, hold at SS +24.6 ps
     - setup +3.5 ps, hold at SS +24.6 ps

Overflow was cleared after 11 extra passes, with 950,720 um of wire.
After the last repair 11 clock pins of staging registers behind the frame
gates stay over the 320 ps slew limit at SS (up to 459.4 ps), and 21 data
pins, up to 340.3 ps. Setup at +3.5 ps was again short of the +30 ps that
the plan asks for before detailed routing. The run went on, since it is
the only way to a routed block of the current RTL within the session.

Detailed routing
----------------

The router converged to 0 violations in ten passes, in 2 h 11 min at 14
threads (``route_3``: twelve passes, 2 h 7 min), with 793,576 um of wire
and 1,119,769 vias after the seventh pass::

   pass         0      1      2     3    4    5   6   7   8  9
   violations   55465  21676  20958 2453 293  104 37  27  27 0

On the extracted parasitics of the routes, in the router's session at
SS, setup was -52.1 ps (TNS -224.7 ps on 10 endpoints, all
in the crossbar's per-table selects, ``u_ring_crossbar.gen_table[*].gen_bit[*]``), hold at SS +20.6 ps, and 370
pins were over the slew limit (up to 455.5 ps on ``staging[330]/CLK``).

ECO
---

The ECO ran in the router's session on parasitics extracted from the
routes, at SS. It split six frame-gate leaves of the tower staging behind
a repeater each, repaired slew on 60 nets (58 buffers, 8 cells resized),
repaired setup by resizing 15 cells (13 of them to a faster threshold
voltage), and added one hold buffer. Legalization moved 85 cells by at
most 5.6 um, and 183 nets were marked to be routed again.

The router nevertheless read every one of the block's 1,064,511 guides and
took the whole block through its passes again, over the existing wires::

   pass         0      1     2     3    4   5   6   7   8
   violations   14604  3096  2189  606  91  54  29  29  0

The ECO took 78 minutes, against about 15 for a router that routes only
what changed. Clearing the guides of the nets that the ECO did not touch,
as an earlier trial did, belongs in the ECO script before the next run.

.. list-table::
   :header-rows: 1

   * - At SS, extracted parasitics
     - Before the ECO
     - After the ECO
   * - worst setup slack
     - -52.1 ps
     - -11.2 ps
   * - setup TNS
     - -224.7 ps
     - -18.9 ps
   * - worst hold slack at SS
     - +20.6 ps
     - +20.8 ps
   * - pins over 320 ps
     - 370, 32 of them clock pins
     - 114, none a clock pin, 97 scan enable pins

Repair judged setup met (+2.5 ps) with the changed nets on wire-load
models (EST-0027). The routes then took 13.7 ps of it. The slew repair leaves the
scan enable pins alone: they hang on the leaf nets of the scan enable
tree, up to 141 loads each, and sign-off judges their slew in both modes
although it holds the enable constant.

Patches lost by the ECO
-----------------------

The sign-off run found the GDS short of metal that the router had drawn.
The deck's windows report V1 enclosure by M2 (23,491 markers), corner
spacing on M2 and M3 (1,594 and 4,266), V1 corner spacing (57), M4
spacing (10) and M2 spacing (2), and 10 M2 shapes of the database at
wire ends beside scan flop pins are missing from the GDS::

   fail rule/V1.M2.EN.2: 23491 of 'enclosure of V1 by M2 on one side : 5nm' at (64.88, 66.57) ...
   fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 21.177 um ...

The router's own check found 0 violations in both routings. The
difference is the ECO: it saves its database after extracting the
parasitics for its closing report, and extraction drops the router's
patches, as the finish stage's comment already records. The routed
database of the detailed routing stage, written as DEF, has 172,979
patch rectangles in its routes, and the final DEF has none. ``route_3``
had no ECO in the chain and passed. The ECO now saves its database ahead
of that extraction (``flow/lib/eco.tcl``). That change has not been run.
The extraction at the start of the ECO drops the patches in the session
as well, before the ECO's routing. In this run that routing went over
every net again, so the saved database may hold every patch once the
save comes first, but that is not shown. The missing shapes of
``gds/wires`` are taken to be remains of the same patches without proof.

Sign-off
--------

The sign-off run of ``make signoff`` took 56 minutes at ``-j 8``, beside
a second run with ``--record``. Its verdict::

   SIGNOFF FAIL rct_slice (not signed off): 22 passed; failed: routing, drc, lvs, rebuilt, record; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

``rebuilt`` failed because the committed views were still ``route_3``'s
when the run started, and ``record`` because ``runs/signoff.csv`` held
``route_3``'s figures. Both pass once the views from this run are
committed and the figures recorded. ``routing``, ``drc`` and ``lvs`` fail
on the lost patches above. What the other checks read:

.. list-table::
   :header-rows: 1

   * - Check
     - route_3 (frozen RTL)
     - route_7
   * - setup at SS, func
     - -193.0 ps, 106 endpoints
     - -11.2 ps, 4 of 21,792 endpoints, -18.9 ps in all
   * - hold at FF, func and shift
     - -4.7 ps, 9 endpoints (12 in shift)
     - -3.3 ps, 1 endpoint (``staging[874]`` to ``u_ring_crossbar.bank[874]``)
   * - slew over 320 ps at SS
     - 826 pins, worst 560 ps
     - 114 pins, worst 363.5 ps (97 scan enable pins)
   * - clock slew over 60 ps at TT
     - 1,209 of 10,235 pins, worst 367.7 ps
     - 789 of 10,437 pins, worst 300.2 ps (``staging[672]``)
   * - port registers from their mean, clk_half at SS
     - 109.1 ps (94.1)
     - 38.5 ps
   * - gate-level simulation
     - 48 of 48 runs
     - 24 of 24 items
   * - static IR drop
     - 7.46 mV (1.07%)
     - VDD 6.75 mV (0.96%), VSS 7.46 mV (1.07%)
   * - power at TT, workload
     - 124.5 mW, 109.8 mW in the macros
     - 126.2 mW, 109.8 mW in the macros

The clock report on the routed database fails 13 of its 26 figures
(``build/views/clock_report.txt``)::

   SS  insertion clk_core              6476   401.7   459.3   566.5    350  FAIL  latest u_config_decoder.commit_link[0]/CLK
   SS  skew clk_core                   6476                   164.8     80  FAIL
   SS  insertion clk_half              3915   414.0   434.7   520.5    420  FAIL  latest staging[672]/CLK
   SS  skew clk_half                   3915                   106.5     80  FAIL
   SS  insertion clk_quarter             68   425.6   428.4   435.4    420  FAIL
   SS  skew clk_core / clk_half        2298                    89.6     80  FAIL  staging[1107]/CLK -> u_ring_crossbar.bank[1107]/CLK (89.6)
   SS  skew clk_core / clk_quarter      132                    26.5     80  pass
   FF  insertion clk_core              6476   238.8   273.4   359.4    350  FAIL
   FF  skew clk_core / clk_half        2298                    70.8     80  pass

The project's own steps of ``make signoff`` on this block:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan shift through the 16 chains against the restitch record
     - passed (191 s)
   * - the same with a broken chain, and with two chains swapped
     - failed as they must (191 s and 197 s)
   * - four-state simulation
     - passed (29 s)
   * - clock report at SS and FF on the routed database
     - failed, 13 of 26 figures (629 s), an open item
   * - clock report with one clk_half register 150 ps late, and the final
       report with a 1% SLVT limit
     - not run by ``make signoff``, see below; run by hand on this
       block afterwards: the clock report failed on the late register (clk_core and clk_half 190.4 ps at SS on its pair, against 89.6), and the final report failed on the 1% SLVT limit (7.6%), both as they must

The tree script and the ECO script were committed to the checkout while
``make signoff`` was still running. The last two steps are ``make``
targets that depend on the final stage, so they started the flow again
from the tree stage with the new script. They were stopped in global
routing, before any stage after it, and ``make signoff`` ended at
18:23:06 with ``signoff: 6 passed, 4 failed`` (the sign-off run, the
clock report and these two steps), 6 h 23 min after it started. The
routed database, the GDS and the views of this run were not touched.
Both checks were then run by their own commands on this run's final
database, outside ``make``.

Release run
-----------

After the views of this run were committed (``ee0dcbb``) and its figures
recorded, ``signoff run signoff/rct_slice.toml --release`` took 55
minutes at ``-j 10``::

   SIGNOFF FAIL rct_slice (not signed off): 24 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

``rebuilt`` (5 of 5) and ``record`` (20 of 20) passed. Release 1.0 was
not made.

