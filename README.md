# rct_slice

`rct_slice` is one slice of a regional calorimeter trigger in ASAP7. It
receives ten 16-bit tower links, deskews and decodes them, linearizes the
160 towers of a bunch crossing through twenty lookup tables, finds electron
candidates over an 8 x 8 tower grid with a halo exchanged with the slices to
the north and south, ranks and sorts them, and sends three 64-bit result
words per crossing. It accepts one crossing every 28 cycles of `clk_core`
(1.0625 GHz) and is built as one flat block with 22 `fakeram7_256x32`
macros, in two modes (functional and scan shift).

![placed rct_slice](runs/rct_slice_place.png)

The picture is the placed block of run `place_2`: the link receivers and
staging at the west edge, the crossbar, the wall of twenty tables, then the
tower grid, isolation, selection and sort beside the two rank tables at the
east edge.

**Status: not signed off.** The block has been taken through placement.
Clock tree, routing, the GDS and a full `signoff` run are not done yet, so
the figures below that need them are not measured. What is open stands in
`signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 crossing per 28 core cycles | 28 | bench `workload` |
| Latency, last word at the west pins to last result word | constant, at most 68 core cycles | 48 in all 12 runs, link skews 0 to 4 | bench (RTL) |
| Core clock | 941.176 ps at SS, 5% OCV, 30 ps setup uncertainty | placement: see `runs/place_2.rst` | `place_2` |
| Setup slack at placement | not worse than -47 ps | see `runs/place_2.rst` | `place_2` |
| Starting utilization | 54% | see `runs/place_2.rst` | `place_2` |
| Die aspect ratio | 1.8 to 2.2 | see `runs/place_2.rst` | `place_2` |
| Macro area | 7,724 to 7,726 um2 | 7,725 um2 | `place_1`, `place_2` |
| SLVT share | at most 35% of cells | see `runs/place_2.rst` | `place_2` |
| Placed instances | about 50,000 | 96,161 (`place_1`); see `runs/place_2.rst` | `place_1`, `place_2` |
| Hold | met at FF, 8 ps uncertainty | not measured (no clock tree) | |
| Skew within a domain | 80 ps | not measured (no clock tree) | |
| Skew between domains | 80 ps at exchanging register pairs | not measured (no clock tree) | |
| Insertion delay | 350 ps core, 420 ps divided | not measured (no clock tree) | |
| Static IR drop | 3% per rail at 2 mW per SRAM | not measured | |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | `signoff --only mutants` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rct_slice` |
| `sim/` | simulation model of the SRAM macro with plain overwrite |
| `tb/` | self-checking testbench, 12 runs selected by `+test=NAME` |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated run cases, the four-state simulation and the floorplan check's bad input |
| `constraints/` | SDC for the functional and the shift mode |
| `flow/` | Tcl flow library (`flow/lib/`) and the block's setup, floorplan, power grid and clock files (`flow/rct_slice/`) |
| `scripts/` | floorplan and scan target check, CI steps |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog,
Python 3 and make, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (`signoff --only lock,design,bench,mutants`), the four-state simulation, the flow through global placement with the floorplan and scan check, and `signoff --early` on the placed database |
| `make place` | synthesis, floorplan, scan replacement, global placement, scan stitching, detailed placement and placement repair, into `build/rct_slice/` |
| `make reports` | cell counts, utilization, SLVT share, timing by path class and the layout picture |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make fourstate` | the four-state simulation alone |

Each flow stage is rerun only when the content of its inputs changes.
`build/` may be a link to a cache folder.
