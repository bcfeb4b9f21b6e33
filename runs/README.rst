Runs
====

Every run that decided something, in order. Timing is setup at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 35 ps uncertainty against the 1,176 ps period. Before the clock tree it uses ideal
clocks and estimated wires; the routed slice's figures are the sign-off command's, from its own
extraction. Figures that rest on the table SRAM's typical-only view, or on the slice's timing view
at the top, are estimates. n/m marks what a run did not measure.

========================  ====================  ==========  =========  =========  ========  =====  ================
Run                       Stage reached         WNS (ps)    TNS (ps)   Hold (ps)  Overflow  DRC    Area
========================  ====================  ==========  =========  =========  ========  =====  ================
slice-synth-1             trial synthesis       n/m         n/m        n/m        n/m       n/m    19,601 cells
slice-place-1             detailed placement    -67         -130       n/m        n/m       n/m    51.5% util.
slice-cts-1               clock tree, repair    -78         -280       +9.9       n/m       n/m    54.6% util.
slice-place-2             detailed placement    -77         -8,859     n/m        n/m       n/m    52% util.
slice-place-3             detailed placement    -63         -4,428     n/m        n/m       n/m    52% util.
top-synth-1               synthesis             n/m         n/m        n/m        n/m       n/m    50,960 cells
top-area-1                synthesis             n/m         n/m        n/m        n/m       n/m    44,634 cells
top-place-1               detailed placement    -302        -405,000   n/m        n/m       n/m    138 x 694 um
top-place-2               detailed placement    -146        -9,200     n/m        n/m       n/m    150 x 754 um
top-place-3               detailed placement    -63.5       -93        n/m        n/m       n/m    150 x 754 um
top-place-4               detailed placement    -2.6        -5.4       n/m        n/m       n/m    150 x 754 um
top-place-5               detailed placement    -1.7        -6.0       n/m        n/m       n/m    150 x 754 um
top-place-6               detailed placement    -4.5        -5.8       > 0        n/m       n/m    150 x 754 um
top-place-7               detailed placement    -721        -14,520    n/m        n/m       n/m    150 x 754 um
top-place-8               detailed placement    -296        -9,478     n/m        n/m       n/m    66% util.
slice-route-1             GDS, sign-off         -12         -75        +3.7       0         0      56.7% util.
slice-route-2             GDS, sign-off         -16         -496       -0.008     0         0      54.0% util.
top-place-9               detailed placement    -50         -442       n/m        n/m       n/m    66% util.
top-cts-1                 clock tree, repair    -147        -2,329     +10        n/m       n/m    15,497 hold buf.
top-grt-1                 global route (fail)   n/m         n/m        n/m        n/m       n/m    DRT-0073
top-place-10              detailed placement    -122        n/m        n/m        n/m       n/m    150 x 772 um
top-place-11              detailed placement    -54.6       -675       n/m        n/m       n/m    150 x 772 um
top-cts-2                 clock tree, repair    -178.6      -2,589     +10        n/m       n/m    13,093 hold buf.
top-grt-2                 global route (stop)   n/m         n/m        n/m        > 0       n/m    50 um strip
slice-eco-1               ECO, GDS, sign-off    -15.6       -286       > 0        0         0      502 RVT cells
top-place-12              detailed placement    +2.1        0          n/m        n/m       n/m    170 x 772 um
top-cts-3                 clock tree, repair    -164.5      -1,766     +10        n/m       n/m    13,431 hold buf.
top-grt-3                 global route          -414        -72,864    -99.6      68,544    n/m    allowed
top-route-1               detailed route (OOM)  n/m         n/m        n/m        n/m       177k   at 80% of pass 1
slice-eco-2               ECO, GDS, sign-off    -14.8       -282       +10.6      0         0      54% util.
top-place-13              detailed placement    -114.8      -5,395     n/m        40,496    n/m    density 0.35
top-place-14              detailed placement    -127.7      -10,177    n/m        44,052    n/m    5e138dc RTL
top-cts-4                 clock tree, repair    -154.2      -19,657    +10        n/m       n/m    13,174 hold buf.
top-grt-4                 global route          -405.5      -234,929   -93.3      48,939    n/m    allowed
top-route-2               route, stopped        n/m         n/m        n/m        n/m       69k    at 40% of pass 1
top-place-15              global place (fail)   n/m         n/m        n/m        n/m       n/m    GPL-0305
top-place-16              legalize (fail)       n/m         n/m        n/m        n/m       n/m    DPL-0033
top-place-17              legalize (fail)       n/m         n/m        n/m        n/m       n/m    DPL-0004
top-place-18              detailed placement    -176.2      -34,179    n/m        466       n/m    rows cut back
top-cts-5                 clock tree, repair    -100.5      -20,980    +10        n/m       n/m    5,552 hold buf.
top-grt-5                 global route          -237.6      -63,322    -55.8      686       n/m    allowed
top-route-3               route (OOM)           n/m         n/m        n/m        n/m       22     killed, pass 7
top-place-19              detailed placement    -140.8      -29,770    n/m        122       n/m    north pins
top-cts-6                 clock tree, repair    -109.9      -20,387    +10        n/m       n/m    13,130 hold buf.
top-grt-6                 global route          -244.5      -75,687    -46.4      0         n/m    30 iterations
top-route-4               detailed route        n/m         n/m        n/m        n/m       0      68 min, 38 GB
========================  ====================  ==========  =========  =========  ========  =====  ================

The records below give the cause and the fix for each. The layout pictures are
``runs/mir_slice_routed.png`` (slice-route-2), ``runs/mir_slice_placed.png`` (slice-place-3) and
``runs/mir_top_placed.png`` (top-place-7), ``runs/mir_top_cts.png`` (top-cts-3, drawn from its DEF) and
``runs/mir_slice_final.png`` (slice-eco-2, drawn from its GDS by ``make picture-slice-final``) and
``runs/mir_top_final.png`` (top-route-4, drawn from its GDS by ``make picture-top-final``). ``runs/signoff.csv`` is written by the sign-off
command (``signoff run signoff/mir_slice.toml --only logic,layout,timing --record``, on slice-route-2)
and holds the slice's main figures, which later runs are compared with.

