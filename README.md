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

The picture is the block of run `route_20` after detailed routing and
fill: the link receivers and staging at the west edge, the crossbar,
the wall of twenty tables, then the tower grid, isolation, selection and
sort beside the two rank tables at the east edge.

**Status: not signed off.** The block is signed off when one `make
signoff` from a clean checkout ends in SIGNOFF PASS and the project's own
scripts pass.

The latest run is `route_20` (`runs/route_20.rst`): `make signoff
--record` from an empty build folder in a clean clone of `4f53bb7`,
moved during detailed routing to `9fcc8d7`, whose only change is the
cell ECO stage's repeater on slow clock branches; that stage started
after the move, so every stage ran with the content of `9fcc8d7`. Every
database up to the routing of every net came out equal byte for byte to
`route_18`'s. Its sign-off step ended in **SIGNOFF PASS**, 29 checks
passed, in both modes: setup +5.7 ps at SS, hold +6.9 ps at FF, every
slew, capacitance and fanout limit, clock-pin slew (41.4 ps at worst at
TT), DRC, LVS, IR drop, and the gate-level simulations of the routed
netlist among them. Of the project's scripts, the clock report misses 3
of its 26 figures, all of clk_core at SS (insertion 438.7 ps against
350, skew 95.9 and pairs 87.6 ps against 80); clk_half now meets its
insertion and skew (417.7 and 78.8 ps at SS), and every FF figure and
the skew between clk_core and clk_half at exchanging pairs are met
(50.5 ps at SS, 36.4 ps at FF). The other 12 steps passed. The clock
report's misses are listed in `signoff/pending`, with their cause. The
views in `views/` and the picture above are `route_20`'s.

Release 1.0 was made from run `route_13` at commit `88c8f2f`. `make ci`
(`.ci/run` on a clean clone of `9fcc8d7` with an empty HOME) passed, 7
of 7 steps, in about 15 minutes; the commits after it change only the
records, the views, the picture, the pending list and the docs.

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
- A later change (`82ac311`) gives every pipeline stage its own phase,
  so a realignment restarts only the strobe phase and each crossing inside
  the block finishes on its own timing. The configuration decoder times its commits on
  the bank crossing's own time, and the crossing in stage 0 at the
  realignment carries the error triple of the crossing at S.
- The result queue holds eight words (`QUEUE_DEPTH` in
  `rtl/result_output.sv`). Realignments 30 to 33 cycles apart each add an
  error triple and take launch slots, so words of one interval can still
  wait when the next crossing stages six. `model/queue_bound.py` walks
  every state that the clock control reaches under any sequence of
  one-cycle strobes, with the queue's word count, and finds at most seven
  words after a staging at N = 4 and 8 (N = 16 stages as N = 8) and no
  exact crossing staged behind a waiting word. It is a model of
  `clock_control` and `result_output` written by hand, not a proof on the
  RTL; `realign_close` and the three `realign_close_random` runs drive
  such sequences through the RTL.

## Targets and results

