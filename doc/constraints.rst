Slice constraints
=================

The slice ``mir_slice`` is hardened once and placed eight times, so it is signed off on its own, with
port budgets that stand for the top around it. The budgets come from the top's timing plan and must
hold in every one of the eight positions. A maximum delay is taken from the farthest slice and a
minimum delay from the nearest. The constraints are in ``constraints/mir_slice.func.sdc`` and
``constraints/mir_slice.shift.sdc``, in picoseconds and femtofarads.

Clock and margins
-----------------

``clk`` runs at 1,176 ps in functional mode and at 10 ns in shift mode. Both modes carry 35 ps of
setup and 5 ps of hold uncertainty, and 5% early and late derates on cells and nets. The table SRAM
has only a typical view, so its own delays are derated by 10% instead. Data nets are held to 150 ps
of transition and clock nets to 100 ps. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output drives 10 fF, as at the top.

A port delay counts from the mean clock arrival at the slice's registers (``at_mean_arrival``), so
the same budget holds before and after the clock tree. The flow reads the constraints again once the
tree is built.

Spine wire
----------

The budgets below are built from the length of each spine hop and the delay of a repeated spine wire.
We measured that delay on the routed top of run top-route-4 (extracted, SS with the 5% late derate),
from the last gate in the middle band to the far slice pin, repeaters included, over the Manhattan
distance between the two.

==================================================  ========  ========  ==========
Run                                                 Length    Delay     Rate
==================================================  ========  ========  ==========
crossbar R grant to ``u_slice0``, six repeaters     429 um    381 ps    0.89 ps/um
crossbar B grant to ``u_slice7``, seven repeaters   466 um    401 ps    0.86 ps/um
write route WLAST to ``u_slice7``, six repeaters    504 um    383 ps    0.76 ps/um
issue queue head to its last repeater               307 um    253 ps    0.82 ps/um
``u_slice0`` AR grant back to the middle band       252 um    241 ps    0.96 ps/um
==================================================  ========  ========  ==========

We use 0.96 ps/um, the slowest run, which also carries the slice's own port driver. On the same
database the issue queue head registers (``SDFHx1``) reach their first inverter's output 99 to 109 ps
after their clock, and their setup at SS is 9 to 26 ps. We take 110 ps and 26 ps for every top
register on the spine, the response relay included. Note that the relay is not laid out yet, so
its figures and the hop lengths below are estimates from the specification's floorplan.

Request spine
-------------

The issue queue heads in the middle band drive ``u_slice2`` to ``u_slice5`` directly, whose pins lie
within about 190 um of the band. The outer pairs take their requests from relay queues beside the
channel between the pair and the inner slices, with the farther slice's pins within about 190 um as
well, so the farthest slice of either kind sets the maximum delays. The handshake still closes in one cycle. The top has 300 ps from the head register
to the slice's pins, the slice has 300 ps from its input pins to its grant pins, and the top has
300 ps for the grant's return, the pop and the setup. That leaves about 240 ps of the 1,141 ps for
clock skew and for wire that the router lengthens. We give half of it to each leg outside the slice,
so the slice is held to exactly its own 300 ps.

At 190 um the head register and its wire need 110 + 182 = 292 ps, within the top's 300 ps, and the
returning grant leaves the top 300 - 182 = 118 ps for the pop and setup. The request fields and the
write data come from the same registers as the valids and share the input budget. ``sp_w_ready`` is
registered in the slice and returns to the same queues as the grants.

For example, ``sp_ar_valid`` arrives 420 ps after the mean clock edge, the grant must leave
1,176 - 35 - 420 - 421 = 300 ps later, and a request field has 1,176 - 35 - 420 = 721 ps to reach the
slice's capture register.

Response spine
--------------

Each slice now has a two-entry response relay, for R and for B, at the edge of the middle band.
``sp_r_grant`` and ``sp_b_grant`` are the relay's registered not-full flags, and the slice's response
outputs go register to register into the relay. Neither direction is a loop any more. The longest hop
is about 360 um (``u_slice0`` and ``u_slice7``), which is 346 ps of wire. We keep the same 120 ps for
skew and detours on each hop.

The grant thus arrives 110 + 346 + 120 = 576 ps into the cycle and leaves the slice 565 ps to pop its
output buffer. A response output must reach the pins 1,141 - 492 = 649 ps after the clock. Under the
former crossbar loop the grant arrived 970 ps into the cycle and each side had about 170 ps.

Configuration, target port and control
--------------------------------------

The configuration bus comes from the top's registers at the north end of the die, up to about
600 um from ``u_slice0``. At the spine's rate that is about 510 ps of wire, which with the register
gives 600 ps each way and leaves the slice 541 ps.

