# rct_slice

`rct_slice` is one slice of a regional calorimeter trigger in ASAP7. It
receives ten 16-bit tower links, deskews and decodes them, linearizes the
160 towers of a bunch crossing through twenty lookup tables, finds electron
candidates over an 8 x 8 tower grid with a halo exchanged with the slices to
the north and south, ranks and sorts them, and sends three 64-bit result
words per crossing. It accepts one crossing every 28 cycles of `clk_core`
(1.0625 GHz) and is built as one flat block with 22 `fakeram7_256x32`
macros, in two modes (functional and scan shift).

![rct_slice after routing and fill](runs/rct_slice_final.png)

The picture is the block of run `route_8` after detailed routing and
fill: the link receivers and staging at the west edge, the crossbar,
the wall of twenty tables, then the tower grid, isolation, selection and
sort beside the two rank tables at the east edge.

**Status: not signed off.** The latest routed block is run `route_8`
(`runs/route_8.rst`): `make signoff` at `df6d27c` (RTL `635734c`) on the
build of `route_7` from global routing on, with the clock tree of trial
`cts_3`. Detailed routing converged to 0 violations, but the ECO's
routing of the nets that it changed stalled at ten shorts and was
stopped, so the block was finished, its views built and the whole
sign-off run made from the database before the ECO. That run ended in
SIGNOFF FAIL only because the pending rows for routing, DRC and LVS
still stood when nothing failed under them: the router's rule check, the
DRC deck and the layout check all passed, so the router's patches now
reach the GDS. With those rows removed, a second run ended in SIGNOFF
OPEN (27 checks passed, `record` among them). The open items are setup at SS (-11.2 ps on 2 endpoints
in the crossbar's per-table selects), hold (-33.9 ps at SS and -118.9 ps
at FF, into staging registers behind the frame clocks), slew (252 pins
at SS, 66 of them inputs of the frame clocks' cluster buffers up to
810.1 ps, 94 scan enable pins), the port registers' spread on clk_core
and clk_half, and 13 of the clock report's 26 figures. Each stands in
`signoff/pending` with its cause, the project's own scripts under keys
without a colon. The frame-clock misses come from the `cts_3` tree,
which trial `cts_4` fixes at the tree stage.

Run `route_9` (`runs/route_9.rst`) is `make signoff` at `ef491d2` from
an empty build folder, with the `cts_4` tree. It reached detailed
routing with no clock pin over the slew limit, and the router converged
to 0 violations in 13 passes. The SS ECO repaired setup (-24.2 ps before
it) and split seven scan enable nets, but the routing of its changed
nets left 12 shorts on M2 against wires of nets that kept no guide, and
the fallback of `cb83d04`, a routing of every net in the same session,
kept the same 12 shorts (SS setup -7.3 ps after it, FF hold -5.6 ps on
one endpoint). The FF ECO of `0904b44`, a hold repair and a routing of
every net in a new session, stopped in the router's first pass on
DRT-1231 (no access point on `readback_table[0]/SE`), which a new
session's router also reports on the SS ECO's database as it is. So
`route_9` has no sign-off verdict.

Run `route_10` (`runs/route_10.rst`) is `make signoff` at `d40ae8c` from
an empty build folder on a new machine, with routing rounds in the SS
ECO (`c8e0636`). Global routing ended at +15.9 ps setup at SS and FF
hold +18.3 ps after its FF session; detailed routing converged to 0
violations in 14 passes in 55 minutes. The SS ECO's rounds kept 8 shorts
at the same places through four rounds and left 407 neighbour nets
without a wire, so the flow stopped there after 2 h 54 min. Trials of a
routing of the changed nets alone in a new session either converged
slowly or stopped on DRT-1231, and the flow now routes every net again
in a new session after the SS ECO (`642a10f`), which has not yet been
run to its end. `route_10` has no sign-off verdict either, and every
figure below is still `route_8`'s.
The gate-level simulation passed on the routed netlist (24 of 24 items).
`make ci` passed in continuous integration at the last landing in 18.3
minutes (the aim is 20).