slice-synth-1: table depth
--------------------------

The slice's first synthesis (yosys with ABC, LVT at the slow corner, SRAMs as black boxes) gave
31,161 cells and 6,307 flip-flops at ``TABLE_DEPTH`` 128, against the estimate of 21,000. The age
counters (about 2,300 flip-flops), the per-entry beat counts (1,150) and the per-entry flags (770)
scale with the depth.

=============  ========  ============
Depth          Cells     Cell area
=============  ========  ============
128            31,161    4,306 um2
96             25,605    3,520 um2
64             19,601    2,670 um2
=============  ========  ============

We set ``TABLE_DEPTH`` to 64, the nearest to the estimate (commit c200303). The flow's own synthesis
(hierarchical, ``-noabc``) then gave 26,126 cells, 24,160 without buffers and ties.

slice-place-1 and slice-cts-1: slice outline and two RTL paths
--------------------------------------------------------------

RTL of commit 6fa939f. The planned 84 x 79 um core came out at 65% utilization after the scan swap,
because the plan's 3,500 um2 of cells and SRAMs was about 25% low. We grew the slice at the same
aspect to 93.42 x 84.78 um, which gives 51.5% after placement and 54.6% after the clock tree with
1,205 hold buffers. Hierarchical synthesis placed at -71 ps and -7.0 ns TNS, because the worst path
crossed four units; flat synthesis placed at -24 ps, with 14% fewer cells, so the slice is now
synthesized flat.

The worst placed path ran from the ``cb_age_limit`` pins through a buffer tree to all 64 entries'
comparators and into the stuck flag of ``u_age`` (-67 ps). After the clock tree the worst paths were
the response grants into the clock-gate enables of the response output buffers, which the
clock-gated skid buffer had introduced: a gate's clock arrives 119 ps before the registers' mean and
needs 45 ps of setup. From the flow's path report after the tree::

    Startpoint: sp_r_grant (input port clocked by clk)
    Endpoint: u_resp.u_r_out.u_skid_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
                                 -78.4   slack (VIOLATED)
    worst slack max -78.43
    worst slack min 9.91

=============================================  ==============  ==============
Path                                           Placed (ps)     After CTS (ps)
=============================================  ==============  ==============
``sp_ar_valid`` / ``sp_aw_valid`` to grant     -11.6 / -2.2    +3.0 / +4.8
allocation AR / AW                             +24.9 / +11.7   +5.1 / -3.4
SRAM read to response register, rd / wr        +195 / +132     +140 / +65
response grant to pop, R / B                   +24.1 / +6.5    -78.4 / -54.6
=============================================  ==============  ==============

Fix (commit 142e307): the age limit is registered at the slice pin, and the two response output
buffers keep plain load muxes (``GATED = 0``), so the late grant drives only load enables again. The
slice has not been placed with that commit yet. The SRAM figures rest on its typical-only view.

top-synth-1 and top-area-1: the top's size
------------------------------------------

The first synthesis of ``mir_top`` in the flow gave 50,960 cells of its own logic against the
estimate of 17,000 and the size check's ceiling of 34,050. By unit: ``mir_order`` 10,559, each
``mir_steer`` 4,511, the ingress skid buffers about 2,400 per initiator, ``mir_rxbar`` 3,121,
``mir_cfg_regs`` 3,086. The kit has no enable flip-flop and no mux cell, so every load enable costs
a mux per bit.

Clock-gating the skid buffers' data registers and the tracker's destination registers (commit
6fa939f, each changed module proved equal to its previous version with yosys) gave 44,634 cells,
40,383 without buffers and ties. Sharing the tracker's count arithmetic between groups made it larger
(52,933) and was dropped, and ``ABC_AREA = 1`` gave more cells (51,933). The top still misses the
ceiling; it stands in ``signoff/pending``.

top-place-1 to top-place-6: top floorplan and spine
---------------------------------------------------

RTL as of 16:42 (the tracker and skid-buffer changes before they were committed in 6fa939f), slice
views from the placed slice of slice-place-1.

- Run 1 used slice views derived from the budgets and the planned 138 x 694 um die: -302 ps.
- Run 2 used views written from the placed slice, and the die derived from the slice's LEF,
  150.12 x 754.38 um (aspect 5.0), with 8.1 um channels and a 50 um west strip: -146 ps.
- Run 3 added setup repair after detailed placement (-63.5 ps), but the repair removed the spine
  repeaters and left a 500 ps transition at ``u_slice7/sp_b_grant``.
- Run 4 kept the buffers during that repair and then ran ``repair_design``: -2.6 ps.
- Run 5 left ``scan_en`` and ``test_mode`` free in the flow so that their nets are buffered
  (``test_mode`` had a 4.6 ns slew as a constant): -1.7 ps.
- Run 6 added rows east of the slice column for the target ports' buffers: -4.5 ps, -5.8 ps TNS.
  The worst endpoints are ``u_slice7/sp_w_last[0..3]`` (-4.5 ps). Fifteen transition misses remain on
  ``scan_out`` and ``cfg_rdata``.

The routability-driven placer did not converge on the top (overflow swinging between 0.2 and 0.7
after 2,400 iterations), so it is off. Loops of run 6, setup / hold slack in ps (hold at the slow
corner only):

