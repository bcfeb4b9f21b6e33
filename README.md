# Vanern-MIR

Vanern-MIR is a lockstep-checked memory interleave router for ASAP7 at 850 MHz. It connects four
AXI4 initiator ports to eight AXI4 target ports with 64-bit data, steers each request by an XOR fold
of its address to one of 64 regions and through a remap table to a channel, keeps per-ID order across
channels, and quarantines a channel whose target stops answering. The top level `mir_top` holds the
ingress, two compared steering copies, the ordering tracker, the drain controller and the response
crossbar; eight copies of the hardened slice `mir_slice` each hold two 1R1W 128x64 SRAM tables under
SEC-DED.

<img src="runs/mir_top_final.png" width="90" alt="mir_top from its GDS (top-route-4, before the relays)"> <img src="runs/mir_slice_final.png" width="260" alt="mir_slice after its ECO (slice-eco-2)">

The design is **not signed off**. The slice signs off in both revisions: the base revision under
the port budgets of the amended spine (SIGNOFF PASS, slice-budget-1) and the production revision
after its two-round timing ECO (SIGNOFF PASS, slice-prod-4). The top was redesigned after its first
full pass: the outer slice pairs take their requests from relay queues, every slice hands its
responses to a relay at the middle band, and the top's clock is a trunk placed by our own script
with the large clock gates cloned by place. Placement meets setup at ideal clocks (top-place-29,
49ee435), and after the tree 16 endpoints miss by up to 75.3 ps with hold closed by 6,868 delay
cells, 4.0% of the top's cell area (top-cts-18, 106888f). The relay top is still not routed: at
global route it has 168 overflow, setup -104.0 ps and hold -85.6 ps (top-grt-14). Its detailed route
converges (37,629 violations after the first pass and 6,209 after the second, top-route-7, at a peak
of 45.7 GB of the machine's 47), but the two full routes were stopped in their second pass on a
misread of the router's progress line (top-route-5, top-route-6), and the whole route did not fit in
the session after that was found. So the top's last routed database and sign-off report are those of the top before the
relays (top-route-4, SIGNOFF FAIL), and the top's production revision and release 1.0 have not been
made.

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
| Top clock, skew across the hierarchy | within 100 ps (aim 60) | registers of both levels 394.0 to 471.7 ps at placement parasitics (77.7 ps, the slices' own 72 ps inside it), with the large clock gates cloned by place; flat figures from extracted parasitics not yet measured | top-cts-16, 49ee435 |
| `clk` against `clk_cfg` at the crossing registers | within 30 ps | -9.6 ps | top-cts-16, 49ee435 |
| Top setup | 0 ps | +0.06 ps at placement (top-place-29); -75.3 ps after the tree (16 endpoints, the configuration read data from the core reset; top-cts-16 and top-cts-18); -104.0 ps at global route (top-grt-14) | top-place-29, 49ee435; top-cts-18 and top-grt-14, 106888f |
| Hold buffers, base revision | under 10% of cell area in production | top 6,868 delay cells after the tree, 4.0% of its cell area, hold +10.0 ps at placement parasitics and -85.6 ps at global route (13,443 buffers, 5.5%, in top-cts-16); slice 1,778, 3.39% | top-cts-18 and top-grt-14, 106888f; slice-eco-2 |
| Top global route | no overflow | 168 after 30 congestion iterations (244 in top-grt-11, 0 in top-grt-10 on 0307bd9) | top-grt-14, 106888f |
| Top detailed route | no violations | 37,629 violations after the first pass and 6,209 after the second (20,903 after the first before the relays), peak 45.7 GB at 6 threads; the full route not yet run to its end | top-route-7 on top-grt-14's database, 106888f |
| Top DRC, grid | no class of error beyond a stock block's | 221 M6.W.2 and 44 V7.M7.EN.1 markers in top-route-4, traced to the M5 to M8 via stacks; with eight rows of cuts the kit's deck finds none on the rebuilt grid | top-eco-2's trace, 1a7d7fe; in the flow from 63b135b |
| Top sign-off, routed | SIGNOFF PASS | FAIL before the relays (21 checks passed; setup -269.7 ps, hold -62.5 ps, 2,434 slew pins, clocks, DRC) | top-route-4, 4ec9c5c |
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
gates and its balance step, the relays' write-side steering case and the W queue probes in the bench, the east column's fence, the test nets' buffer trees, the grid's via stacks, the top's post-route ECO stage
(written, not yet run to the end), the production revision's configurations, ECO script, share
checks and targets check, and the hand-off views target.

Open, each listed in `signoff/pending` or in the runs record:
- the relay top's timing: -75.3 ps after the tree on 16 endpoints, from the core reset into the
  configuration read data (top-cts-18, 106888f), and at global route setup -104.0 ps and hold
  -85.6 ps with 168 overflow (top-grt-14), where a probe with 3 congestion iterations in place of 30
  kept setup at the tree's figure and hold at -26.4 ps (top-grt-12), so the detours in the south
  relay's band are the first cause;
- the relay top's detailed route: it converges (37,629 violations after the first pass, 6,209 after
  the second, mostly end-of-line keep-outs and shorts on M2 and M3 along the strip's east edge,
  top-route-7) at a peak of 45.7 GB, so it must run alone, and has not yet been run to its end;
  then its ECO stage (written, never run to the end),
  sign-off with `--record` and the own checks (flat timing and skew from extracted parasitics,
  scan shift);
- the top's production revision, release 1.0 and the top's record row; `signoff run --release`
  passes on both of the slice's configurations (release-slice-2 and release-slice-prod-1, f722843)
  and has not been tried on the top's, which have no routed database;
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
