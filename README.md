# Vanern-MIR

Vanern-MIR is a lockstep-checked memory interleave router for ASAP7 at 850 MHz. It connects four
AXI4 initiator ports to eight AXI4 target ports with 64-bit data, steers each request by an XOR fold
of its address to one of 64 regions and through a remap table to a channel, keeps per-ID order across
channels, and quarantines a channel whose target stops answering. The top level `mir_top` holds the
ingress, two compared steering copies, the ordering tracker, the drain controller and the response
crossbar; eight copies of the hardened slice `mir_slice` each hold two 1R1W 128x64 SRAM tables under
SEC-DED.

<img src="runs/mir_top_final.png" width="90" alt="mir_top from its GDS (top-route-8, the relay top before its ECO)"> <img src="runs/mir_slice_final.png" width="260" alt="mir_slice after its ECO (slice-eco-2)">

The design is **not signed off**. The slice signs off in both revisions: the base revision under
the port budgets of the amended spine (SIGNOFF PASS, slice-budget-1) and the production revision
after its two-round timing ECO (SIGNOFF PASS, slice-prod-4). The top was redesigned after its first
full pass: the outer slice pairs take their requests from relay queues, every slice hands its
responses to a relay at the middle band, and the top's clock is a trunk placed by our own script
with the large clock gates cloned by place. The relay top is routed to GDS with no router
violations (top-route-8, 5f3c224, flow as in 106888f). Its sign-off (top-route-8c) passes 25 checks,
among them drc on the windows it drew, levels, goals, lvs, ir, gatesim and port register skew, and
leaves open setup (-151.1 ps at SS), hold (-61.5 ps at FF), removal of the reset inputs in shift
mode, 4,569 slew pins, 26 clock pins over 60 ps at TT and the record row, each listed in
`signoff/pending`. The post-route ECO that repairs these (setup to 0.0 ps and hold to +6.7 ps by
the resizer's estimate, top-eco-5) cannot yet be routed on this machine: its detailed route grew to
49 GB twice and was killed for memory (top-eco-4, top-eco-5). So the top's production revision and
release 1.0 have not been made.

## Targets and results

Base revision. Figures name the run (see `runs/README.rst`) and the commit it ran on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Read forward rate per target port | at least 1.0 a cycle | 1.000 | bench `+test=workload`, 88f61cf |
| Response rate per initiator port | at least 1.0 a cycle | 1.000 | bench `+test=workload`, 88f61cf |
| Request latency, inner / outer slices | at most 7 cycles | 5 / 6 without contention; at most 7 with writes alternating between channels (review case DR-19, 0.256 writes a cycle) | bench `+test=workload` and `+test=wdata`, 88f61cf |
| Response latency | at most 7 cycles | 5 | bench, 88f61cf |
| Bench runs | all pass, under 40 s | 16 of 16 items pass; 29.4 s for the twelve runs with the top's detailed route at 6 threads beside them (bench-10), 27.8 s on a lightly loaded machine (bench-9, against 31.6 s in bench-8 a minute before); 38.2 to 45.7 s in bench-5's pairs before the shorter waits | `signoff --only lock,design,bench`, bench-10 (d1c0ec9, bench as in faf9c06), bench-8 (65cc034), bench-9 (faf9c06); bench-5 |
| Line and branch coverage, mutants | 90%; 85% / 70% caught | lines 100%, branches 98.79%; top draw 96.7% / control 100% (survivor: 0, the allocation counter's reset value, which the ports cannot show) | bench-q1, 0307bd9 |
| Review cases DR-19 to DR-26 | each tested | DR-19, DR-21, DR-22 pass; DR-26 failed at the top's global route (relays moved since, open) | bench on 88f61cf; top-grt-7; see the review table |
| Slice sign-off | SIGNOFF PASS | PASS, 28 checks: setup +3.9 ps, output budget +116.1 ps, hold +10.6 ps; the row in `runs/signoff.csv` written again with the relay spine's latencies | slice-budget-1 on slice-eco-2's database, d639a3d; slice-record-2 and release-slice-2 (`--release`, 29 checks), f722843 |
| Slice cells, utilization | about 21,000, at most 42,000; 53% within 3 points | 22,892; 54.0% routed | flow synthesis, 991c2f5; slice-route-2 |
| Slice die area | at most 8,500 um2 | 8,324 um2 (93.42 x 89.10 um) | slice-route-2, 991c2f5 |
| Top cells (own logic) | about 46,000, at most 91,950 | 74,469 with the relays and the per-lane `INORDER` (45,936 before the relays) | flow synthesis of top-place-28, 0307bd9 |
| Top die area | at most 137,000 um2 | 131,000 um2 (170 x 772 um) | top-place-21, 63b135b |
| Top clock, skew across the hierarchy | within 100 ps (aim 60) | flat, from extracted parasitics: 127.7 ps at SS and 110.0 ps at FF over 48,272 sinks, the latest behind the slow leaf nets of the clock pin slew row (top-route-8); 77.7 ps at placement parasitics after the tree (top-cts-16) | `make hier-checks` on top-route-8, 5f3c224; top-cts-16, 49ee435 |
| Top clock pin slew at TT, port register skew | at most 60 ps; sign-off's limit | 115.3 ps, 26 of 16,243 pins over 60 ps, on leaf nets whose driver lies far from its loads (the ECO's clock-slew step, from a1ab4f3, is not yet routed); port register skew passes | top-route-8c |
| `clk` against `clk_cfg` at the crossing registers | within 30 ps | -9.6 ps between the two clocks at the crossings after the tree (top-cts-16); flat, the crossing registers of both clocks lie within 80.5 ps at SS and 89.6 ps at FF (top-route-8) | top-cts-16, 49ee435; `make hier-checks` on top-route-8 |
| Top setup | 0 ps | -151.1 ps at SS routed (1,184 endpoints, split lanes through `u_steer_b`; flat the same), 0.0 ps after the ECO's repair by the resizer's estimate, not routed; -104.0 ps at global route (top-grt-14), -75.3 ps after the tree (top-cts-18), +0.06 ps at placement (top-place-29) | top-route-8c on 5f3c224; top-eco-5, 1fc3d61; 106888f; 49ee435 |
| Top slew and capacitance | 150 ps on data nets | 4,569 pins over at SS (the clock gates' enables in `u_split/g_lane[4].u_queue` at 824 ps), one capacitance pin; 183 left after the ECO's repair by estimate, not routed | top-route-8c; top-eco-5 |
| Removal of the reset inputs in shift mode | 0 ps | -102.8 ps at SS from `rst_n` and `rst_cfg_n` into their synchronizers; the ECO puts four delay cells in front of each (from f78c9c2), not routed | top-route-8c |
| Hold buffers, base revision | under 10% of cell area in production | top 6,868 delay cells after the tree, 4.0% of its cell area; routed hold -61.5 ps at FF in sign-off and -70.6 ps flat (top-route-8), which the ECO repairs by estimate; slice 1,778, 3.39% | top-cts-18, 106888f; top-route-8c; slice-eco-2 |
| Top global route | no overflow | 168 after 30 congestion iterations (244 in top-grt-11, 0 in top-grt-10 on 0307bd9) | top-grt-14, 106888f |
| Top detailed route | no violations | 0 after seven passes, 81 minutes at 6 threads, router peak 46.0 GB (top-route-8); the ECO's route was killed for memory at 49 GB (top-eco-4, top-eco-5) | top-route-8 on top-grt-14's database, 5f3c224; 1fc3d61 |
| Top DRC, grid | no class of error beyond a stock block's | nothing to judge in the 266 of 1,326 windows drawn (90,046 markers in 19 rules that stock blocks break too); the grid's via stacks of 63b135b hold | top-route-8c |
| Top sign-off, routed | SIGNOFF PASS | FAIL on a stale pending row (drc, since removed), OPEN otherwise: 25 checks pass; slack, clocks, electrical and record open | top-route-8c on top-route-8, d27b720 |
| Four-state simulation | no control output unknown after reset | pass | `make four-state`, 51546e2 |
| Ordering models | pass within five minutes each | pass, 74 s and 97 s | `make model`, 51546e2 |

Production revision.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Production targets in the configurations (DR-13) | 10 ps hold uncertainty, 100 ps data transition | pass on both production configurations; fails on the base ones | `make prod-targets-check`, 51546e2 |
| Slice sign-off, production | SIGNOFF PASS | PASS, 30 checks; also with `--release` | slice-prod-4, a7e3d31 (database of slice-prod-2); release-slice-prod-1, f722843 |
| Slice setup at SS | 0 ps | +7.0 ps | slice-prod-4 |
| Slice hold at FF, 10 ps uncertainty | 0 ps | +6.3 ps | slice-prod-4 |
| Slice data slew | at most 100 ps | worst 94.3 ps | slice-prod-2's sign-off, 828c756 |
| Slice moved instances, hold buffers, SLVT | at most 2%, under 10% of area, at most 35% | 0.35%, 3.41%, 3.2% | `make prod-shares-slice` on slice-prod-2, 828c756 |
| Top production revision | SIGNOFF PASS | not run | |

## Closed and open

Closed: the specification with the relay amendment and the review table (DR-1 to DR-26), the
ordering models, the RTL of both levels at full size with the relays, the testbench with its
reference model and latency figures per slice position, constraints for both modes and levels, the
slice through routing, its ECO, GDS and a passing sign-off report, the slice's production
revision (two ECO rounds, SIGNOFF PASS, views), the top's designed clock trunk with cloned clock
gates and its balance step, the relays' write-side steering case and the W queue probes in the bench, the east column's fence, the test nets' buffer trees, the grid's via stacks (clean in the routed
top's DRC windows), the relay top routed to GDS with its sign-off report (top-route-8c), the top's
post-route ECO stage (its repair runs; its route does not fit in memory), the production revision's configurations, ECO script, share
checks and targets check, and the hand-off views target.

Open, each listed in `signoff/pending` or in the runs record:
- the relay top's timing, slew and clock pin slew after routing (top-route-8c): setup -151.1 ps
  at SS on the split lanes' paths through `u_steer_b`, 77 ps of the worst one the spread between two
  clock taps; hold -61.5 ps at FF; removal of the reset inputs in shift mode; 4,569 slew pins;
  26 clock pins over 60 ps at TT; flat skew 127.7 ps at SS and 110.0 ps at FF (hier-checks);
- the top's post-route ECO: its repair reached setup 0.0 ps and hold +6.7 ps by the resizer's
  estimate (top-eco-5); with the clock-slew step added, -34.6 ps remains on the north relay's AW
  head registers, where hold repair put its delay cell on the long path from `u_slice7`'s grant
  as well as on the short one from the tail register that the relay's own clock gates make short
  (top-eco-probe-3). Its detailed route grew to 49 GB in its first pass, in the ECO's session at 6 threads (top-eco-4)
  and in a session of its own at 4 threads (top-eco-5), and was killed for memory on this 47 GB
  machine. The full route of the same top peaks at 46.0 GB. A likely cause, not yet shown, is that
  new and moved cells land under wires of nets that are not rerouted; repair before the detailed
  route, with global-route parasitics, would leave the post-route ECO little to do;
- the top's scan shift through every chain on the routed relay top: its model's compile had not
  ended after 84 minutes of CPU time and was stopped (scan-route-8);
- the top's production revision, release 1.0 and the top's record row; `signoff run --release`
  passes on both of the slice's configurations (release-slice-2 and release-slice-prod-1, f722843)
  and has not been tried on the top's, whose base revision is not closed;
- the bench's runs take 29.4 s with the top's detailed route beside them (bench-10); a heavier load
  was not tried; the write queues' count is checked only where its compare with two reaches the ports;
- the slice's production ECO takes about two hours, most of it in a detailed route that visits the
  whole slice for a few hundred nets.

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
checks; hours), `make finish-slice`, `make eco-slice` (the slice's timing ECO, whose result is the
slice's hand-off), `make signoff-slice`, `make finish-top`, `make scan-slice`,
`make scan-top`, `make four-state`, `make hier-checks`, `make place-slice`, `make place-top`,
`make picture-slice`, `make picture-top`, `make picture-slice-final`, `make picture-top-final`,
`make loops-top`, `make model`, `make eco-top` (the top's post-route ECO stage), `make prod-slice` and
`make prod-top` (the production revision's ECO of each level), `make prod-shares-slice` and
`make prod-shares-top` (moved instances and hold buffers against the base database),
`make prod-targets-check` (review case DR-13) and `make views` (GDS, LEF, Liberty per corner,
netlist, SPEF and SDC of each level and revision, into `build/views/`). Every flow stage is kept while the content of its inputs is
unchanged and rebuilt when it changes. Build results go to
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
