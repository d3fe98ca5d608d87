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

The picture is the block of run `route_3` after detailed routing and
fill: the link receivers and staging at the west edge, the crossbar, the
wall of twenty tables, then the tower grid, isolation, selection and sort
beside the two rank tables at the east edge. The current RTL places the
same way.

**Status: not signed off, and the current RTL is not yet routed.** The
RTL changes after the freeze, each for a timing report (below), were
taken through placement, the clock tree and global routing in run
`route_5` (RTL of `635734c`, flow of `f86bdb9`): global routing cleared
overflow, and its last repair session ended with SS setup at +0.9 ps and
hold at +13.2 ps at SS and +11.3 ps at FF on global-route parasitics,
with 22 clock pins over the slew limit. Its detailed routing did not
converge: it had 704 violations after twelve passes (`route_3` had 0),
most of them in one 20 um square of the crossbar's core bank where the
one-hot select nets and their buffers meet the and-or of all twenty
tables (`runs/route_5.rst`). Run `route_6` (flow of `d2c887b`) places
at a density of 0.60 instead of 0.65 and splits the widest clock
branches: global routing cleared overflow, with SS setup at +2.7 ps,
hold at +10.6 ps at SS and +17.6 ps at FF, 7 clock pins over the slew
limit, and no square of the core bank busier than the busiest of
`route_3` (`runs/route_6.rst`). Its detailed routing had 20,959 violations
after two passes (`route_3`: 19,859) and was still running when this
was written. So no routed database, GDS or sign-off run of
the current RTL exists. The last routed
block is that of run `route_3`, on the frozen RTL (`fa8e3e8`): it routed
with no violations, and the whole `signoff run` on it ended in SIGNOFF
OPEN, with 26 checks passed and slack (SS setup -193.0 ps across the
table wall), electrical (slew) and clocks open. What is open stands in
`signoff/pending`, the project's own scripts under keys without a colon.
`make ci` passed on a fresh clone of `89d0725` with an empty HOME in
17.2 minutes at its default 8 threads on an otherwise idle machine (the
aim is 20).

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