Each figure names its run and the commit of its RTL. `route_20` is the
latest block read by the whole `signoff run` of a `make signoff`, of the
current RTL (`eecaa16`) with the flow of `9fcc8d7`, from an empty build
folder; its stages up to the routing of every net equal `route_18`'s
(flow of `fd5fcdd`), so a figure of those stages names `route_18`. The
function figures marked "current RTL" are of `eecaa16`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 crossing per 28 core cycles | 28 | bench `workload`, current RTL |
| Latency, last word at the west pins to last result word | constant, at most 68 core cycles | 48 in the 12 runs of the bench check, link skews 0 to 4, and in the 14 further runs; 56 at N = 4 in the realignment runs | bench on the current RTL |
| Latency on the routed netlist | as on the RTL | gate-level simulation of the synthesized and the routed netlist: 24 of 24 items passed | `route_20`, `signoff run` |
| Setup, SS, 5% OCV, 30 ps uncertainty | met | met in func and shift at SS, TT and FF, worst +5.7 ps at SS (crossbar select register to table 13's selected word) | `route_20`, `signoff run` |
| Setup across the table wall at placement | a tenth of the period, 94.1 ps | every register-to-register path over it; 4 paths from the `crossing_strobe` port under it (worst +63.8 ps) | `route_6` placement, repeated by `route_7` |
| Hold, 8 ps uncertainty | met at SS and FF | met in func and shift at SS, TT and FF, worst +6.9 ps at FF (+15.1 at TT, +15.7 at SS) | `route_20`, `signoff run` |
| Insertion delay | 350 ps core, 420 ps divided | **missed** at SS for clk_core: latest 438.7, 417.7, 363.8 ps (core, half, quarter), mean 371.1, 370.4, 349.7; met at FF: latest 265.2, 242.5, 222.7 (`route_18`: half 436.2 at SS; `route_14`, previous RTL: 444.8 and 421.3) | `route_20`, clock report |
| Skew within a domain | 80 ps | **missed** at SS for clk_core: 95.9 (core), 78.8 (half), 20.4 (quarter); met at FF: 66.3, 41.2, 15.9 (`route_18`: half 97.4 at SS; `route_14`: SS 96.6 and 82.0) | `route_20`, clock report |
| Skew between domains | 80 ps at register pairs that exchange data | met: core and half SS 50.5, FF 36.4; core and quarter SS 50.4, FF 31.8 | `route_20`, clock report |
| Starting utilization | 54% | 54% for the frozen netlist, which set the outline (the die area is a locked goal); 55.0% for the current netlist in that outline, taps included (54.3% before the per-stage phases and the six-word result queue) | floorplan check in CI at `9206926` |
| Outline | about 2:1, west to east; die 35,795 to 35,810 um2 | core 260.9 x 124.2 um, die 269.5 x 132.8 um (35,802 um2, 2.03) | `route_20`, `signoff run` (goals) |
| Macro area | 7,724 to 7,726 um2 | 7,725 um2 | `route_20`, `signoff run` (goals) |
| SLVT share | at most 35% of cells | 8.3% of standard cells after routing (6.0% of their area) | `route_20`, final report |
| Placed instances | about 50,000 | 83,056 after routing (76,856 standard cells, 6,178 taps, 22 macros); 67,761 after placement in `route_8` | `route_20`, final report |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | function checks on the current RTL |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30 and 18 of 20 control mutants caught (two survivors, see the weaknesses) | function checks on the current RTL |
| Global routing overflow | none | 0, after 10 extra passes | `route_18` |
| Detailed routing and antennas | clean | 0 router violations after 17 passes, and again after 16 passes of the routing of every net after the SS ECO and after the cell ECO's routing of 7 nets in `route_20`; the router's rule check in sign-off passed, 0 opens and 0 shorts | `route_18`, `route_20`, `signoff run` |
| DRC and LVS | no class of error beyond a stock block's | the deck's rules passed on the 76 windows it ran, and the layout check traced every wire and cell of the database in the GDS | `route_20`, `signoff run` |
| Static IR drop | 3% per rail at 2 mW per SRAM | VDD 6.75 mV (0.96%), VSS 7.46 mV (1.07%), estimate: typical-only SRAM view | `route_20`, `signoff run` |
| Slew | 320 ps data, 60 ps clock at TT | met in both modes at SS, TT and FF; clock pins at most 41.4 ps at TT (`route_18`: 72.4 ps on two core bank registers of one leaf net, before the cell ECO held clock-pin slew) | `route_20`, `signoff run` |

The clock figures come from `scripts/clock_report.sh` on the routed
database with parasitics extracted by OpenRCX, each corner in its own
session. The tables' timing rests on the SRAM's typical-only view, with
a 10% derate on its delay arcs and on its setup and hold checks, each in
the direction that tightens, so every slack at a table pin is an estimate.

The first placement (`place_1`) had 96,161 instances. The crossbar was
then rebuilt as a one-hot AND-OR select, which gave `place_2`. At the
same synthesis settings N = 4 comes about 1,400 cells (2%) nearer 50,000
than N = 8, for 8 more cycles of latency; the block stays at N = 8, since
neither is near 50,000 and the difference is smaller than what the clock
tree and hold repair add.

## Exit criteria

| Criterion | State | Run |
|---|---|---|
| 1. Same latency, within 68 core cycles, for link skews 0 to 4, on RTL and on the routed netlist | met on the current RTL (48 cycles in every run) and by the gate-level simulation of the routed netlist of `route_20` (24 of 24 items, `skew0`, `skew4` and `skewmix` among them; `route_7`, `route_8`, `route_11` to `route_14`, `route_16` and `route_18` the same) | bench on the current RTL; `route_20`, `signoff run` |
| 2. Cross-domain skew within 80 ps at SS and FF, by a script on the routed database | met: clk_core and clk_half 50.5 ps at SS, 36.4 ps at FF; clk_core and clk_quarter 50.4 and 31.8 ps | `route_20`, `scripts/clock_report.sh` |
| 3. Sign-off in both modes | not met (the block is not signed off): `route_20`, a `make signoff` from an empty build folder, ended its sign-off step in SIGNOFF PASS in both modes, and the clock report misses 3 of its figures (clk_core at SS) | `route_20` |

## Views and release

`make views` builds the chip's views from the final routed database, and
`views/` holds the committed abstract, timing models and pin table.

**Release 1.0** is commit `88c8f2f` with the block of run `route_13`
(`runs/route_13.rst`). `signoff run signoff/rct_slice.toml --release` on
that commit and that run's build folder ended in **SIGNOFF PASS**, 30
checks passed (`record` among them, 20 of 20 figures equal to
`runs/signoff.csv`), `frozen`, `antenna`, `levels` and `faults` not
applicable, in 1,103 s. The views delivered, all from `route_13`:

- GDS with fill, as signed off (`build/views/rct_slice.gds`, not
  committed).
- Abstract `views/rct_slice.lef`: outline, pins with layers and shapes,
  obstructions by layer, supply pins on M7.
- Timing models `views/rct_slice_SS.lib`, `_TT.lib`, `_FF.lib`, func
  mode, from the routed block with extracted parasitics, each corner in a
  session of its own; equal to the rebuilt ones (`rebuilt`, 5 of 5).
- Netlist with and without physical cells and SPEF at each corner
  (`build/views/`, not committed).
- SDC for func and shift as signed off (`build/views/`), applied as the
  integration notes give.
- Pin order table `views/rct_slice_pins.txt`, generated by
  `scripts/pin_order.tcl`.
- Skew report `build/views/clock_report.txt`: the clock report at SS and
  FF, which misses 11 of its figures (`runs/route_13.rst`).

Since the release, `views/` holds the abstract, timing models and pin
table of `route_20`, whose sign-off step passed and whose clock report
misses targets (see the status); the pin
order table gives every pin's position. The release's own views are
those of commit `88c8f2f`. No release has been made from a later run.

## Known weaknesses

- A detailed router started in a new session on a routed database of
  this block, with other nets' wires kept, can stop on DRT-1231 (a pin
  without access point): `readback_table[0]/SE` in `route_9`,
  `u_ring_crossbar.bank[155]/SE` in `route_10`. The `eco_route` stage
  therefore keeps no wire.