===========================  ===========  ===========  ===========  ===========
Loop                         u_slice0     u_slice3     u_slice4     u_slice7
===========================  ===========  ===========  ===========  ===========
AR valid to grant            4.2 / 853    495 / 386    613 / 322    137 / 757
AW valid to grant            127 / 685    590 / 276    158 / 477    13.6 / 757
AR request into slice        133 / 616    366 / 370    427 / 353    205 / 562
R valid to grant             66 / 1106    531 / 673    663 / 510    230 / 935
B valid to grant             316 / 877    593 / 577    433 / 710    28.6 / 1126
R completion into u_rxbar    277 / 544    567 / 256    645 / 185    402 / 409
===========================  ===========  ===========  ===========  ===========

Inside the tracker, completion to count is +367 / +58 ps and check and update +180 / +44 ps. Both
steering copies were found after synthesis (4,519 cells, 192 registers and 218 fold gates each) and
after placement (4,089 and 4,062 cells), with 48 comparing cells.

slice-place-2 and slice-place-3: the response output buffer
-----------------------------------------------------------

Slice-place-2 placed commit 142e307 (synthesis, floorplan and placement rerun by the stage stamps,
because the RTL changed). The registered age limit removed the -67 ps path, but the response buffer's
load muxes now sat on the grant path, 171 ps from the pin to 148 data registers::

    Startpoint: sp_r_grant (input port clocked by clk)
    Endpoint: u_resp.u_r_out.skid_data[71]$_DFFE_PP_
                                    -77.03   slack (VIOLATED)

The fix (commit 0e88d33) is ``mir_fifo2``: two entry registers written at a write pointer and read
through one selection on a registered read pointer, so the grant moves only three flip-flops.
Slice-place-3 placed that commit: 52% utilization, and the worst path moved to the output side,
where the read pointer's selection of 74 bits must reach the pins within the 170 ps that the
budget leaves the slice::

    Startpoint: u_resp.u_r_out.read_pointer$_SDFF_PN0_
    Endpoint: sp_r_final (output port clocked by clk)
                                    -63.29   slack (VIOLATED)

That is 5.4% of the period, just over the 5% aimed at for placement. The next step is to give the
read pointer a copy per group of bits, or to move budget from the top's crossbar, which has 66 ps or
more of slack on every slice position in top-place-6, to the slice's launch.

top-place-7: reset and test-mode paths to the ports
---------------------------------------------------

The top on commit 0e88d33 placed at -721 ps and -14.5 ns TNS. The flow leaves ``test_mode`` free, and
that commit had given ``scan_en`` and ``test_mode`` the initiator ports' 530 ps budget, so paths from
``test_mode`` through the reset synchronizers' test bypass to every port ready failed. The
``rst_n`` bound also reached ``cfg_awready`` through the same bypass::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: cfg_awready (output port clocked by clk_cfg)
                                  -355.58   slack (VIOLATED)

The two controls are back at a zero budget in functional mode, and only the chain ports keep
530 ps. The reset path stays to be settled: in functional mode ``test_mode`` is 0, and the path from
``rst_n`` to the readies then runs through the synchronizers' asynchronous clear, which the readies'
reset masking depends on.

Top-place-8 placed commit 849b2f4 with the controls back at a zero budget. The test-mode paths are
gone, and after repair the worst endpoint is again ``cfg_awready`` from ``rst_n`` (-296 ps, TNS
-9.5 ns). The report before repair shows the next path, from the write routing of initiator 2 to
``u_slice7``, at -129 ps, which the top-place-6 repair sequence closed on the older RTL. Closing the
top on the newest RTL needs the reset path settled first; top-place-6 remains the best placed figure,
on RTL before commit 6fa939f.

Not checked in these runs: the clock trees of the top, routing, hold at the fast corner, and any
sign-off timing with extracted parasitics.

ci-1c98c3e: function and early checks
-------------------------------------

