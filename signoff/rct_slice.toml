include = "signoff/rct_slice.limits.toml"
design = "design.json"
patience = 4

# stage = "global_route" reads the same netlist before detailed routing, for
# the logic checks while the router runs
[vars]
stage = "final"

[files]
synth = "build/rct_slice/synth/rct_slice.v"
odb = "build/rct_slice/$stage/rct_slice.odb"
gds = "build/rct_slice/final/rct_slice.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rct_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rct_slice_shift.sdc"]

# the runs past the twelve that the bench in design.json can hold
[[extra_bench]]
top = "rct_slice_tb"
files = ["tb/rct_slice_tb.sv"]
timescale = "1ps/1ps"
plusargs = ["+test=sources", "+test=restart", "+test=markers", "+test=readback", "+test=realign", "+test=realign_count",
            "+test=realign_rank", "+test=realign_rows", "+test=realign_rows_restart", "+test=threshold_commit",
            "+test=realign_close", "+test=realign_close_random1", "+test=realign_close_random2", "+test=realign_close_random3"]

# the committed abstract, timing models and pin order table must equal the
# ones that make views builds from the same database
[[rebuilt]]
committed = "views/rct_slice.lef"
built = "build/views/rct_slice.lef"

[[rebuilt]]
committed = "views/rct_slice_*.lib"
built = "build/views/rct_slice_*.lib"

[[rebuilt]]
committed = "views/rct_slice_pins.txt"
built = "build/views/rct_slice_pins.txt"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode scan_en and test_mode are low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and asserts the core, half and quarter resets through their own synchronizers, the only flops with an asynchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift test_mode holds every synchronizer output inactive, so rst_n reaches no register that shifts"

# port budgets that the project chose: scan ports are idle in func, and in
# shift the tester drives and samples every data port on clk_scan
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "crossing_strobe"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "north_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "south_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "north_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "south_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "result_*"
modes = ["shift"]
output_ns = [0.0, 3.0]
