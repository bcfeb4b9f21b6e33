# Vanern-MIR

Vanern-MIR is a lockstep-checked memory interleave router for ASAP7 at 850 MHz. It connects four
AXI4 initiator ports to eight AXI4 target ports with 64-bit data, steers each request by an XOR fold
of its address to one of 64 regions and through a remap table to a channel, keeps per-ID order across
channels, and quarantines a channel whose target stops answering. The top level `mir_top` holds the
ingress, two compared steering copies, the ordering tracker, the drain controller and the response
crossbar; eight copies of the hardened slice `mir_slice` each hold two 1R1W 128x64 SRAM tables under
SEC-DED.

<img src="runs/mir_top_cts.png" width="260" alt="mir_top after its clock tree (top-cts-3)"> <img src="runs/mir_slice_final.png" width="260" alt="mir_slice after its ECO (slice-eco-2)">

The design is **not signed off**. The slice is routed, has its GDS, a timing ECO stage and a
complete sign-off report; its setup misses by 15 ps on the response grant path and by 6 ps on
the response outputs. The top has been placed and clock-tree built on a 170 x 772 um floorplan, but global
routing overflows at the slices' pin edges and its detailed route ran out of memory, so the top has
no routed database, GDS or sign-off run. The RTL is frozen (see the specification, RTL freeze).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Read forward rate per target port | at least 1.0 a cycle | 1.000 | bench `+test=workload`, fa05442 |
| Response rate per initiator port | at least 1.0 a cycle | 1.000 | bench `+test=workload`, fa05442 |
| Request / response latency | at most 7 cycles | 5 / 4 | bench, fa05442 |
| Bench runs | all pass, under 40 s | 12 of 12 runs pass, 36.7 s under load (29.6 s alone) | `signoff --only lock,design,bench,mutants`, 6973839 |
| Line and branch coverage | 90% | passes | slice-eco-2 sign-off run, 0d62af1 |
| Mutants caught, all / control | 85% / 70% | top draw 90% / 95%; slice draw 100% / 85% | `signoff --only lock,design,bench,mutants` on each level, 6973839; top draw again on 5e138dc, the same four survivors |
| Slice setup at SS, routed | 0 ps | -14.8 ps, 27 endpoints, -0.28 ns (open) | slice-eco-2, 0d62af1 |
| Slice output budget | 0 ps | -5.5 ps, 14 endpoints (open) | slice-eco-2, 0d62af1 |
| Slice hold | 0 ps | +10.6 ps | slice-eco-2, 0d62af1 |
| Slice data slew | at most 150 ps | passes (151.8 ps before the ECO) | slice-eco-2, 0d62af1 |
| Slice clock pin slew at TT | at most 60 ps | passes (91.2 ps before the ECO) | slice-eco-2, 0d62af1 |
| Slice routing, LVS (traced), equivalence, DRC, IR drop, gate simulation | clean | pass | slice-eco-2, 0d62af1 |
| Top setup at SS after the clock tree | 0 ps | -154.2 ps in the flow, worst on the scan input of `u_slice0`; worst functional path -132.7 ps, the issue queues' head payload select (own timing run, estimate) (open) | top-cts-4, 2d96623 |
| Top hold after the clock tree | 0 ps | +10 ps in the flow | top-cts-4, 2d96623 |
| Top global routing | no overflow | 48,939 (open; 68,544 in top-grt-3) | top-grt-4, 2d96623 |
| Slice cells | about 21,000, at most 42,000 | 22,892 | flow synthesis, 991c2f5 |
| Top cells (own logic) | about 17,000, at most 34,050 | 45,936 with buffers and ties (open; 45,256 before 5e138dc) | flow synthesis of top-place-14, 2d96623 |
| `TABLE_DEPTH` | 64 to 128 | 64 | slice-synth-1, c200303 |
| Slice utilization, routed | 53% within 3 points | 54.0% | slice-route-2, 991c2f5 |
| Channels between slices | at most 10 um | 8.05 um | top-place-12, 60243ee |
| SLVT share | at most 35% per level | slice 1.7% routed; top 0.3% placed | slice-route-2; top-place-6 |
| Scan shift through every chain | every bit back after the chain's length | slice 2 of 2 chains (routed); top 20 of 20 (placed) | slice-route-2, 991c2f5; top placed from the RTL of 15deb55 (no run record) |
| Four-state simulation, control outputs known after reset | none unknown | pass | `make four-state`, 991c2f5 |
| Both steering copies after synthesis and placement | present | present | CI on 1c98c3e (synthesis), top-place-6 (placement) |
| Flat timing, clock skew across the hierarchy, top routing, GDS, IR drop, DRC, LVS of the top | the specification's limits | not run: the top is not routed | |

The run names refer to `runs/README.rst`, which gives each run's cause, fix and figures. Slack
figures of the slice are the sign-off command's; the top's come from the flow and rest on the
slice's timing views. Paths through the table SRAMs rest on its typical-only view. The top runs
top-place-11 to top-grt-3 used a zero functional budget on the scan ports, which sign-off does not
accept; the committed constraints have 530 ps again.

## Closed and open

Closed: the specification and review table (`doc/`, DR-1 to DR-18), the ordering models (`make
model`), the RTL of both levels at full size, now frozen, the testbench with its reference model, a
directed test for each review case and tests that catch every mutant seen at the ports, constraints
for both modes and levels, the slice through routing, its timing ECO, GDS and sign-off report, the
top through its clock tree and a first global route, the content-stamped flow stages of both levels,
and the project's own checks (scan shift, four-state simulation, flat timing and skew, partition
fit, SLVT share, steering copies).

Open, each listed in `signoff/pending` or in the runs record:
- the slice misses setup by 16 ps on the response grant into the output buffers' pointer copies,
  whose input and output budgets leave about 200 ps each; an RTL change or a new budget split is
  needed, and the freeze names it as an open reason;
- the slice misses its response output budget by 5.5 ps after the ECO;
- the scan ports' functional budget stays at 530 ps, which the flow misses by up to 154.2 ps (top-cts-4) on the
  770 um paths to `u_slice0`;
- the top's spine loop through the farthest slices: after the RTL change of 5e138dc the issue
  queues' gate enables pass (+125.5 ps), but the pop now misses at the head payload select
  (-132.7 ps, top-cts-4, own estimate), with the middle band grown to 260 um;
- the top's global route overflows within 30 um of the slices' west edge, where each slice takes
  about 1,000 nets through one 89 um edge (48,939 in top-grt-4 at placement density 0.35, from
  68,544; holding cells 10 um back from the pin edge brought the placed route from 44,052 to
  16,708 in an experiment on top-place-14's database; three attempts to put it in the flow failed in placement, top-place-15 to top-place-17, so the flow is still that of top-place-14), and the first detailed
  route was killed for memory; so the top
  has no routed database, GDS or sign-off run, and flat timing, skew, the top's SLVT share and scan
  shift of the final top are not run;
- the top's own logic is over the size ceiling (45,936 against 34,050 cells);
- surviving mutants that the bench cannot see at the ports: the allocation counter's reset value (top
  0, slice control 102), a size-mask bit only reached by an illegal AxSIZE (top 20), and an extra walk
  pass of about 64 cycles with no specified latency (top 11); top control 94 and slice controls 93
  and 99 survive without a better test yet (both control draws pass);
- the bench's twelve runs take 36.7 s of the 40 s allowed when the machine is loaded.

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
`make loops-top`, `make model`. Every flow stage is kept while the content of its inputs is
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
