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
The clock tree, routing, the GDS and a whole `signoff` run are not done
yet, so the figures below that need them are not measured. What is open
stands in `signoff/pending`. `make ci` took 31 minutes on this machine
(the aim is 20), most of it in synthesis and global placement.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 crossing per 28 core cycles | 28 | bench `workload` |
| Latency, last word at the west pins to last result word | constant, at most 68 core cycles | 48 in all 12 runs, link skews 0 to 4 | bench on the RTL |
| Setup at placement, SS, 5% OCV, 30 ps uncertainty | not worse than -47 ps | worst slack +1.9 ps, TNS 0 (ideal clocks) | `place_2` |
| Starting utilization | 54% | 53.5% | `place_2` |
| Outline | about 2:1, west to east | core 260.9 x 124.2 um, die 269.5 x 132.8 um (2.03) | `place_2` |
| Macro area | 7,724 to 7,726 um2 | 7,725 um2 | `place_2` |
| SLVT share | at most 35% of cells | 9.1% | `place_2` |
| Placed instances | about 50,000 | 66,921 (65,114 synthesized) | `place_2` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | `signoff --only coverage` on the RTL |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 | `make ci` |
| Hold | met at FF, 8 ps uncertainty | not measured, no clock tree | |
| Skew within a domain | 80 ps | not measured, no clock tree | |
| Skew between domains | 80 ps at register pairs that exchange data | not measured, no clock tree | |
| Insertion delay | 350 ps core, 420 ps divided | not measured, no clock tree | |
| Static IR drop | 3% per rail at 2 mW per SRAM | not measured | |
| Latency on the routed netlist | as on the RTL | not measured, not routed | |

The first placement (`place_1`) had 96,161 instances. The crossbar was
then rebuilt as a one-hot AND-OR select, which gave `place_2`. At the
same synthesis settings N = 4 comes about 1,400 cells nearer 50,000 than
N = 8, for 8 more cycles of latency. The block is still built at N = 8,
and that change is open.

## Known weaknesses

- Two mutants survive the testbench: a stuck-at-0 on one one-hot source
  select of the crossbar (`gen_table[10].source_hot[145]`), which only a map
  that points that table at that source would show, and the tower grid's
  first sweep stage valid stuck at 1, which no output shows in the runs.
- The testbench leaves a few cases open because the specification does not
  settle them: packets in a crossing cut by a reset, two markers within
  slots 0 to 4, and read-back of targets above 21.
- The clock gates of the data path are not forced open in reset. Only the
  crossbar map's registers have a reset value, and their gates are open in
  reset.
- Scan chains are stitched, but no scan shift simulation has been run yet.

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