The CI script on a clean clone of commit 1c98c3e passed all eight steps in 24 minutes ("8 passed,
0 failed"). The bench passed 16 of 16 items with ``bench_fwd_per_cycle=1``,
``bench_resp_per_cycle=1``, ``bench_req_latency_cycles=5`` and ``bench_resp_latency_cycles=4``, and
coverage passed. Mutants caught 23 of 30 in the first draw (76.667%, open) and 16 of 20 in the
control draw. The first draw's survivors are an allocation number offset by a constant, a drop flag
rewritten before it is read and a size-mask bit above the largest legal AxSIZE, none of which the
ports can show, and four in the slices' age and quarantine walk logic that need a better test. Both
levels' early checks passed, and the steering check found both copies in the top's netlist.

Pictures
--------

``runs/mir_slice_placed.png`` is slice-place-3 (commit 0e88d33). ``runs/mir_top_placed.png`` is the
top placed after top-place-6 with the slice views of slice-place-1 (die about 150 x 737 um), scaled to
40%.

slice-route-1: the slice's first pass to GDS
--------------------------------------------

RTL between commits 15deb55 and fa05442 (the review cases partly in, not committed as such), with
the new route and finish stages. Global routing had no overflow on any layer (M2 at 47% was the
fullest) and the detailed router ended with no violation and no antenna fault. A sign-off run of
the logic, layout, timing and deck groups then failed four checks::

    fail constant_output: 4 constant outputs not listed: tgt_arid[6], tgt_arlock, tgt_awid[6], tgt_awlock
    fail slew/func/SS: 19 pins over; worst u_resp.g_count[62].beats[3]$_DFF_P_/D 0.1754 ns (at most 0.15)
    fail slew/func/TT: 79.135 ps (at most 60), u_alloc_aw.next_sequence[14]$_SDFFE_PN0P_/CLK; 10 of 4010 pins over
    fail output_setup/func/SS: -0.009728 ns, u_resp.u_r_out.read_pointer[2]$_SDFF_PN0_/QN to sp_r_data[18]

The constant outputs are the same as at the top and got the same entry. The flow repairs data slews
to 150 ps against its own estimate, so it now works with a 20% slew margin. The clock leaves had 20
to 24 sinks over up to 50 um; clusters of 16 within 20 um were set. The response output path spent
34 ps in a clone buffer behind the read pointer, so the pointer is now kept once for every four
bits, and the pop selects between two precomputed counts. The routed slice stood at 56.7%
utilization (51.9% placed), because the scan links took about 1,300 hold buffers, so the outline
grew by 4.32 um (16 rows and 90 M4 tracks) to 93.42 x 89.10 um.

slice-route-2: the slice on the reviewed RTL
--------------------------------------------

Commit 991c2f5. The flow's final report gave -10 ps and -485 ps TNS. The full sign-off run
(``signoff run signoff/mir_slice.toml``) failed on slack and one slew::

    fail setup/func/SS: -0.016209 ns, sp_r_grant to u_resp.u_r_out.read_pointer[13]$_SDFF_PN0_/D; 72 of 12332 endpoints miss, by 0.4955 ns in all
    fail output_setup/func/SS: -0.003421 ns, u_resp.u_r_out.read_pointer[1]$_SDFF_PN0_/QN to sp_r_data[0]; 6 of 314 endpoints miss
    fail hold/func/FF: -8e-06 ns, u_arb_aw.capture_data[0]$_DFFE_PP_/QN to u_table_wr.u_ram.u_macro/wdata_in[31]
    fail slew/func/SS: 1 pins over; worst tgt_araddr[4] 0.1518 ns (at most 0.15)

The clock pins behind the write walk's clock gate reached 91 ps at the typical corner (4 pins,
against 60), and the slice's own mutant draw caught 22 of 30. Placement, grid, structure,
equivalence, the RTL match, gate-level simulation, crossings, routing, LVS (traced, since the kit has
no deck), DRC (36 of 90 windows, the command's draw), power (21.1 mW), IR drop, parasitics, corners,
constraints, exceptions, bench and coverage passed, 23 checks in all. The grant-to-pointer misses now
come from the grant's fan-out to the 19 pointer copies and the two counts; yosys folded the count's
selection back into an XOR, so the grant still passes four gates. A flop whose clock arrives 43 ps
before the mean takes the worst of it. The next step is to give the pointer copies their own pop
flop each (one level from the pin) and to let the ECO stage fix the last few picoseconds on the
routed database. Utilization 54.0% and SLVT 1.7% of cells (1.4% of area), from the project's
partition and Vt scripts; the scan shift simulation passed both chains (2,010 registers each).

top-place-9, top-cts-1 and top-grt-1: the top on the reviewed RTL
-----------------------------------------------------------------

Commit 991c2f5, with the slice views from slice-route-2's global route for placement and the tree,
and from its final database for global routing. Holding ``test_mode`` at 0 in the flow took the
reset synchronizers' bypass out of the AXI4-Lite handshake (it was -296 ps in top-place-8), and the
registered W last took the write route to ``u_slice7`` out of the worst paths. The die is 149.6 x
771.7 um with 8.1 um channels.

The tree builder drove the slices' clock pins from its macro tree with their views' insertion delay
(145 to 231 ps) and gave the top's registers 627 ps of latency at the slow corner; ``clk_cfg``
came out at 202 ps and took 18 buffers at its root to match ``clk`` within 1 ps. Repair after the
tree left -147 ps on the path from ``scan_in[1]`` to ``u_slice0``: the chain inputs enter on the
north edge with the initiator ports' 530 ps, and ``u_slice0`` is 770 um away at the south end. Hold
was met with 15,497 buffers, mostly on scan links and on the spine's minimum paths.

Global routing then stopped in pin access::

    [ERROR DRT-0073] No access point for u_slice0/cb_age_limit[0] (mir_slice).

for the same pin of ``u_slice0`` to ``u_slice3``. The slices stood 1.08 um plus a multiple of 97.2
um above the die's origin. 1.08 um is half an M4 track (0.048 um) off, so every slice's M4 pins sat
between the top's tracks, and 97.2 um is not a whole number of M6 tracks (0.064 um), so the M6 offset
repeats every four slices. The router reports one instance of each kind it checks, which is why
only ``u_slice0`` to ``u_slice3`` were named. The fix is in top-place-10.

top-place-10 to top-grt-2: slice origins on the track grid, scan budgets, a congested strip
----------------------------------------------------------------------------------------------

``flow/top/place_slices.tcl`` now reads the pitches of the slice's pin layers (M4, M6) and of the
layers above them from the top's track grids and puts every slice origin on their common multiple,
0.192 um in both directions. The pitch between slices became 97.152 um (channels 8.052 um), the
column starts at y = 1.152 um, and the die is unchanged. Pin access then passed for all 503 instance
patterns in top-grt-2.

top-place-10 placed with ``scan_out[1]`` from ``u_slice0`` at -122 ps against the initiator ports'
530 ps, the same 770 um trip as ``scan_in`` in top-cts-1. The scan ports carry data only in shift
mode, and in functional mode nothing takes a scan input or samples a scan output, so both now have a
zero budget there, like ``scan_en``; shift mode keeps the tester's 2 ns. The run was stopped after
placement. The zero budget did not stand: the sign-off command's sdc check asks for a functional
budget above zero on every timed port (CI on f3aa0da, ``input_delay/func: scan_in[0] ... [0, 0] ns``),
so the scan ports are back at 530 ps and the 770 um scan paths to ``u_slice0`` are open again. Runs
top-place-11 to top-grt-3 were made with the zero budget.

top-place-11 (the same with the new budgets) placed at -54.6 ps, the B response loop from
``u_slice7`` through the crossbar back to its ``sp_b_grant``. After the tree (top-cts-2, clk 602 ps
at WC, ``clk_cfg`` matched with 17 buffers, hold met with 13,093 buffers), repair stopped at -178.6
ps on 43 endpoints, all the enables of the issue queues' clock gates in ``u_split``::

    u_split/g_lane[3].u_queue/head_target[7]$_DFF_P_/CLK   756.8   (launch)
    u_slice7/sp_ar_grant[0]                                 1305.2  (through the slice)
    u_split/g_lane[0].u_queue/u_tail_gate/u_icg/ENA        1758.0
    u_split/g_lane[0].u_queue/u_tail_gate/u_icg/CLK         440.0 + 1,176
    slack                                                   -230.7  (own timer, placement parasitics)

The gates' enables carry the spine grant, and their clock pins sit about 300 ps ahead of the
registers that launch the request, since the tree builder balances the registers behind each gate
and not the gate itself. This is an RTL matter (the pop should enter as a data enable behind a gate
whose enable is known early) and stays open under the freeze.

Global routing of top-grt-2 ran 29 extra iterations at two to five minutes each, then started a
second round, without clearing the overflow, and was stopped after about 90 minutes. We counted the
nets whose pins span each horizontal cut across the west strip: 2,549 at y = 400 um and 2,265 at
y = 300 um, against about 2,400 vertical tracks in the 50 um strip on M3, M5 and M7 after the 25%
derate, before any local routing. The plan's 1,450 spine wires left out the middle band's own long
nets. The strip was widened to 70 um.

top-place-12 to top-route-1: a 70 um strip and a dirty first route
------------------------------------------------------------------

With the 70 um strip the die is 169.6 x 771.7 um and the top placed at +2.1 ps (TNS 0), on the views
of slice-route-2. After the tree (top-cts-3: clk 602 ps at WC, ``clk_cfg`` matched within 9 ps by
15 buffers, hold met with 13,431 buffers) repair again stopped on the issue queues' clock-gate
enables, at -164.5 ps on 37 endpoints (-1.8 ns), the RTL matter described above.

Global routing (top-grt-3) still overflowed, and now the overflow sits within 30 um either side of
the slices' west edge (x = 40 to 100 um), where every spine and configuration wire turns into the
slices' 1,100 edge pins each; a run without congestion iterations put 60% of it on gcells with no
capacity at all, at and behind the pin edge. The router also dropped the clock tree's double-spacing
rule net by net and started its iterations again after each batch. For this first pass
``flow/top/grt.tcl`` clears that rule on the 739 clock nets, runs two congestion iterations and
allows the rest:

===========  ==========  =========  =================
Layer        Usage       Max H/V    Total overflow
===========  ==========  =========  =================
M2           25.4%       10 / 2     16,907
M3           38.1%       3 / 10     30,763
M4           25.9%       8 / 3      7,224
M5           32.3%       3 / 7      6,608
M6           21.6%       9 / 2      5,027
M7           23.8%       2 / 4      2,015
===========  ==========  =========  =================

With global-route parasitics the detours read -414 ps of setup (TNS -72.9 ns) and -99.6 ps of
hold. The detailed router was then given one pass (``TOP_DRT_ITERATIONS``) to reach a routed
database and GDS however dirty. It did not finish (top-route-1): 80% into its first pass it had
177,352 violations and 33.6 GB, and the kernel killed it at 36 GB, with the slice's ECO routing
beside it::

    Completing 80% with 177352 violations.
    elapsed time = 00:21:16, memory = 33569.87 (MB).
    Command terminated by signal 9

So the top has no routed database, GDS or sign-off run. Closing the top needs fewer wires into each
slice edge or more edge for them (pins on a second edge, or a wider M7 reserve over the slices' west
margin), and the RTL change at the issue queues; the router should then run alone.

slice-eco-1 and slice-eco-2: a timing ECO on the routed slice
--------------------------------------------------------------

The slice's ECO is a stage of its flow (``make eco-slice``, ``flow/slice/eco.tcl``) in the flow
variant ``eco``. It reads slice-route-2's final database and extracted parasitics, moves each table
SRAM's two clock pins (25 fF each) to a copy of their leaf buffer, gives port buffers that sit more
than 20 um from their pins a BUFx4f, repairs slew, capacitance, setup (15 ps margin) and hold (15 ps
margin), legalizes only the new and resized cells, and routes again. The flow's final report and
GDS steps then write the variant's ``6_final``.

slice-eco-1 (commit to follow) routed clean (2,024 router violations after the first pass, none
after the fifth) and took 70 minutes, since the router took the incremental global route as a new
route for every net. Sign-off on it passed 23 checks, and the clock pin slew at TT (91.2 ps in
slice-route-2, on the leaf that also drove the SRAM clock pins) passed. Hold and the output budget
passed too.

=====================  ===================================  ===================================
Check                  slice-route-2                        slice-eco-1
=====================  ===================================  ===================================
setup at SS            -16.2 ps, 72 endpoints, -0.50 ns     -15.6 ps, 29 endpoints, -0.29 ns
output setup at SS     -3.4 ps, 6 endpoints                 passes
hold at FF             -0.008 ps, 1 endpoint                passes
data slew at SS        1 pin, 151.8 ps                      3 pins, up to 179.2 ps
clock pin slew at TT   4 pins, 91.2 ps                      passes
=====================  ===================================  ===================================

The setup repair could not move the worst path, ``sp_r_grant`` into the response buffers' pointer
copies, because repair works there without wire parasitics (EST-0027) and because the path has no
room: the grant arrives 970 ps into the cycle and each copy also launches ``sp_r_data``, which must
leave within 205 ps. A useful-skew step was tried on the base database and dropped, since the copies
that miss on their input have only 7.6 ps to spare on their output.

The new slew misses came from the ECO script itself. It loaded the design on its own and never set
the dont-use list, so hold repair used 502 RVT delay cells (HB1xp67), and one of them drove a long
wire (``wire8851``, 178.7 ps). slice-eco-2 sets the list after reading the database.

slice-eco-2 (commit 0d62af1's script) put in no RVT or delay cell and routed clean after its
stubborn-tile passes (about 110 minutes). Its sign-off run passed 25 checks, electrical and clock
slew included, with 0.0106 ns of hold:

=====================  ===================================
Check                  slice-eco-2
=====================  ===================================
setup at SS            -14.8 ps, 27 endpoints, -0.28 ns
output setup at SS     -5.5 ps, 14 endpoints, -0.034 ns
hold                   +10.6 ps
data and clock slew    pass
mutants                pass
=====================  ===================================

The record check failed only because ``runs/signoff.csv`` was written before the bench figures
existed. ``signoff run signoff/mir_slice.toml --record`` on slice-eco-2 (commit 08c3522's
configuration) then wrote the file again with all 16 figures: 26 checks passed, setup stayed open,
and record failed only on its own pending row, which was then removed (5e138dc).

top-place-13 to top-grt-4: a taller middle band and pre-grant gate enables
--------------------------------------------------------------------------

We first looked at where top-grt-3's overflow sat. Binned by position, it lay within 30 um of the
slices' west edge and between y = 240 and 490 um, the faces of ``u_slice3`` and ``u_slice4``, where
the whole middle band (about 180 um tall at a placement density of 0.55) met the slice column. Every
slice pin has a net of its own (10,360 nets with one slice pin each), and the leaf buffers of those
nets fill a 5 um column in front of every slice. Overflow inside the slices (20,188 of top-grt-3's
44,634 reported) is the router going through blocked gcells once the strip in front of them was
full, not a cause of its own.

To judge changes before a clock tree, ``make grt-placed-top`` routes the placed top globally with
two congestion iterations (``flow/top/grt_placed.tcl``). On top-place-12's placement it left
60,919, close to top-grt-3. top-place-13 placed the same netlist at a density of 0.35, and the
middle band grew to about 260 um. The same route then left 40,496, and the worst placed path was
the scan output of ``u_slice0`` (-114.8 ps, the scan-budget row). Taking the M5 straps and their
via stacks out of that strip, as an experiment on the database only, brought it to 34,025, so the
straps are a small share. PLACE_DENSITY is now 0.35.

top-place-14 added the RTL change named in the freeze table of the specification: the issue
queue's payload gates open on enables known before the grant, and the pop selects the head
payload's input (5e138dc, bench and mutants unchanged). It also used slice-eco-2's views. Its
placed route left 44,052:

===========  ================  ================  ================
Layer        top-place-12      top-place-13      top-place-14
===========  ================  ================  ================
M2           15,692            7,855             8,304
M3           26,897            20,379            23,184
M4           6,788             4,847             4,583
M5           4,925             2,811             3,230
M6           5,067             3,654             3,687
M7           1,550             950               1,064
Total        60,919            40,496            44,052
===========  ================  ================  ================

After the tree (top-cts-4: clk 605.3 ps at WC, ``clk_cfg`` matched within 2.1 ps by 17 buffers,
hold met in the flow with 13,174 buffers), the flow's repair stopped at -154.2 ps (505 endpoints,
TNS -19.7 ns), worst on the scan input of ``u_slice0`` (the scan-budget row). A timing run of our own
on the tree's database (OpenSTA in openroad, the platform's layer RC, placement parasitics) puts
the queues' gate enables at +125.5 ps. The worst functional paths are now the head payload selects
of ``u_split/g_lane[4]``, at -132.7 ps, where the pop fans out to 71 registers on the gated clock
(arrival 1,780 ps against 1,647 ps required). So the change gained about 30 ps on the loop and moved
its end from the gate to the select; the spine loop through the farthest slices is still too long
for the taller band.

