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
beside the two rank tables at the east edge.

**Status: not signed off.** The flow runs from the RTL to a GDS. Run
`route_3` routed with no violations and no antenna violations, and the
whole `signoff run` on it ends in SIGNOFF OPEN, with 26 checks passed and
three open:
setup at SS (-193.0 ps on 106 endpoints, all from the crossbar to the
table addresses across the wall), FF hold (-4.7 ps on 9 scan inputs) and
signal slew (826 pins over 320 ps at SS), plus clock slew and one clk_half
port register in `clocks`. Every other check passes, among them the
gate-level testbench on the routed netlist, equivalence, DRC, LVS, IR drop
and power. The slack and slew misses came from the fast session of global
routing, whose fresh routes lengthened the nets across the wall after the
slow session had repaired them. The ECO stage that would repair them on
the routed database does not yet route only what changed (see below).
What is open stands in `signoff/pending`, the project's own scripts under
keys without a colon. `make ci` took 18.5 minutes on a fresh clone at 4
threads, beside another 4-thread run (the aim is 20).

**RTL freeze.** The RTL is frozen at commit `fa8e3e8` (N = 8). Placement
met setup at that netlist and the tree's repair closed the one failing
path (`commit_link` to the table addresses, -74.8 ps after the tree,
+1.6 ps after repair), so no report called for a further RTL change. At
the specification's 54% starting utilization the frozen netlist gives a
core of 260.874 x 124.200 um and a die of 269.514 x 132.840 um
(35,802 um2, aspect 2.029). Later RTL changes need a reason from a report,
a review or a failing test.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 crossing per 28 core cycles | 28 | bench `workload` |
| Latency, last word at the west pins to last result word | constant, at most 68 core cycles | 48 in all 12 runs, link skews 0 to 4 | bench on the RTL |
| Latency on the routed netlist | as on the RTL | 48 in all 48 runs (12 runs, each from all ones and three random starts), link skews 0, 4 and mixed, on the routed netlist | `route_3`, `signoff run` |
| Setup, SS, 5% OCV, 30 ps uncertainty | met | -193.0 ps, TNS -4,589 ps, 106 of 21,368 endpoints | `route_3`, `signoff run` |
| Hold, 8 ps uncertainty | met at SS and FF | SS met; FF -4.7 ps on 9 endpoints (12 in shift) | `route_3`, `signoff run` |
| Insertion delay | 350 ps core, 420 ps divided | SS 487.8, 478.0, 462.1 ps mean (core, half, quarter), latest 584.1, 587.1, 468.1; FF 289.5, 288.5, 273.7 mean, latest 375.9, 380.6, 278.0 | `route_3`, clock report |
| Skew within a domain | 80 ps | SS 133.2 (core), 136.5 (half), 9.0 (quarter); FF 111.3, 116.4, 6.7 | `route_3`, clock report |
| Skew between domains | 80 ps at register pairs that exchange data | SS 124.6 (core and half), 18.4 (core and quarter); FF 102.8, 20.3 | `route_3`, clock report |
| Starting utilization | 54% | 53.5% after placement, 56.9% after routing | `route_3` |
| Outline | about 2:1, west to east | core 260.9 x 124.2 um, die 269.5 x 132.8 um (2.03) | `route_3` |
| Macro area | 7,724 to 7,726 um2 | 7,725 um2 | `route_3` |
| SLVT share | at most 35% of cells | 8.1% of standard cells, 5.9% of their area | `route_3` |
| Placed instances | about 50,000 | 66,921 after placement, 75,360 after routing (69,325 cells, 6,013 taps, 22 macros) | `route_3` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | `make ci` |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 | `make ci` |
| Global routing overflow | none | 0 | `route_3` |
| Detailed routing and antennas | clean | 0 router violations after 12 passes, 0 antenna violations | `route_3` |
| DRC and LVS | no class of error beyond a stock block's | pass (DRC on 76 of 378 windows drawn by the command) | `route_3`, `signoff run` |
| Static IR drop | 3% per rail at 2 mW per SRAM | pass | `route_3`, `signoff run` |
| Slew | 320 ps data, 60 ps clock at TT | data 826 pins over at SS, worst 560 ps; clock 1,209 pins over at TT, worst 367.7 ps | `route_3`, `signoff run` |

The clock figures come from `scripts/clock_report.sh` on the routed
database with parasitics extracted by OpenRCX, and the timing and slew
figures from the whole `signoff run` on it. The tables' timing rests on
the SRAM's typical-only view with a 10% derate.

The first placement (`place_1`) had 96,161 instances. The crossbar was
then rebuilt as a one-hot AND-OR select, which gave `place_2`. At the
same synthesis settings N = 4 comes about 1,400 cells (2%) nearer 50,000
than N = 8, for 8 more cycles of latency; the block stays at N = 8, since
neither is near 50,000 and the difference is smaller than what the clock
tree and hold repair add (15,000 instances).

## Known weaknesses

- Two mutants survive the testbench: a stuck-at-0 on one one-hot source
  select of the crossbar (`gen_table[10].source_hot[145]`), which only a map
  that points that table at that source would show, and the tower grid's
  first sweep stage valid stuck at 1, which no output shows in the runs.
- The testbench leaves a few cases open because the specification does not
  settle them: packets in a crossing cut by a reset, two markers within
  slots 0 to 4, and read-back of targets above 21.
- The clock tree misses its insertion targets at SS by 40 to 230 ps and
  its skew targets inside clk_core and clk_half by up to 57 ps. The tables'
  clock pins arrive about 70 ps after the registers, two gates in series
  (a divided clock, then a data-path gate) set the floor on insertion, and
  the tree builder made at least one leaf 90 um wide (the table 0 write
  data and address registers of several tables), which is the latest
  clk_core sink and gives the worst clock slew.
- 6,323 HB4xp67 delay cells went in for hold after the tree (13,103 BUFx2
  before the delay cells were allowed), most on scan inputs of chain
  neighbours that hang on different clock leaves.
- The two sessions of global routing each route the block anew, so the
  slow session's repair is judged on routes that the fast session then
  replaces. In run `route_3` that lengthened the nets from the crossbar to
  the table addresses and left the setup and slew misses above.
- The ECO stage (`make eco`) extracts the routed block and repairs it one
  corner a session, but its detailed routing in a new session routes every
  net again over the kept wires (1.65 million violations halfway through
  the first pass), so it is not in the chain to `final` and was stopped.
- The scan shift simulation derives the expected chains from the netlist
  itself, so two chains wired consistently but swapped would pass. Its
  cells have no real timing, and it checks shift, not capture.
- The clock report judges insertion on the mean of early and late
  latency at each register, and finds exchanging pairs by tracing logic, which cannot rule
  out a path dead by logic state.
- The clock gates of the data path are not forced open in reset. Only the
  crossbar map's registers have a reset value, and their gates are open in
  reset.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rct_slice` |
| `sim/` | simulation model of the SRAM macro with plain overwrite |
| `tb/` | self-checking testbench, 16 runs selected by `+test=NAME` (12 in the bench check, 4 more in coverage and mutants) |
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
| `make eco` | the ECO on the routed database (extraction, slew and setup repair at SS, routing again of the changed nets), which runs in the detailed router's session and is in the chain to `final` |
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
