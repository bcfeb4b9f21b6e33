# Top level, production revision: the base revision's routed top after the production ECO, with
# the slices' production views
include = ["signoff/mir_top.prod.limits.toml", "signoff/mir_top.limits.toml"]
design = "designs/mir_top.json"
patience = 3

# clk_cfg is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "clk_cfg"]]

[files]
synth = "build/flow_top/results/asap7/mir_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/mir_top/prod/6_final.odb"
gds = "build/flow_top/results/asap7/mir_top/prod/6_final.gds"

[frozen]
start = "build/flow_top/results/asap7/mir_top/eco3/6_final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the production revision is an ECO on the routed base top, which may only add, resize and swap cells"

[[mode]]
name = "func"
sdc = ["constraints/mir_top.prod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_top.prod.shift.sdc"]

# Scan chain ports in functional mode, where scan_en and test_mode are held at 0: a scan input
# reaches only scan inputs that the flops then ignore, and nothing outside reads a scan output.
# They carry no data, so they get 100 ps, a budget above zero as every timed port needs; with
# the initiator ports' 530 ps the paths to u_slice0 missed by up to 154.2 ps (top-cts-4). Shift
# mode gives them the tester's budget from the specification's limits.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "mir_slice"
lef = "build/views/mir_slice/prod/mir_slice.lef"
gds = "build/flow/results/asap7/mir_slice/prod/6_final.gds"
lib = { slow = "build/views/mir_slice/prod/mir_slice_ss.lib", typical = "build/views/mir_slice/prod/mir_slice_tt.lib", fast = "build/views/mir_slice/prod/mir_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["ini*_arlock", "ini*_awlock"]
reason = "exclusive access is not supported, so AxLOCK is forwarded as 0: an exclusive access goes to the target as a normal access and gets its response, never EXOKAY"

[[allow]]
what = "constant_output"
names = ["tgt*_arlock", "tgt*_awlock", "tgt*_arid[6]", "tgt*_awid[6]"]
reason = "AxLOCK is forwarded as 0, and a tag never uses bit 6 while the tables are 64 entries deep"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the AXI4-Lite port answers OKAY or SLVERR only, never EXOKAY or DECERR, so bit 0 of BRESP and RRESP is always 0 (interface specification, AXI4-Lite port)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[19]", "cfg_wdata[23]", "cfg_wdata[27]", "cfg_wdata[31]"]
reason = "no register holds these bits: only REMAPk uses bits 16 to 31, and the fourth bit of each of its nibbles reads zero (interface specification, Registers)"

# Resets: each reset port asserts asynchronously and is released through a two-stage synchronizer
# in its own domain. The core reset reaches the clk_cfg side through a synchronizer that samples
# its assertion too (interface specification, Clocks and resets).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
modes = ["func"]
reason = "rst_n clears u_rst_core (clk) at once and is released through its two stages"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_rst_core_cfg.stage1"]
modes = ["func"]
reason = "u_rst_core_cfg samples rst_n on clk_cfg in two stages, its assertion as well as its release, so that the AXI4-Lite slave and the configuration registers see the core reset at the same clk_cfg edge"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_cfg.stage1", "u_rst_cfg.stage2"]
modes = ["func"]
reason = "rst_cfg_n clears u_rst_cfg (clk_cfg) at once and is released through its two stages; it never reaches the core domain"
