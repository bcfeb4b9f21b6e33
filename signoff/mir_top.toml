# Top level with the eight slices as hardened blocks
include = "signoff/mir_top.limits.toml"
design = "designs/mir_top.json"
patience = 3

# clk_cfg is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "clk_cfg"]]

[files]
synth = "build/flow_top/results/asap7/mir_top/base/1_synth.v"
odb = "build/flow_top/results/asap7/mir_top/base/6_final.odb"
gds = "build/flow_top/results/asap7/mir_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mir_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "mir_slice"
lef = "build/views/mir_slice.lef"
gds = "build/flow/results/asap7/mir_slice/base/6_final.gds"
lib = { slow = "build/views/mir_slice_slow.lib", fast = "build/views/mir_slice_fast.lib", typical = "build/views/mir_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["ini*_arlock", "ini*_awlock"]
reason = "exclusive access is not supported, so AxLOCK is forwarded as 0 and an exclusive access is answered OKAY"
