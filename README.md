# Vanern-MIR

Vanern-MIR is a lockstep-checked memory interleave router for ASAP7 at 850 MHz. It connects four
AXI4 initiator ports to eight AXI4 target ports with 64-bit data, steers each request by an XOR fold
of its address to one of 64 regions and through a remap table to a channel, keeps per-ID order across
channels, and quarantines a channel whose target stops answering. The top level `mir_top` holds the
ingress, two compared steering copies, the ordering tracker, the drain controller and the response
crossbar; eight copies of the hardened slice `mir_slice` each hold two 1R1W 128x64 SRAM tables under
SEC-DED.

<img src="runs/mir_top_placed.png" width="130" alt="placed mir_top (top-place-7)"> <img src="runs/mir_slice_routed.png" width="260" alt="routed mir_slice (slice-route-2)">

The design is **not signed off**. The slice is routed, has its GDS and a complete sign-off report
(23 checks pass; setup and hold miss by 16 ps or less, one data slew, the clock slew at four pins and
the mutant score are open); the top has its clock tree but stopped in global routing, so it
has no GDS and no sign-off run yet. The RTL is not frozen.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Read forward rate per target port | at least 1.0 a cycle | 1.000 | bench `+test=workload`, fa05442 |
| Response rate per initiator port | at least 1.0 a cycle | 1.000 | bench `+test=workload`, fa05442 |
| Request / response latency | at most 7 cycles | 5 / 4 | bench, fa05442 |
| Bench runs | all pass | 16 of 16 items | `signoff --only lock,design,bench`, fa05442 |
| Line and branch coverage | 90% | passes | slice-route-2 sign-off run, 991c2f5 |
| Mutants caught, all / control | 85% / 70% | top draw 83.3% / 80% (open); slice draw 73.3% / 75% (open) | CI on 991c2f5 (top); slice-route-2 sign-off run, 991c2f5 |
| Slice setup at SS, routed | 0 ps | -16 ps, 72 endpoints (open) | slice-route-2, 991c2f5 |
| Slice hold at FF, routed | 0 ps | -0.008 ps, 1 endpoint (open) | slice-route-2, 991c2f5 |
| Slice data slew | at most 150 ps | 151.8 ps on one port (open) | slice-route-2, 991c2f5 |
| Slice clock pin slew at TT | at most 60 ps | passes | slice-route-2, 991c2f5 |
| Slice routing, LVS (traced), equivalence, DRC | clean | pass | slice-route-2, 991c2f5 |
| Top setup at SS after the clock tree | 0 ps | -147 ps on `scan_in` to `u_slice0` (open) | top-cts-1, 991c2f5 |
| Top hold after the clock tree | 0 ps | +10 ps in the flow | top-cts-1, 991c2f5 |
| Slice cells | about 21,000, at most 42,000 | 22,892 | flow synthesis, 991c2f5 |
| Top cells (own logic) | about 17,000, at most 34,050 | 45,256 with buffers and ties (open) | flow synthesis, 991c2f5 |
| `TABLE_DEPTH` | 64 to 128 | 64 | slice-synth-1, c200303 |
| Slice utilization, routed | 53% within 3 points | 54.0% | slice-route-2, 991c2f5 |
| Channels between slices | at most 10 um | 8.1 um | top-place-9, 991c2f5 |
| SLVT share | at most 35% per level | slice 1.7% routed; top 0.3% placed | slice-route-2; top-place-6 |
| Scan shift through every chain | every bit back after the chain's length | slice 2 of 2 chains (routed); top 20 of 20 (placed) | slice-route-2, 991c2f5; top placed from the RTL of 15deb55 (no run record) |
| Four-state simulation, control outputs known after reset | none unknown | pass | `make four-state`, 991c2f5 |
| Both steering copies after synthesis and placement | present | present | CI on 1c98c3e (synthesis), top-place-6 (placement) |
| Flat timing, clock skew across the hierarchy, top routing, GDS, IR drop, DRC, LVS of the top | the specification's limits | not run: the top is not routed | |

The run names refer to `runs/README.rst`, which gives each run's cause, fix and figures. Slack
figures of the slice are the sign-off command's; the top's come from the flow after its clock tree
and rest on the slice's timing views. Paths through the table SRAMs rest on its typical-only view.

## Closed and open

Closed: the specification and review table (`doc/`, DR-1 to DR-18), the ordering models (`make
model`), the RTL of both levels at full size with the second review's five cases fixed, the
testbench with its reference model and a directed test for each review case, constraints for both
modes and levels, the slice through routing and GDS with its sign-off report, the top through its
clock tree, and the project's own checks (scan shift, four-state simulation, flat timing and skew,
partition fit, SLVT share, steering copies).

Open, each listed in `signoff/pending` or in the runs record:
- the slice misses setup by 16 ps on the response grant into the output buffers' pointers and by 3 ps
  on its response outputs, hold by 8 fs at one SRAM input, and one output slew by 1.8 ps;
- the top stops in global routing (no access point for one slice pin, DRT-0073), so it has no
  routed database, GDS or sign-off run, and flat timing, skew, channel and SLVT checks of the final
  top are not run;
- the top misses setup by 147 ps on the scan inputs to the far slices in functional mode;
- the top's own logic is over the size ceiling (45,256 against 34,050 cells);
- mutants: 25 of 30 caught in the top's draw and 22 of 30 in the slice's, against 26 (the control
  draws pass); the survivors are listed in `signoff/pending` and need better tests;
- the RTL freeze waits for a clean top.
- The top's flow stages are still made by file dates, not by content as the slice's are, so a fresh
  checkout rebuilds the top from synthesis.

## Using it

Tools: the installed `signoff` command (the only sign-off), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout as installed on the build machine,
and Debian's `rumur` for `make model`.

Test command (what CI runs): `bash .ci/run`, which runs `make ci`:
- `signoff run signoff/mir_top.toml --only lock,design,bench,coverage,mutants`;
- the slice's flow through global placement with its constraint, macro, supply, floorplan and scan
  checks, and `signoff run --early` on the placed slice;
- the top's synthesis, `signoff run --early` on its netlist and the steering-copy check.

Other targets: `make signoff` (both levels to GDS, the sign-off command on each, then the own
checks; hours), `make finish-slice`, `make signoff-slice`, `make finish-top`, `make scan-slice`,
`make scan-top`, `make four-state`, `make hier-checks`, `make place-slice`, `make place-top`,
`make picture-slice`, `make picture-top`, `make loops-top`, `make model`. Build results go to
`build/`, which is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog: `top/`, `slice/`, `common/` (skid buffers, clock gate and reset synchronizer wrappers), `models/` (the SRAM's simulation model) |
| `tb/` | the self-checking testbench and reference model |
| `model/` | Murphi models of the ordering protocol |
| `constraints/` | SDC of each level and mode |
| `flow/` | OpenROAD-flow-scripts settings and hooks |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, review table, constraints and integration notes |
| `runs/` | run records and layout pictures |
| `scripts/` | CI and the project's own checks |