- The clock tree misses insertion and skew at SS on clk_core (run
  `route_20`: latest register 438.7 ps against 350, skew 95.9 ps and
  pairs 87.6 ps against 80; every FF figure met). The latest clk_core
  sinks are the table clock pins: each hangs behind two BUFx16f below a
  fourth-level buffer of the register tree, 88 ps below it at SS where a
  register's leaf buffer adds about 40 ps. The earliest clk_core register
  is at 342.8 ps, so this tree cannot meet the 350 ps insertion. clk_half
  meets its targets in `route_20` (417.7 ps, skew 78.8 ps at SS) only
  through the cell ECO's repeater on one slow branch (next item).
  Earlier trees: 13 misses (`route_8`), 8 (`route_11`), 12
  (`route_12`), 11 (`route_13`), 6 (`route_14`), 10 (`route_16`), 5
  (`route_18`), 3 (`route_20`); in `route_16` the global routes of wide
  core bank tree nets detoured around the crossbar, which the copies of
  the wide bank feeds mended.
- Slow clock branches are mended after routing only by the cell ECO
  stage: a load inside the tree whose edge at SS is over 100 ps and 60 ps
  slower than its driver's gets a BUFx12f halfway along the straight
  line to it. In `route_18` the route of link 9 frame 0's feed copy ran
  128 um for about 75 um of Steiner length, around the east side of
  table 0, and its three registers were the latest of clk_half (436.2
  ps); in `route_20` the repeater took them to 414.9 ps. The rule sees
  only the edge at the branch's end: a detour that leaves the edge under
  100 ps but its clock late is not found, and the repeater adds a stage
  where the detour does not return. Its limits were set from one routed
  block, on which they select that one branch.