**RTL freeze and later changes.** The RTL was frozen at commit `fa8e3e8`
(N = 8). At the specification's 54% starting utilization that netlist
gives a core of 260.874 x 124.200 um and a die of 269.514 x 132.840 um
(35,802 um2, aspect 2.029), and the flow holds that outline since. After
`route_3` missed setup by 193 ps on the paths from the crossbar's one-hot
select registers across the table wall to the table address registers,
the RTL was changed in four commits, each named with its report in its
commit and in `runs/route_4.rst` and `runs/route_5.rst` (a registered map
entry, the second of them, was replaced after `route_4` showed its
wiring). What stands:

- Each table's selected word is registered beside the core bank
  (t = 36 + k), so the wire across the wall to the address register has
  its own cycle, and the one-hot selects are registered a cycle earlier
  (t = 35 + k).
- The configuration decoder registers each commit's record a cycle ahead
  of the table write buses, and the record bank loads at t = 48.
- The schedule at the ports and the latency (48 core cycles) are
  unchanged. The changed schedule was read again against the
  requirements (cases S1 to S9 of the design review).

## Targets and results

Each figure names its run and the commit of its RTL. `route_8` is the
latest routed block of the current RTL (`635734c`), read by the whole
`signoff run` unless another tool is named, and finished without the
ECO. `route_7` is the block with the ECO. Both have the placement of
`route_6`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 crossing per 28 core cycles | 28 | bench `workload`, current RTL |
| Latency, last word at the west pins to last result word | constant, at most 68 core cycles | 48 in the 12 runs of the bench check, link skews 0 to 4, and in the 5 further runs | bench on the current RTL |
| Latency on the routed netlist | as on the RTL | gate-level simulation of the routed netlist: 24 of 24 items passed | `route_8` and `route_7`, `signoff run` |
| Setup, SS, 5% OCV, 30 ps uncertainty | met | -11.2 ps, TNS -14.4 ps, 2 of 21,792 endpoints (crossbar per-table selects); `route_7` -11.2 ps on 4 | `route_8`, `signoff run` |
| Setup across the table wall at placement | a tenth of the period, 94.1 ps | every register-to-register path over it; 4 paths from the `crossing_strobe` port under it (worst +63.8 ps) | `route_6` placement, repeated by `route_7` |
| Hold, 8 ps uncertainty | met at SS and FF | SS -33.9 ps, TT -85.5 ps, FF -118.9 ps on 30 endpoints (staging registers behind the frame clocks' cluster buffers), in func and shift; `route_7` with the ECO: SS met, FF -3.3 ps on 1 | `route_8`, `signoff run` |
| Insertion delay | 350 ps core, 420 ps divided | SS latest 492.3, 687.4, 355.1 ps (core, half, quarter), mean 375.4, 388.7, 350.2; FF latest 310.0, 483.3, 208.6 | `route_8`, clock report |
| Skew within a domain | 80 ps | SS 153.3 (core), 339.3 (half), 7.4 (quarter); FF 114.5, 280.4, 5.2 | `route_8`, clock report |
| Skew between domains | 80 ps at register pairs that exchange data | SS 286.5 (core and half), 52.5 (core and quarter); FF 240.9, 41.9 | `route_8`, clock report |
| Starting utilization | 54% | 54% for the frozen netlist, which set the outline; 54.3% for the current netlist in that outline, taps included | floorplan check, `route_6` |
| Outline | about 2:1, west to east; die 35,795 to 35,810 um2 | core 260.9 x 124.2 um, die 269.5 x 132.8 um (35,802 um2, 2.03) | `route_7` |
| Macro area | 7,724 to 7,726 um2 | 7,725 um2 | `route_7` |
| SLVT share | at most 35% of cells | 7.4% of standard cells after routing | `route_8`, final report |
| Placed instances | about 50,000 | 67,761 after placement; 79,177 after routing (72,977 standard cells, 6,178 taps, 22 macros) | `route_8` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | function checks on the current RTL |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% of all and 90.0% of control mutants killed by the design's own bench (one survivor, see the weaknesses) | `route_8`, `signoff run` |
| Global routing overflow | none | 0, after 7 extra passes | `route_8` |
| Detailed routing and antennas | clean | 0 router violations after 22 passes, 0 antenna violations (router's check); the router's rule check in sign-off passed | `route_8` |
| DRC and LVS | no class of error beyond a stock block's | passed in the 76 windows drawn, and the layout check traced every wire of the database in the GDS (`route_7` failed on the patches its ECO lost) | `route_8`, `signoff run` |
| Static IR drop | 3% per rail at 2 mW per SRAM | passed (estimate: typical-only SRAM view); `route_7`: VDD 6.75 mV (0.96%), VSS 7.46 mV (1.07%) | `route_8` and `route_7`, `signoff run` |
| Slew | 320 ps data, 60 ps clock at TT | 252 pins over 320 ps at SS (66 frame cluster buffer inputs, 94 scan enable pins), worst 810.1 ps; clock 1 of 10,437 register pins over 60 ps at TT, 69.6 ps | `route_8`, `signoff run` |

The clock figures come from `scripts/clock_report.sh` on the routed
database with parasitics extracted by OpenRCX, each corner in its own
session. The tables' timing rests on the SRAM's typical-only view with a
10% derate.

The first placement (`place_1`) had 96,161 instances. The crossbar was
then rebuilt as a one-hot AND-OR select, which gave `place_2`. At the
same synthesis settings N = 4 comes about 1,400 cells (2%) nearer 50,000
than N = 8, for 8 more cycles of latency; the block stays at N = 8, since
neither is near 50,000 and the difference is smaller than what the clock
tree and hold repair add.

## Exit criteria

| Criterion | State | Run |
|---|---|---|
| 1. Same latency, within 68 core cycles, for link skews 0 to 4, on RTL and on the routed netlist | met on the current RTL (48 cycles in every run) and by the gate-level simulation of the routed netlists of `route_7` and `route_8` (24 of 24 items each) | bench on the current RTL; `route_8`, `signoff run` |
| 2. Cross-domain skew within 80 ps at SS and FF, by a script on the routed database | not met: clk_core and clk_half 286.5 ps at SS and 240.9 at FF, behind the frame clocks' cluster buffers (`route_7`: 89.6 and 70.8); clk_core and clk_quarter 52.5 and 41.9 ps | `route_8`, `scripts/clock_report.sh` |
| 3. Sign-off in both modes | not met: SIGNOFF OPEN on the routed block of the current RTL, 27 checks passed, slack, clocks and electrical open | `route_8`, `signoff run` |

## Views and release

`make views` builds the chip's views from the final routed database, and
`views/` holds the committed abstract, timing models and pin table. The
committed views were generated from run `route_8` and equal the rebuilt
ones (`rebuilt`, 5 of 5). Release 1.0 has not been made: the release
bars admit no open item, and `route_8` has open slack, clock and
electrical items. The last release run, on `route_7` (views of
`ee0dcbb`), ended in SIGNOFF FAIL with 24 checks passed.

## Known weaknesses

- A detailed router started in a new session on a routed database of
  this block, with other nets' wires kept, can stop on DRT-1231 (a pin
  without access point): `readback_table[0]/SE` in `route_9`,
  `u_ring_crossbar.bank[155]/SE` in `route_10`. The `eco_route` stage
  therefore keeps no wire.
- The clock tree misses insertion at SS on every clock and the skew
  inside clk_core and clk_half (run `route_7` routed: latest registers
  566.5, 520.5 and 435.4 ps against 350 and 420, clk_core skew 164.8 ps
  against 80). The tree builder pads the ungated register branch with
  delay buffers to match the divided-clock gates, which sit under four
  levels of the gate tree. The tree stage of trial `cts_3` moves those
  gates onto a branch of their own after the tree, splits wide leaves and
  trims the builder's delay buffers, which takes the misses at that stage
  from 9 to 7. Routed in `route_8`, its split frame leaves hang on one
  buffer beside each frame gate, and 47 cluster buffer inputs were over
  320 ps at SS on the global routes (up to 720.3 ps) and 66 after
  detailed routing (up to 810.1 ps). Trial `cts_4` replaces those buffers
  by copies, one per group of at most four clusters, and puts a second
  buffer beside each table: no clock buffer input over 320 ps and no
  table clock pin over 60 ps at TT on its global routes, still 7 misses
  of the clock report at the tree stage. Its tree stage is the flow's
  from `10be291` on and has not been routed.
- Setup at global routing was +3.5 ps in `route_7`, +5.7 ps in
  `route_8` and +13.1 ps in `route_9`, short of the +30 ps asked for
  before detailed routing, and the routes took it to -52.1, -11.2 and
  -24.2 ps. The worst paths run from the
  one-hot select registers through the crossbar's and-or to the per-table
  selected words, in the busiest part of the core bank.
- The ECO has not yet finished on a routed block. The router's own
  session, given only the changed nets' guides, leaves shorts between
  changed nets and nets without a guide that no later round clears, even
  with both nets' wires destroyed and their guides back (`route_9`: 12,
  `route_10`: 8 of 20 violations), and it rips up neighbour nets that it
  cannot route again without a guide (407 nets left without a wire in
  `route_10`, which its violation report does not show). Given every
  guide it kept `route_9`'s shorts through 61 passes. In a new session,
  18 nets routed clean in 7 passes, while 213 to 425 nets converged slowly
  (206 violations after 14 passes) or met DRT-1231 (see the record of
  `route_10`). The repair sees the changed nets on wire-load models
  (EST-0027), and in `route_7` the routes then took 13.7 ps of the setup
  it gained. FF hold is repaired by threshold voltage swaps alone
  (`flow/lib/eco_hold.tcl`), which keep the routes. The routing of every
  net after the SS ECO (`eco_route`, from `642a10f`), that stage and the
  SS setup swaps after it (`eco_setup`) have not yet run to their end on
  a routed block.