Global routing after the tree (top-grt-4, ``flow/top/grt.tcl`` as before) left 48,939 against
top-grt-3's 68,544, with M3 still the worst layer:

===========  ==========  =========  =================
Layer        Usage       Max H/V    Total overflow
===========  ==========  =========  =================
M2           28.0%       10 / 2     8,260
M3           39.3%       5 / 10     26,337
M4           26.9%       7 / 1      4,986
M5           33.3%       3 / 7      4,257
M6           21.5%       10 / 2     3,771
M7           24.1%       1 / 6      1,328
===========  ==========  =========  =================

With global-route parasitics the top reads -405.5 ps of setup (TNS -234.9 ns, the scan paths to
``u_slice0`` included) and -93.3 ps of hold. A taller band is not enough on its own: each slice
edge still takes about 1,000 nets within 89 um, and their leaf buffers and vertical trunks all want
the last few microns of the strip. What is left to try is at the slice (pins spread over the whole
west edge with the south and north corners used too, fewer spine bits per slice) and at the top
(the leaf buffers kept a few microns back from the pin edge, and the spine trunks steered onto M7
over the slices' west margin, which the channels can reach).

A detailed route of top-grt-4 was started alone for its first pass (top-route-2) and stopped by
hand when the keep-back below looked better: at 40% of the pass it had 69,039 violations and
28.9 GB, against 177,352 at 80% in top-route-1::

    Completing 40% with 69039 violations.
    elapsed time = 00:13:16, memory = 28853.80 (MB).

The leaf buffers were then held back from the pin edge, as an experiment on top-place-14's
database only: a hard placement blockage of 5, 10 or 15 um in front of each slice's west edge,
detailed placement again, and the same two-iteration route (``flow/top/grt_placed.tcl``'s
settings). The last microns of the strip are where every slice-pin net turns into its pin, so
cells there take the tracks that the turn needs:

=================  ===========  ===========  ===========  ===========
Keep-back          none         5 um         10 um        15 um
=================  ===========  ===========  ===========  ===========
Overflow           44,052       32,105       16,708       19,480
M3 overflow        23,184       17,517       7,739        n/m
=================  ===========  ===========  ===========  ===========

At 10 um the cells moved 1.5 um on average and 15 um at most. About 9,300 of what is left sits
in gcells with no capacity over the slices, under the slice grid's M7 straps, and was not traced
further. The keep-back was then put in the floorplan (``flow/top/regions.tcl`` of 1ef48e0, a blockage of
10 um in front of each slice, with the steering fences narrowed to end at it). That run
(top-place-15) stopped in global placement without the ports: the two steering fences stayed at an
overflow of 1.17 and 1.15 for 1,500 iterations and the placer diverged::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
    step length (Inf or NaN).

The fences had the same area as in top-place-14 (470 and 456 um2 of cells), so the cause is not
found yet. The keep-back was taken out of the flow again, and the committed flow is the one of
top-place-14. Next we try the blockage after global placement (before repair and legalization)
instead of in the floorplan, which is what the experiment above did.

top-place-16 put the blockage in after global placement (``flow/top/global_place.tcl``) with the
fences as before. Global placement finished, and legalization then failed (DPL-0033) on cells of
``u_steer_b``, whose fence reached 9 um into the blockage. top-place-17 ended the fences at the
keep-back as well. Global placement then finished, but legalization failed again, on the check
that every cell sits in a row (2,648 cells)::

    [WARNING DPL-0004] Placed in rows check failed (2648).
    [ERROR DPL-0033] detailed placement checks failed.

The count is close to that of the tap cells in the strip's last 5 um (2,699 in top-cts-3), which
the floorplan puts in before any blockage, so those are the likely cells; this was not traced. The
keep-back therefore looks like a matter of cutting the rows in front of the slices before the tap
cells go in, not of a blockage. Neither variant is in the committed flow, which is still that of
top-place-14.

top-place-18 to top-cts-6: rows cut back from the slices, plain channels
------------------------------------------------------------------------

The keep-back is now made where the experiment suggested: ``flow/top/rows.tcl`` runs before the
tap cells (PRE_TAPCELL_TCL) and cuts every row that crosses the slice column at
MIR_KEEPBACK_UM = 10 um west of it, so the tap cells give the cut ends their end caps and global
and detailed placement find no site there. The steering fences end at the same line. Tracing the
overflow left in the keep-back experiment showed where the rest came from: cells placed in the
8 um channels between the slices (at density 0.35 the placer spread some of them there), whose
nets then ran over the slices, where only M7 is left, or crossed them on blocked layers. The
specification calls the channels plain routing channels, so ``rows.tcl`` cuts their rows as well;
only the east column keeps its rows. The same commit cut the scan ports' functional budget to
100 ps (``constraints/mir_top.func.sdc`` gives the reason; the scan-budget row).

The placed route of top-place-18 (``make grt-placed-top``) fell from 44,052 to 466. Of those,
328 were two scan-input nets whose pins the pin placer had put on the north edge over the slice
column: each ran down the east column and crossed a slice where no track is free. Its ideal-clock
slack after repair was -176.2 ps, on the return crossbar's B grant from ``u_slice7`` to
``u_slice6``; before the tree the slices' insertion delay is not yet taken off the trunk, so that
figure is not comparable with the tree's. ``flow/top/place_pins.tcl`` now keeps the north pins
above the strip's rows, and top-place-19 left 122 overflow, all in the middle band (y = 388 to
437 um)::

    M2  2   M3  77   M4  0   M5  35   M6  1   M7  7   Total  122

