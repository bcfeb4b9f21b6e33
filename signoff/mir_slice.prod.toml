# Channel slice, production revision: the base revision's routed slice after the production ECO
include = ["signoff/mir_slice.prod.limits.toml", "signoff/mir_slice.limits.toml"]
design = "designs/mir_slice.json"

[files]
synth = "build/flow/results/asap7/mir_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mir_slice/prod/6_final.odb"
gds = "build/flow/results/asap7/mir_slice/prod/6_final.gds"

[frozen]
start = "build/flow/results/asap7/mir_slice/eco/6_final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the production revision is an ECO on the routed base slice, which may only add, resize and swap cells"

[[mode]]
name = "func"
sdc = ["constraints/mir_slice.prod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_slice.prod.shift.sdc"]

# Port budgets derived from the top's (see the slice constraints document):
# setup from the farthest slice position, hold from the nearest.
[[timing.port]]
name = ["sp_ar_*", "sp_aw_*", "sp_w_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.421]

[[timing.port]]
name = ["sp_r_*", "sp_b_*"]
modes = ["func"]
input_ns = [0.0, 0.576]
output_ns = [0.0, 0.492]

[[timing.port]]
name = ["rst_n", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.471]

[[timing.port]]
name = ["cb_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["tgt_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["tgt_arlock", "tgt_awlock", "tgt_arid[6]", "tgt_awid[6]"]
reason = "AxLOCK is forwarded as 0, and a tag never uses bit 6 while the tables are 64 entries deep"
