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

Request spine
-------------

The spine handshake closes in one cycle: the issue queue head at the top drives the spine to the
farthest slice (about 350 um, 300 ps), the slice arbitrates and returns the grant (200 ps from its
input pins to its grant pins), and the grant travels back (300 ps) to pop the issue queue. Of the
period, 35 ps is uncertainty, which leaves 341 ps for the top's own registers. We split it into
170 ps for the launch (clock to output of the queue head and its driver) and 171 ps for the capture
(the pop and the register's setup). The request fields and the write data come from the same
registers as the valids, so they share the input budget.

For example, ``sp_ar_valid`` arrives 170 + 300 = 470 ps after the mean clock edge, the grant must
leave 1,176 - 35 - 470 - 471 = 200 ps later, and a request field has 1,176 - 35 - 470 = 671 ps to
reach the slice's capture register.

Response spine
--------------

The return crossbar's loop is the same in reverse. The slice launches from its response output
buffer (170 ps to its pins), the beat crosses the spine (300 ps), the crossbar grants within 200 ps,
and the grant returns (300 ps). The grant then has 171 ps inside the slice, where it drives only the
pop of the output buffer.

Configuration, target port and control
--------------------------------------

The configuration bus comes from the top's registers at the north end of the die, up to about
600 um from ``u_slice0``. At the spine's rate that is about 510 ps of wire, which with the register
gives 600 ps each way and leaves the slice 541 ps.

The target port has the top's budget of 470 ps outside the block, plus the top's own port buffer and
wire from the slice's east edge to the die edge, which we allow 30 ps.

The reset, ``scan_en``, ``test_mode`` and the chain inputs come from the top's middle band like the
request spine. ``scan_en`` and ``test_mode`` are left free in functional mode, so the shift paths are
timed and repaired for hold with the rest.

Shift mode holds ``scan_en`` and ``test_mode`` at 1 by case analysis, and gives the tester 2 ns of the
10 ns period on every port.

Budgets
-------

Delays are in ps, from the mean clock arrival. Every minimum delay is 0, which is the nearest slice
(next to the middle band, with next to no wire) without credit for the top's clock-to-output.

=========================================  ===========  ============  =============================================
Ports                                      Input (max)  Output (max)  Derivation
=========================================  ===========  ============  =============================================
``sp_ar_*``, ``sp_aw_*``, ``sp_w_*``       470          471           top launch 170 + spine 300, and spine 300 +
                                                                      top capture 171
``sp_r_*``, ``sp_b_*``                     970          971           slice launch 170 + spine 300 + crossbar 200 +
                                                                      spine 300, and all but the slice's 170
``cb_*``                                   600          600           top register and up to 600 um of wire
``tgt_*``                                  500          500           top budget 470 + top wire and buffer 30
``rst_n``, ``scan_*``, ``test_mode``       470          471           as the request spine
every port, shift mode                     2,000        2,000         tester budget
=========================================  ===========  ============  =============================================

The slice's own sign-off configuration holds the SDC to these figures:

.. code-block:: toml

   [[timing.port]]
   name = ["sp_ar_*", "sp_aw_*", "sp_w_*", "rst_n", "scan_*", "test_mode"]
   modes = ["func"]
   input_ns = [0.0, 0.470]
   output_ns = [0.0, 0.471]

   [[timing.port]]
   name = ["sp_r_*", "sp_b_*"]
   modes = ["func"]
   input_ns = [0.0, 0.970]
   output_ns = [0.0, 0.971]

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
