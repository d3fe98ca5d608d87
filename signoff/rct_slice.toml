include = "signoff/rct_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rct_slice/synth/rct_slice.v"
odb = "build/rct_slice/final/rct_slice.odb"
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode scan_en and test_mode are low"