The two placements then went through the tree. top-cts-5 (from top-place-18; clk 620.7 ps at WC,
``clk_cfg`` matched by 19 buffers within 12.0 ps) ended its repair at -100.5 ps (695 endpoints)
with 5,552 hold buffers; top-cts-6 (from top-place-19; clk 610.8 ps, ``clk_cfg`` within 3.4 ps by
18 buffers) at -109.9 ps (598 endpoints) with 13,130 hold buffers. Hold met the flow's 10 ps
margin in both. The worst endpoints are the write spine's WLAST into the far slices
(``u_slice6``, ``u_slice7``), where the path from ``g_wroute[0].u_wroute/head_final`` is one
register, three gates and six repeaters, most of it wire, and the issue queues' head payload
selects. Global routing of top-cts-5 with the old ``flow/top/grt.tcl`` (two congestion
iterations) left 686 overflow (top-grt-5: M2 330, M3 223, M5 99), against 48,939 in top-grt-4,
with -237.6 ps of setup and -55.8 ps of hold on global-route parasitics.

top-grt-5 was then routed in detail as a measurement (top-route-3, 8 threads), while top-cts-6's
repair and global route ran beside it. It converged: 20,903 violations after the first pass
(16 min), 3,928 after the second, then 3,076, 246, 103 and 22. In the seventh stubborn-tile pass
the kernel killed it for memory::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    Command terminated by signal 9
    Elapsed time: 54:50.61[h:]min:sec. ... Peak memory: 44932716KB.

