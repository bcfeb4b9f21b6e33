# Vanern-MIR

Vanern-MIR is a lockstep-checked memory interleave router for ASAP7 at 850 MHz. It connects four
AXI4 initiator ports to eight AXI4 target ports with 64-bit data, steers each request by an XOR fold
of its address to one of 64 regions and through a remap table to a channel, keeps per-ID order across
channels, and quarantines a channel whose target stops answering. The top level `mir_top` holds the
ingress, two compared steering copies, the ordering tracker, the drain controller and the response
crossbar; eight copies of the hardened slice `mir_slice` each hold two 1R1W 128x64 SRAM tables under
SEC-DED.

<img src="runs/mir_top_placed.png" width="130" alt="placed mir_top"> <img src="runs/mir_slice_placed.png" width="260" alt="placed mir_slice">

The design is **not signed off**. Both levels are placed; nothing is routed yet.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Read forward rate per target port | at least 1.0 a cycle | 1.000 | bench `+test=workload`, CI on 1c98c3e |
| Response rate per initiator port | at least 1.0 a cycle | 1.000 | bench `+test=workload`, CI on 1c98c3e |
| Request / response latency | at most 7 cycles | 5 / 4 | bench, CI on 1c98c3e |
| Bench runs | all pass | 12 of 12 | CI on 1c98c3e |
| Line and branch coverage | 90% | passes | CI on 1c98c3e |
| Mutants caught, all / control | 85% / 70% | 77% (open) / 80% | CI on 1c98c3e |
| Slice setup at SS, placed | 0 ps (within 5% at placement) | -63 ps | slice-place-3, 0e88d33 |
| Top setup at SS, placed | 0 ps (within 5% at placement) | -4.5 ps on older RTL; -296 ps on 849b2f4 (open) | top-place-6, RTL before 6fa939f; top-place-8 |
| Slice cells | about 21,000, at most 42,000 | 25,366 | flow synthesis, 6fa939f |
| Top cells (own logic) | about 17,000, at most 34,050 | 44,634 (40,383 without buffers and ties, open) | flow synthesis, 6fa939f |
| `TABLE_DEPTH` | 64 to 128 | 64 | slice-synth-1, c200303 |
| Slice utilization | 53% | 52% | slice-place-3, 0e88d33 |
| Channels between slices | at most 10 um | 8.1 um | top-place-6 |
| SLVT share | at most 35% per level | slice 0.9%, top 0.3% | slice-cts-1, top-place-6 |
| Both steering copies after synthesis and placement | present | present | CI on 1c98c3e (synthesis), top-place-6 (placement) |
| Early constraint checks of both levels | pass | pass | CI on 1c98c3e |
| Hold, skew, transitions, IR drop, routing, DRC, LVS | the specification's limits | not run yet | |

The run names refer to `runs/README.rst`, which gives each run's cause, fix and figures. Timing at
placement uses ideal clocks and estimated wires, and the SRAM and slice timing views are estimates.

## Closed and open

Closed: the specification and review table (`doc/`), the ordering models (`make model`), the RTL of
both levels at full size, the testbench with its reference model, constraints for both modes and
levels, the flow of both levels through placement, and the CI checks.

Open, each listed in `signoff/pending` or in the runs record:
- the top's own logic is over the size ceiling (40,383 against 34,050 cells);
- mutants: 23 of 30 caught in the first draw, against 26;
- the slice misses setup at placement by 63 ps on its response output pins;
- the path from `rst_n` to the AXI4-Lite readies through the reset synchronizers;
- clock trees, routing, GDS, hand-off views and the rest of sign-off, scan chain simulation and the
  project's own checks of flat timing, skew and IR drop.

## Using it

Tools: the installed `signoff` command (the only sign-off), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, Yosys, OpenROAD, Verilator and KLayout as installed on the build machine,
and Debian's `rumur` for `make model`.

Test command (what CI runs): `bash .ci/run`, which runs `make ci`:
- `signoff run signoff/mir_top.toml --only lock,design,bench,coverage,mutants`;
- the slice's flow through global placement with its constraint, macro, supply, floorplan and scan
  checks, and `signoff run --early` on the placed slice;
- the top's synthesis, `signoff run --early` on its netlist and the steering-copy check.

Other targets: `make place-slice`, `make place-top`, `make picture-slice`, `make picture-top`,
`make loops-top`, `make model`. Build results go to `build/`, which is not committed.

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