- Clock-pin slew is held after routing only by the cell ECO stage, at
  SS against the 60 ps limit that the sign-off run applies at TT. In
  `route_18`, before the stage did so, the route of one leaf net below
  core bank 7's gate reached two of its eight registers, 16 to 20 um
  west of the rest, 14 to 24 ps late and with 72.4 ps of slew at TT;
  every other clock pin was at 40.1 ps or less. The stage puts such
  pins behind a new leaf buffer at their centre, so their clock comes
  one buffer later than the rest of their leaf's (`route_19`: 11.0 ps of
  slew, 20.2 ps later at TT).
- Routing takes 50 to 66 ps of setup from the crossbar's select paths
  at SS: global routing gave +5.7 ps in `route_8`, +13.1 in `route_9`,
  +15.9 in `route_10` and +4.7 in `route_11`, which the routes took to
  -11.2, -24.2, -23.7 and -44.5 ps. The worst paths run from the one-hot
  select registers through the crossbar's and-or to the per-table
  selected words; in `route_11` the worst of them lost 88.6 ps, on long
  nets behind small drivers whose routed capacitance came out 15 to 28%
  over the estimate. `route_12` repaired setup at global routing with a
  60 ps margin (+60.2 ps there), and the routes took it to -6.2 ps, which
  the SS ECO and one swap mended (+7.6 ps at sign-off); in `route_13`
  +60.4, -5.0 and +9.6 ps, in `route_14` +61.9, -6.7 and +3.1 ps, in
  `route_16` +60.1, -25.3 and +6.7 ps, in `route_18` +60.4, -22.0 and
  +6.3 ps, in `route_20` +60.4, -22.0 and +5.7 ps.
- After the routing of every net, `make eco_repair` adds delay cells for
  hold at FF and sizes up, copies or splits the drivers of nets within 5%
  of the slew limit at SS or FF, and routes only the nets that changed in
  the same session, in two rounds. Its plan pass times FF alone and tries
  the delay cells on the extracted routes; its edit pass times SS alone,
  so the setup cost of the delay cells is printed but not repaired there
  (the SS swap stage follows). The router may reroute neighbours of the
  changed nets: in `route_17` one round left a flop's output net, on
  neither list before, at 407.2 ps at SS, and the second round is there
  for such nets. A round with nothing to repair keeps every route. In
  `route_18` the first round copied one buffer for slew and the second
  found nothing to repair; in `route_20` the first round also moved two
  clock pins and put a repeater on one clock branch (7 nets routed), and
  the second found nothing.
- The detailed router at 14 threads printed other violation counts in
  its first passes of `route_20` than in `route_18` (60,835 against
  51,271 in the first), from equal global routes, and then the same
  counts and a byte-equal database. The databases of the two runs were
  compared by SHA-256 after every stage up to `eco_route`; a run at
  another thread count was not compared.
- The ECO ran to its end for the first time in `route_11`: the SS ECO in
  the router's session, then every net routed again in a new session
  from its global route (0 violations in 15 passes, 70 minutes at 14
  threads, as long again as the first routing), then threshold voltage
  swaps for FF hold and SS setup, which keep the routes. The SS ECO
  judges its repairs on the first routing's extraction with the changed
  nets on wire-load models (EST-0027); the second routing moved setup
  from +1.6 ps on those estimates to -0.18 ps, which one swap mended.
  Routing only the changed nets failed in `route_8` to `route_10`
  (shorts kept in the router's session, neighbour nets ripped up and
  left unrouted, DRT-1231 in a new session).
- `repair_timing -sequence vt_swap` crashed with signal 11 in the
  global router's dirty-net callback on a routed database with no
  global routes loaded (`route_11`), so the SS setup stage swaps with
  `replace_cell` along each endpoint's worst path, like the FF stage.
- Shift mode is repaired for hold at global routing only, in sessions
  that read the shift SDC with a run-time copy of the kit's sequential
  Liberty whose clock gates' `when` conditions are taken out, as the
  sign-off run's copy has them; with the kit's files OpenSTA passes no
  edge through a clock gate whose `SE` is held at 1, and every gated
  register goes untimed. The FF swaps and the SS ECO after routing time
  the functional SDC only. Up to `route_11` the flow did not time shift
  mode at all, and read its SDC before the clocks were propagated, so
  that `at_mean_arrival` tied the port delays to arbitrary register clock
  pins (the link inputs: +37.0 ps in the flow, -12.3 ps at sign-off at
  FF; -30.4 ps at SS in shift mode). `route_12` met them in both modes.