So the detailed route of the top takes about 45 GB at 8 threads and has to run alone.

Global routing of top-cts-6 with thirty congestion iterations (``flow/top/grt.tcl``) left no
overflow (top-grt-6)::

    Total          9877240       2631235           26.64%             0 /  0 /  0

On global-route parasitics setup reads -244.5 ps (TNS -75.7 ns) and hold -46.4 ps. A first
version of the step then repaired slew and capacitance on those parasitics: repair_design took
20 minutes for 2,008 buffers, and the incremental route after it had not ended 35 minutes later,
so it was stopped, and the step now routes without repair. The detailed route of top-grt-6
(top-route-4, 6 threads, nothing beside it) ended clean after six passes and took 68 minutes,
with a peak of 38 GB::

    Number of violations = 21566.   (first pass)
    Number of violations = 4153.
    Number of violations = 2956.
    Number of violations = 59.
    Number of violations = 7.
    Number of violations = 7.
    Number of violations = 0.
    Elapsed time: 1:08:06[h:]min:sec. CPU time: user 21093.62 sys 1527.85 (553%). Peak memory: 37977216KB.

top-route-4: sign-off and own checks of the routed top
------------------------------------------------------

The flow's final report of top-route-4 (SPEF of the routed top, the slices by their views) gave
-269.7 ps of setup and -54.2 ps of hold. ``signoff run signoff/mir_top.toml -j 8`` on that database
(configuration of 4ec9c5c) then read, among its items::

    FAIL  slack        28 of 39 items passed
            fail setup/func/SS: -0.26973 ns (at least 0), u_split/g_lane[2].u_queue/head_target[0]$_DFF_P_/QN
                 to u_split/g_lane[3].u_queue/head_data[36]$_DFFE_PP_/D; 1035 of 23155 endpoints miss, by 118.5 ns in all
            fail output_setup/func/SS: -0.027885 ns (at least 0), ... to flt_quarantine[3]; 3 of 2078 endpoints miss
            fail hold/func/FF: -0.062497 ns (at least 0), u_cfg/u_slave/command_data[24]$_DFFE_PP_/QN
                 to u_cfg/u_regs/remap_a_data[18]$_DFF_P_/D; 506 of 23151 endpoints miss, by 3.604 ns in all
            fail removal/shift/SS: -0.12163 ns (at least 0), rst_cfg_n to u_rst_cfg_core/stage2$_DFF_PN0_/RESETN
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 2434 pins over; worst u_slice0/test_mode 2.297 ns (at most 0.15)
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed

