# Channel slice, hardened once and placed eight times
include = "signoff/mir_slice.limits.toml"
design = "designs/mir_slice.json"

[files]
synth = "build/flow/results/asap7/mir_slice/base/1_synth.v"
odb = "build/flow/results/asap7/mir_slice/base/6_final.odb"
gds = "build/flow/results/asap7/mir_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mir_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"