- The scan enable tree's leaf nets carry up to 141 loads, and their SE
  pins are over the 320 ps slew limit at every corner (97 pins at SS in
  `route_7`, 94 after detailed routing in `route_8`). The ECO splits such
  nets into groups of at most 32 loads behind copies of their driver,
  which `route_8` did on four nets but did not finish.
- From global routing on, `route_7` did not repeat `route_6`, although
  every input and the thread count were the same. Placement and the tree
  stage repeated exactly.
- The placement density also sizes the floorplan's east region, so the
  change from 0.65 to 0.60 moved the wall 2.5 um west. The two were not
  tried apart.
- One mutant survives the design's own bench and its extra runs: the map
  decode gate's enable in the crossbar with its valid term stuck at 1
  (`crossing_valid[1] && phase >= 5'd6` in `rtl/ring_crossbar.sv`, drawn
  again by `route_7`'s sign-off run). It
  only adds clock pulses to the one-hot select registers outside the read
  window, which are reloaded before every use, so no output can show it.
- The timing models are written against clk_core alone, because the tool
  writes no arcs against the block's own generated clocks; the chip must
  set the multicycle paths that the integration notes give.
- Five paths from the `crossing_strobe` input to registers east of the
  table wall keep less than a tenth of the period at placement; their
  budget is the port's.
- The bench runs at N = 8 only in CI. At N = 4 the rank writes commit
  at 66 + l, two cycles later, so the `restart` run has cases of its own
  there (`restart_n4`); on a copy of the RTL with N = 4 all 17 runs pass
  at latency 56 with `restart_n4` in place of `restart`. No target keeps
  that copy.
- The scan shift simulation's cells have no real timing, and it checks
  shift, not capture.
- The clock report judges insertion on the mean of early and late latency
  at each register, and finds exchanging pairs by tracing logic, which
  cannot rule out a path dead by logic state.
- The clock gates of the data path are not forced open in reset. Only the
  crossbar map's registers have a reset value, and their gates are open in
  reset.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rct_slice` |
| `sim/` | simulation model of the SRAM macro with plain overwrite |
| `tb/` | self-checking testbench, 17 runs selected by `+test=NAME` (12 in the bench check, 5 more in coverage and mutants), and `restart_n4` for N = 4 |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated run cases, the four-state and scan shift simulations, and the bad inputs of the project's checks |
| `constraints/` | SDC for the functional and the shift mode |
| `flow/` | Tcl flow library (`flow/lib/`) and the block's setup, floorplan, power grid, clock, routing and finish settings (`flow/rct_slice/`) |
| `scripts/` | floorplan and scan target check, clock tree report, CI and sign-off steps |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `views/` | abstract, timing models and pin order table of the routed block, generated by `make views` |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
Python 3 and make, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (`signoff --only lock,design,bench,coverage,mutants`), the four-state simulation, the flow through detailed placement with the floorplan and scan check, and `signoff --early` on the placed database |
| `make signoff` | the block from a clean checkout to GDS and its views, the whole `signoff run`, and the project's own scripts: scan shift simulation (and its broken and swapped chains), four-state simulation, clock tree report (and its late register), final report with the SLVT limit (and a 1% limit that must fail) |
| `make place` | synthesis, floorplan, scan replacement, global placement, scan stitching, detailed placement and placement repair, into `build/rct_slice/` |
| `make final` | clock tree, scan restitching by clock leaf, repair after the tree, global routing, detailed routing with the SS ECO in the router's session, a routing of every net after it in a new session, the FF hold swaps, the SS setup swaps, fill, and the database, netlist, DEF and GDS in `build/rct_slice/final/` |
| `make views` | the views for the chip in `build/views/` from the database of `make final`: GDS, abstract, timing models at SS, TT and FF, netlists, SPEF, SDC, pin order table and skew report |
| `make update-views` | copies the abstract, the timing models and the pin order table from `build/views/` into `views/`, where they are committed |
| `make detail_route` | detailed routing, then in the router's session the SS ECO on the extraction of its routes: repeaters on clock nets over the slew limit, wide signal nets over it split into groups of at most 32 loads, slew, setup and hold repair; the changed nets lose their wires |
| `make eco_route` | every net routed again from its global route in a new session after the SS ECO; fails on any router or antenna violation or unrouted net |
| `make eco` | FF hold repair on the routed database by swaps to a slower threshold voltage along each failing endpoint's worst hold path, which keep every route (swapped cells are kept from the SS swaps after it) |
| `make eco_setup` | SS setup repair on the routed database by threshold voltage swaps alone, which keep every route (not yet run) |
| `make reports`, `make route-reports` | cell counts, utilization, SLVT share, timing by path class and the layout picture, after placement and after routing |
| `bash tests/scan_shift/run.sh [--broken \| --swapped] [--chains RECORD] NETLIST` | the scan shift simulation through all 16 chains against the restitch stage's chain record (Icarus, about 3 minutes); the broken and swapped copies must fail |
| `bash tests/cases/corner_mix/run.sh` | the small case that shows the timer taking SS delays for a generated clock's capture path at FF when both corners are loaded |
| `bash scripts/clock_report.sh [DATABASE]` | insertion delay and skew by clock and between clocks, at SS and FF, each corner in its own session |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make fourstate` | the four-state simulation alone |

Each flow stage is rerun only when the content of its inputs changes.
`build/` may be a link to a cache folder. The flow runs at a fixed 8
threads (`THREADS`) and the detailed router at 14 (`ROUTE_THREADS`), since
placement repeats only at one thread count.