The target port has the top's budget of 470 ps outside the block, plus the top's own port buffer and
wire from the slice's east edge to the die edge, which we allow 30 ps.

The reset, ``scan_en``, ``test_mode`` and the chain inputs come from the top's middle band, up to about
350 um away. They keep the 470 ps and 471 ps that the former spine plan gave them, which covers a register and
350 um at the measured rate (110 + 336 = 446 ps). ``scan_en`` and ``test_mode`` are left free in functional mode, so the shift paths are
timed and repaired for hold with the rest.

Shift mode holds ``scan_en`` and ``test_mode`` at 1 by case analysis, and gives the tester 2 ns of the
10 ns period on every port.

Budgets
-------

Delays are in ps, from the mean clock arrival. The allowance is the 120 ps a hop for clock skew and
detours. Every minimum delay is 0, which is the nearest slice (``u_slice3`` and ``u_slice4``, next to
the middle band for requests and about 45 um from their relay) without credit for the top's
clock-to-output or wire.

====================================  ===================  ========  =====  ========  ===  =========  ======
Path                                  Source or sink       Distance  Wire   Register  Leg  Allowance  Budget
====================================  ===================  ========  =====  ========  ===  =========  ======
``sp_ar_*``, ``sp_aw_*``, ``sp_w_*``  issue queue head     190 um    182    110       300  120        420
``sp_*_grant``, ``sp_w_ready``        issue queue pop      190 um    182    118       300  121        421
``sp_r_grant``, ``sp_b_grant``        relay not-full flag  360 um    346    110       456  120        576
``sp_r_*``, ``sp_b_*`` outputs        relay entry          360 um    346    26        372  120        492
====================================  ===================  ========  =====  ========  ===  =========  ======

The request legs are the specification's 300 ps, which cover the wire and the head register with 8 ps
to spare and leave 118 ps for the pop and setup on the way back. The response legs are the sum of
wire and register. The other ports are unchanged.

=========================================  ===========  ============  =============================================
Ports                                      Input (max)  Output (max)  Derivation
=========================================  ===========  ============  =============================================
``cb_*``                                   600          600           top register and up to 600 um of wire
``tgt_*``                                  500          500           top budget 470 + top wire and buffer 30
``rst_n``, ``scan_*``, ``test_mode``       470          471           top register and up to 350 um of wire
every port, shift mode                     2,000        2,000         tester budget
=========================================  ===========  ============  =============================================

The flow places, routes and repairs the slice against its own copy of these constraints
(``flow/slice/mir_slice.func.sdc``), which still holds the former spine budgets of 470 and 471 ps on
the requests and 970 and 971 ps on the responses. Each of those is tighter than the budget above, so
the routed slice needs no new run. Moving the flow to the sign-off file rebuilds the slice from
synthesis.

The slice's own sign-off configuration holds the SDC to these figures:

.. code-block:: toml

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

Top constraints
===============

The top's functional constraints (``constraints/mir_top.func.sdc``) time ``clk`` and ``clk_cfg`` as
related clocks and hold ``test_mode`` at 0. Their exceptions, each with its reason:

===============================================  ===========================================================
Exception                                        Reason
===============================================  ===========================================================
``set_max_delay 1176`` and ``2352`` from         Each pin reaches synchronizers only, and the bound keeps
``rst_n`` and ``rst_cfg_n``, no hold             its arrival within one period of their domain. ``rst_n``
                                                 clears both stages of ``u_rst_core`` (``clk``) and is
                                                 sampled by the first stage of ``u_rst_core_cfg``
                                                 (``clk_cfg``), which the AXI4-Lite slave and the
                                                 configuration registers take it from. ``rst_cfg_n``
                                                 clears both stages of ``u_rst_cfg`` and reaches nothing
                                                 in the core domain. The pins have no edge relation to
                                                 either clock, so hold and removal have no meaning.
``set_false_path`` from ``u_rst_core/stage2``    The port gates' release never carries a transition: in the
to the gated readies and valids of the           cycle after the release the gates' other inputs are still
initiator and target ports, and to the fault     low (Resets in the plan). The bench asserts it at the
outputs                                          ports after every reset, and fails on an ingress buffer
                                                 whose ready leaves reset high (run bench-3) and on
                                                 quarantine bits that leave reset high (run bench-7).
===============================================  ===========================================================

Without the false path, the one register that drives the 50 gates along the 785 um die missed the
ports' output budgets by up to 93.8 ps (top-place-25, at placement) and 79.1 ps (top-cts-13), and
the fault outputs by up to 28.8 ps (top-place-28).