Each figure names its run and the commit of its RTL: `route_5` and
`route_6` are the current RTL (`635734c`), `route_6` with the current
flow, and `route_3` the frozen one (`fa8e3e8`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 crossing per 28 core cycles | 28 | bench `workload`, current RTL |
| Latency, last word at the west pins to last result word | constant, at most 68 core cycles | 48 in the 12 runs of the bench check, link skews 0 to 4, and in the 5 further runs | bench on the current RTL |
| Latency on the routed netlist | as on the RTL | 48 in all 48 runs (12 runs, each from all ones and three random starts), link skews 0, 4 and mixed | `route_3`, `signoff run` |
| Setup, SS, 5% OCV, 30 ps uncertainty | met | placement +63.8 ps; global route +2.7 ps | `route_6` |
| | | routed: -193.0 ps, TNS -4,589 ps, 106 of 21,368 endpoints | `route_3`, `signoff run` |
| Setup across the table wall at placement | a tenth of the period, 94.1 ps | every register-to-register path over it; 4 paths from the `crossing_strobe` port under it (worst +63.8 ps) | `route_6` |
| Hold, 8 ps uncertainty | met at SS and FF | global route: SS +10.6 ps, FF +17.6 ps | `route_6` |
| | | routed: SS met; FF -4.7 ps on 9 endpoints (12 in shift) | `route_3`, `signoff run` |
| Insertion delay | 350 ps core, 420 ps divided | tree stage, SS: latest 597.7, 519.3, 465.1 ps (core, half, quarter), mean 487.5, 465.8, 461.5; FF latest 397.7, 344.1, 294.0 | `route_6`, clock report |
| Skew within a domain | 80 ps | tree stage, SS: 158.6 (core), 69.7 (half), 7.4 (quarter) | `route_6`, clock report |
| Skew between domains | 80 ps at register pairs that exchange data | tree stage, SS: 81.0 (core and half), 40.0 (core and quarter) | `route_6`, clock report |
| | | tree stage, SS: 51.8 (core and half), 74.3 (core and quarter) | `route_5`, clock report |
| Starting utilization | 54% | 54% for the frozen netlist, which set the outline; 54.3% for the current netlist in that outline, taps included | floorplan check, `route_6` |
| Outline | about 2:1, west to east; die 35,795 to 35,810 um2 | core 260.9 x 124.2 um, die 269.5 x 132.8 um (35,802 um2, 2.03) | `route_6` |
| Macro area | 7,724 to 7,726 um2 | 7,725 um2 | `route_6` |
| SLVT share | at most 35% of cells | 8.6% of standard cells after placement | `route_6` |
| Placed instances | about 50,000 | 67,761 after placement | `route_6` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | function checks on the current RTL |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 19 of 20 (the survivor cannot be seen at the outputs, see the weaknesses) | function checks on the current RTL |
| Global routing overflow | none | 0, after 11 extra passes | `route_6` |
| Detailed routing and antennas | clean | 0 router violations after 12 passes, 0 antenna violations | `route_3` |
| | | 704 router violations after 12 passes, not converged | `route_5` |
| DRC and LVS | no class of error beyond a stock block's | pass (DRC on 76 of 378 windows drawn by the command) | `route_3`, `signoff run` |
| Static IR drop | 3% per rail at 2 mW per SRAM | 7.46 mV, 1.07% (estimate: typical-only SRAM view) | `route_3`, `signoff run` |
| Slew | 320 ps data, 60 ps clock at TT | global route, SS: 7 clock pins over 320 ps, worst 557.2 ps | `route_6` |
| | | routed: data 826 pins over at SS, worst 560 ps; clock 1,209 pins over at TT, worst 367.7 ps | `route_3`, `signoff run` |

The clock figures of `route_5` and `route_6` come from `scripts/clock_report.sh
--estimate` on the tree stage's database (placement parasitics), and
those of `route_3` from the same script on the routed block with
parasitics extracted by OpenRCX. The tables' timing rests on the SRAM's
typical-only view with a 10% derate.

The first placement (`place_1`) had 96,161 instances. The crossbar was
then rebuilt as a one-hot AND-OR select, which gave `place_2`. At the
same synthesis settings N = 4 comes about 1,400 cells (2%) nearer 50,000
than N = 8, for 8 more cycles of latency; the block stays at N = 8, since
neither is near 50,000 and the difference is smaller than what the clock
tree and hold repair add.

## Exit criteria

| Criterion | State | Run |
|---|---|---|
| 1. Same latency, within 68 core cycles, for link skews 0 to 4, on RTL and on the routed netlist | met on the current RTL (48 cycles in every run) and on the frozen RTL's routed netlist (48 in all 48 gate-level runs); not yet run on a routed netlist of the current RTL | bench on the current RTL; `route_3`, `signoff run` |
| 2. Cross-domain skew within 80 ps at SS and FF, by a script on the routed database | not met on the last routed block (clk_core and clk_half 124.6 ps at SS, 102.8 ps at FF); at the tree stage of the current RTL 81.0 and 71.3 ps, with skew inside clk_core still 158.6 ps (`route_5`: 51.8 and 64.0 ps, 198.9 ps) | `route_3`, `route_5` and `route_6`, `scripts/clock_report.sh` |
| 3. Sign-off in both modes | not met: SIGNOFF OPEN on the frozen RTL's block; no sign-off run of the current RTL | `route_3`, `signoff run` |

## Views and release

`make views` builds the chip's views from the final routed database, and
`views/` holds the committed abstract, timing models and pin table. The
committed views were generated from run `route_3`, the frozen RTL's
routed block, because no routed block of the current RTL exists yet; the
sign-off run's `rebuilt` check will compare them with views rebuilt from
the current RTL and fail until they are generated again. Release 1.0 has
not been made: it needs a routed database of the current RTL, and the
release bars admit no open item.

## Known weaknesses

- The clock tree misses insertion at SS on every clock and the skew
  inside clk_core (run `route_6` at the tree stage: latest registers 598,
  519 and 465 ps against 350 and 420, clk_core skew 158.6 ps against 80).
  The tree builder still pads the ungated register branch with delay
  buffers to match the data-path and divided-clock gates, which sit under
  four levels of the gate tree, and the table clock pins are the earliest
  clk_core sinks. Giving the gates their own branch from the root
  multiplexer, or cloning them beside their registers, is the next change;
  the plan's Clocking section gives the budget.
- Global routing lays some clock nets longer than the tree's estimate.
  The repeaters on the widest branches took the clock pins over the
  320 ps slew limit at SS from 22 (`route_5`) to 7 (`route_6`, up to
  557.2 ps), on staging registers behind the frame gates, whose leaves
  the 80 um rule does not reach. The ECO splits clock nets that still
  miss, which has not yet run on a routed block. Hold at FF needed 5,589
  delay cells on the global routes (8,726 hold cells in all, against
  6,323 in `route_3`).
- Detailed routing of `route_6` started with SS setup at +2.7 ps on
  global-route parasitics, short of the +30 ps asked for before detailed
  routing, with the clock slew misses above and the clock report failing
  9 figures at the tree stage.
- The placement density also sizes the floorplan's east region, so the
  change from 0.65 to 0.60 moved the wall 2.5 um west. The two were not
  tried apart.
- One mutant survives the design's own bench and its extra runs: the map
  decode gate's enable in the crossbar with its valid term stuck at 1. It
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
| `make final` | clock tree, scan restitching by clock leaf, repair after the tree, global routing, detailed routing with the ECO in the router's session, fill, and the database, netlist, DEF and GDS in `build/rct_slice/final/` |
| `make views` | the views for the chip in `build/views/` from the database of `make final`: GDS, abstract, timing models at SS, TT and FF, netlists, SPEF, SDC, pin order table and skew report |
| `make update-views` | copies the abstract, the timing models and the pin order table from `build/views/` into `views/`, where they are committed |
| `make eco` | the ECO on the routed database (extraction, repeaters on clock nets over the slew limit, slew, setup and hold repair at SS, routing again of the changed nets), which runs in the detailed router's session and is in the chain to `final` |
| `make reports`, `make route-reports` | cell counts, utilization, SLVT share, timing by path class and the layout picture, after placement and after routing |
| `bash tests/scan_shift/run.sh [--broken \| --swapped] [--chains RECORD] NETLIST` | the scan shift simulation through all 16 chains against the restitch stage's chain record (Icarus, about 3 minutes); the broken and swapped copies must fail |
| `bash tests/cases/corner_mix/run.sh` | the small case that shows the timer taking SS delays for a generated clock's capture path at FF when both corners are loaded |
| `bash scripts/clock_report.sh [DATABASE]` | insertion delay and skew by clock and between clocks, at SS and FF, each corner in its own session |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make fourstate` | the four-state simulation alone |

Each flow stage is rerun only when the content of its inputs changes.
`build/` may be a link to a cache folder. The flow runs at a fixed 8
threads (`THREADS`) and the detailed router at 14 (`ROUTE_THREADS`), since
results repeat only at one thread count.