- Scan enable pins were over the 320 ps slew limit up to `route_12`
  (25 pins at SS and 53 at FF, worst 350.0 ps), on scan enable nets of 39
  to 103 loads that met the limit after the first routing and missed it
  after the second. `route_13`'s SS ECO split every scan enable net of
  more than 32 loads and its sign-off found no pin over the limit. The
  shift-mode sessions at global routing repair hold only: three pins of
  one crossbar read-row path stood at 366 ps in shift mode at SS there
  in `route_13`, and no later stage times shift mode for slew; the
  sign-off found none over the limit.
- Runs did not repeat from the tree stage on: the tree and restitch
  stages sorted lists of database objects, whose Tcl names hold their
  addresses, so the feed buffers went in in another order in each run
  (`route_11` against `route_10`: same placement byte for byte, global
  routing setup +4.7 against +15.9 ps). They sort by name since
  `06b4648`; two runs of those stages from one placement then gave
  identical databases, and `route_12` is the first routed run with it.
- The placement density also sizes the floorplan's east region, so the
  change from 0.65 to 0.60 moved the wall 2.5 um west. The two were not
  tried apart.
- A mutant survives the design's own bench and its extra runs: the map
  decode gate's enable in the crossbar with its valid term stuck at 1
  (`crossing_valid[1] && phase >= 5'd6` in `rtl/ring_crossbar.sv`, drawn
  again by `route_7`'s sign-off run). It
  only adds clock pulses to the one-hot select registers outside the read
  window, which are reloaded before every use, so no output can show it,
  and no bench, which sees only the ports, can catch it. The sign-off's
  own proof of that does not end within its time on this design, so it
  counts the mutant as a survivor (18 of 20 with the one below, against a bar of 14).
  `tests/decode_window/run.sh` proves the two facts that make the mutant
  harmless: by induction on `clock_control` as written, the selected-word
  enable is high only in a cycle after the one-hot select enable was high;
  and in the crossbar, the one-hot select registers are clocked through
  the gate on that enable alone and reach no port, instance or register
  but the selected-word registers. A select enable that is high in more
  cycles therefore changes no output. The proof is the project's own, not
  a test that kills the mutant; it runs in `make ci` and `make signoff`,
  and fails on its two bad inputs.
- A second control mutant survives the sign-off's mutation check, which
  runs at N = 8: the live copy of the threshold shadows with its
  condition stuck at 1 (`time_now == 7'd61` in `rtl/config_decoder.sv`),
  which makes a threshold write live at its commit instead of at t = 62.
  At N = 8 and 16 the isolation sweep's last step (edge 51) uses the
  value held after edge 50, before the earliest commit (link 0 at edge
  50) could go live, and the next crossing reads the thresholds only
  after t = 62, so no port shows it. At N = 4
  the sweep runs to t = 59; `threshold_commit` fails there on the
  mutated RTL and passes on the RTL, in `make realign-sweep`.
- The error triples of a run of realignments carry no defined contents,
  so the bench cannot see their order among themselves, nor a lost triple
  together with a repeated one that is not next to it. Their order is
  checked only against the exact crossings around the window. The
  `realign_close` runs keep the status counters off the result words, so
  counters under close realignments are not checked.
- The timing models are written against clk_core alone, because the tool
  writes no arcs against the block's own generated clocks; the chip must
  set the multicycle paths that the integration notes give.
- Five paths from the `crossing_strobe` input to registers east of the
  table wall keep less than a tenth of the period at placement; their
  budget is the port's.
- The sign-off command's bench runs at N = 8 only. `make realign-sweep`
  (in `make ci` and `make signoff`) runs the realignment runs and
  `threshold_commit` at N = 4, 8 and 16 on the RTL elaborated at each N;
  the other runs are not kept at N = 4 or 16 by any target. At N = 4 the
  rank writes commit at 66 + l, two cycles later, so `restart` and
  `realign_rank` have cases of their own there (`restart_n4`,
  `realign_rank_n4`).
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
| `tb/` | self-checking testbench, 26 runs selected by `+test=NAME` (12 in the bench check, 14 more in coverage and mutants), and `restart_n4`, `realign_rank_n4` and `realign_close_n4` for N = 4 |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated run cases, the four-state and scan shift simulations, the crossbar decode window proof, and the bad inputs of the project's checks |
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
| `make ci` | the test command: function checks (`signoff --only lock,design,bench,coverage,mutants`), the four-state simulation, the crossbar decode window proof and its two bad inputs, the realignment runs at N = 4, 8 and 16, the flow through detailed placement with the floorplan and scan check, and `signoff --early` on the placed database |
| `make signoff` | the block from a clean checkout to GDS and its views, the whole `signoff run`, and the project's own scripts: scan shift simulation (and its broken and swapped chains), four-state simulation, the crossbar decode window proof (and its late select window and its select that drives a port), the realignment runs at N = 4, 8 and 16, clock tree report (and its late register), final report with the SLVT limit (and a 1% limit that must fail) |
| `make place` | synthesis, floorplan, scan replacement, global placement, scan stitching, detailed placement and placement repair, into `build/rct_slice/` |
| `make final` | clock tree, scan restitching by clock leaf with chain ends near their clock's mean, repair after the tree, global routing with hold repaired in both modes, detailed routing with the SS ECO in the router's session, a routing of every net after it in a new session, the cell ECO for FF hold and slew with the changed nets routed again, the FF hold swaps, the SS setup swaps, fill, a check that every supply pin is on a net, and the database, netlist, DEF and GDS in `build/rct_slice/final/` |
| `make views` | the views for the chip in `build/views/` from the database of `make final`: GDS, abstract, timing models at SS, TT and FF, netlists, SPEF, SDC, pin order table and skew report |
| `make update-views` | copies the abstract, the timing models and the pin order table from `build/views/` into `views/`, where they are committed |
| `make detail_route` | detailed routing, then in the router's session the SS ECO on the extraction of its routes: repeaters on clock nets over the slew limit, wide signal nets over it and every scan enable net of more than 32 loads split into groups of at most 32 loads, slew (20% under the limit), setup and hold repair; the changed nets lose their wires |
| `make eco_route` | every net routed again from its global route in a new session after the SS ECO; fails on any router or antenna violation or unrouted net |
| `make eco_repair` | two rounds of delay cells for hold at FF, stronger, copied or split drivers for slew at SS and FF, and a leaf buffer for clock pins within 5% of the 60 ps clock-pin slew limit at SS, on the routed database, each planned at FF and applied at SS, with the changed nets routed again in the same session; fails on any router or antenna violation or unrouted net |
| `make eco` | FF hold repair on the routed database by swaps to a slower threshold voltage along each failing endpoint's worst hold path, which keep every route (swapped cells are kept from the SS swaps after it) |
| `make eco_setup` | SS setup repair on the routed database by swaps to a faster threshold voltage along each endpoint's worst path, which keep every route; clears the FF stage's dont_touch marks |
| `make reports`, `make route-reports` | cell counts, utilization, SLVT share, timing by path class and the layout picture, after placement and after routing |
| `bash tests/scan_shift/run.sh [--broken \| --swapped] [--chains RECORD] NETLIST` | the scan shift simulation through all 16 chains against the restitch stage's chain record (Icarus, about 3 minutes); the broken and swapped copies must fail |
| `bash tests/cases/corner_mix/run.sh` | the small case that shows the timer taking SS delays for a generated clock's capture path at FF when both corners are loaded |
| `bash scripts/clock_report.sh [DATABASE]` | insertion delay and skew by clock and between clocks, at SS and FF, each corner in its own session |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make fourstate` | the four-state simulation alone |
| `make realign-sweep` | `realign`, `realign_count`, `realign_rank`, `realign_rows`, `realign_rows_restart`, `threshold_commit`, `realign_close` and `realign_close_random1` to `3` at N = 4, 8 and 16 (Icarus on the RTL elaborated by `read_slang` at each N, about 3.5 minutes) |
| `bash tests/decode_window/run.sh [--crossbar FILE]` | Yosys proof that the crossbar's one-hot select registers are read only in the cycle after they load (seconds); `make check-decode-window-bad check-decode-window-structure-bad` runs it on its two bad inputs, which must fail |

Each flow stage is rerun only when the content of its inputs changes.
`build/` may be a link to a cache folder. The flow runs at a fixed 8
threads (`THREADS`) and the detailed router at 14 (`ROUTE_THREADS`), since
placement repeats only at one thread count.
