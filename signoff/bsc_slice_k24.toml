include = "signoff/bsc_slice_k24.limits.toml"
design = "designs/bsc_slice_k24.json"

[files]
synth = "build/bsc_slice_k24/1_synth.v"
odb = "build/bsc_slice_k24/6_final.odb"
gds = "build/bsc_slice_k24/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/bsc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsc_slice_shift.sdc"]

[[timing.port]]
name = "*"
input_ns = [-0.024, 0.15]
output_ns = [-0.024, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after global placement"