Hold at TT and SS misses as at FF (-53.9 and -53.1 ps), on the same configuration writes. Two
more checks failed on the configuration alone: ``structure`` on four ``cfg_wdata`` bits that no
register holds and on bit 0 of ``cfg_bresp`` and ``cfg_rresp`` (the port answers OKAY or SLVERR
only), and ``crossings`` on the two reset synchronizers, for which the configuration had no
``[[crossing]]`` entry. Both are what the specification asks for, so ``signoff/mir_top.toml`` now
lists them with their reasons, and the two checks were run again on their own.

``make hier-checks`` on the same databases (both netlists flat, each slice with its own SPEF)::

    MISS  setup ss                   WNS -284.9 ps, TNS -218030.9 ps (limit WNS >= 0 ps)
    MISS  skew clk ss                233.5 ps over 39520 sinks (limit 100 ps), earliest 492.1 at
          u_slice5/u_resp.u_b_out.entry0[2]$_DFF_P_/CLK, latest 725.6 at u_steer_b/g_word[1].g_entry[4].value[1]$_DFFE_PP_/CLK
    MISS  skew crossing ss           129.3 ps over 223 sinks (limit 100 ps)
    MISS  hold ff                    WNS -62.5 ps, TNS -11682.4 ps (limit WNS >= 0 ps)
    MISS  skew clk ff                145.4 ps over 39520 sinks (limit 100 ps)
    MISS  skew crossing ff           104.7 ps over 223 sinks (limit 100 ps)

Channels (8.05 um), the slice's utilization (54.5%), the SLVT shares (slice 1.8%, top 1.6%) and
both steering copies in the final netlist and database pass. A query of our own with the same
flat setup (``report_checks`` from the scan inputs and to the scan outputs, func mode at SS) puts
the scan ports at +203.7 ps (inputs) and +201.4 ps (outputs) with their 100 ps budget, so the
scan-budget row is closed.

What the figures say: the clock tree is the first thing to mend. The slices' registers are
clocked from 492 ps, the top's from about 600 to 726 ps, so every path from the top into a slice
and the spine loop itself lose up to 230 ps, and the two trees are 129 ps apart at the
``clk_cfg`` crossings, which is where hold fails. The write spine's WLAST path into ``u_slice6``
(one register, three gates and six repeaters, most of it wire; own estimate on top-cts-5) and the
head payload selects are the setup paths that the skew lengthens most. ``test_mode`` is left
free for the flow like ``scan_en``, but its net was not repaired: it reaches all eight slices with
a 2.3 ns transition (why repair_design passed it over was not traced).

``make scan-top`` on top-route-4 (final netlists of the top and the slices, Verilator, compiled in
1,336 s) shifted every chain through::

    scan_in[0] -> scan_out[0]: 2010 registers, non-inverting, 3141 bits, pass
    ...
    scan_in[18] -> scan_out[18]: 2447 registers, inverting, 2704 bits, pass
    scan_in[19] -> scan_out[19]: 143 registers, inverting, 5008 bits, pass
    SCAN PASS

The full sign-off run ended after 52 minutes::

    FAIL  drc          3 of 5 items passed, 3124 s
            fail rule/M6.W.2: 221 of 'Max. vertical width of M6 : 640nm' at (57.08, 409.10) in mir_top, ...
            fail rule/V7.M7.EN.1: 44 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.096652 ns (at most 0.0588), g_slice_reset[0].stage$_DFF_P_/CLK ...
            fail slew/func/TT: 134.34 ps (at most 60), u_cfg/u_regs/remap_a_data[18]$_DFF_P_/CLK; 137 of 7491 pins over
    PASS  mutants      2 of 2 items passed, 2772 s
    FAIL  levels       0 of 1 items passed
            fail mir_slice: build/signoff/mir_slice-record/report.json says FAIL
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for mir_top: run once with --record, and commit it
    figures: ... synth_cells=45936 die_area_um2=1.3093e+05 ... power_mw=179.34 ...
    SIGNOFF FAIL mir_top (not signed off): 21 passed; failed: structure, crossings, drc, slack,
    clocks, electrical, levels, record; open: size; not applicable: frozen, antenna, rebuilt, faults

With the configuration of 93dc2e2, ``--only structure,crossings`` passed both (7 of 7 and 4 of 4).
A record run needs the full set of checks again, which did not fit in this pass. The DRC markers
were not traced; both rules are routing rules on the top's own metal (M6 and V7 to M7), so the
router's or the grid's shapes near the middle band are the first suspects.
