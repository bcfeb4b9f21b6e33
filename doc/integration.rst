Vanern-MIR integration notes
============================

Vanern-MIR (``mir_top``) routes AXI4 traffic from four initiators to eight targets, with an AXI4-Lite
port for configuration and four fault outputs. It is delivered as a hard block with its eight
``mir_slice`` partitions inside. These notes list what the chip must provide around it. The ports and
registers are specified in the interface specification.

Clocks
------

``clk`` runs at up to 850 MHz. ``clk_cfg`` must be ``clk`` divided by two, with its rising edges on
every other rising edge of ``clk`` at the block's pins. The block is timed with the two clocks
aligned there and treats every path between them as synchronous, so the skew between the two pins
must be covered by the chip's own clock uncertainty. The AXI4-Lite master must run on ``clk_cfg``, or
on a clock in phase with it. In scan shift both clocks run at 10 ns.

Resets
------

Both resets are active low, asserted asynchronously and released synchronously inside, each in its own
domain. They may come in any order, alone or together, and both need the clocks running.

==============  =================================
Reset           Minimum assertion
==============  =================================
``rst_n``       16 cycles of ``clk``
``rst_cfg_n``   8 cycles of ``clk_cfg``
==============  =================================

The targets must be reset together with ``rst_n``, or be idle (nothing outstanding) when it is
asserted. A core reset forgets every transaction in flight, and a target that answers one afterwards
would meet a table entry that may already serve a new request. The AXI4-Lite port sees the core
reset from the second or third rising edge of ``clk_cfg`` after ``rst_n`` falls, and until it ends
accepts nothing, since the registers behind it are in the core domain. A transfer that it accepted
before and had not finished ends with SLVERR.

Targets and ``INORDER``
-----------------------

Each target port sees a 7-bit ID, the index of the table entry that holds the request, so any ID from 0
to ``TABLE_DEPTH`` - 1 can appear. A target may take as many requests as it likes and hold its ready low
when it is full. A target that holds ARREADY, AWREADY or WREADY low for longer than the age limit is
taken as stuck and quarantined, like one that stops answering. Set a channel's ``INORDER`` bit only for
a target that returns every read burst whole, read bursts in the order of their ARs and write responses
in the order of their AWs (an SRAM bank, or a memory-controller port set to do so). Reads and writes
need no order between them. A bit set for a target that reorders breaks per-ID order silently. A bit
at 0 is always safe but allows only one transaction per ID at that channel at a time.

Latency
-------

Without contention a request reaches a target port 5 cycles after its handshake at the initiator
port for channels 2 to 5 and 6 cycles for channels 0, 1, 6 and 7, whose requests pass a relay queue
beside their slices. A response beat reaches the initiator port 5 cycles after its handshake at the
target port, for every channel. A write's data follow its AW one beat a cycle. An AW to a channel
other than the one that still owes the same initiator's write data waits until that data has
entered its slice's W queue, so writes that alternate between channels take up to 7 cycles.

Port timing
-----------

Every port is registered inside the block. The outside may use this much of the period, counted from
the mean clock arrival at the block's registers. Inputs are taken as driven by ``BUFx4_ASAP7_75t_R``
and outputs as loaded with 10 fF.

================  ===========  ==================
Ports             Clock        Outside share
================  ===========  ==================
``ini*``          ``clk``      530 ps
``tgt*``          ``clk``      470 ps
``flt_*``         ``clk``      640 ps (outputs)
``cfg_*``         ``clk_cfg``  1,150 ps
``scan_*``        functional   100 ps (no data; a budget above zero for sign-off)
scan and test     shift        2.0 ns of 10 ns
================  ===========  ==================

Pin sides
---------

The outline is about 170 x 772 um, tall and narrow (from the layout runs; the slice came out at
93.42 x 89.10 um rather than the 84 x 79 um first planned).

=========  ================================================================================
Edge       Pins
=========  ================================================================================
west       ``ini0_`` to ``ini3_``, ``clk`` and ``rst_n``, centered on the middle of the edge
east       ``tgt0_`` (south) to ``tgt7_`` (north), each in the span of its own slice
north      ``cfg_``, ``flt_``, ``clk_cfg``, ``rst_cfg_n``, ``scan_en``, ``test_mode``,
           ``scan_in`` and ``scan_out``, all above the west strip (x up to about 61 um)
south      none
=========  ================================================================================

Signals use metal up to M7 inside the block. The supply pins are the M8 straps across the whole
block.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on pins that are the M8 straps. The straps run east
to west across the whole block in pairs (1.6 um wide, 0.8 um apart), four pairs for every slice pitch
of about 99 um, so about 24.8 um from pair to pair, with one pair centred over each channel between
two slices. The chip's grid must drop onto every pair. Below M8 the top has M5 straps (0.12 um at a
10.8 um pitch) and the M1 and M2 rails, and each slice has its own M7 straps at 10.8 um, fed from
the M8 pairs that cross it.

The block's static IR drop is at most 3% per rail at SS, divided as 1% inside each slice and 2% in the
top's grid, taken from the block's M8 pins with 3 mW for each of the 16 SRAMs. Whatever the chip's
grid drops before those pins comes on top and must fit the chip's own budget. The block's power at
the workload's activity is given with the sign-off results. Both figures are estimates, because the
table SRAM has a typical view only and its 3 mW is taken, not characterized.

Scan
----

Every flip-flop is on one of 20 chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 2C and 2C + 1 run
through slice C, chains 16 to 18 through the top's ``clk`` registers, and chain 19 through its
``clk_cfg`` registers. ``scan_en`` selects shift and is also the test enable of every clock gate.
``test_mode`` must be 1 in every test mode. It makes the reset pins drive the logic directly, past
the synchronizers, and stops the age counters. In functional mode both must be 0. Only functional
mode and scan shift are timed, so capture cycles should run no faster than the shift clock.

Fault outputs
-------------

All fault outputs come from registers on ``clk``. The ``FAULT`` bits are sticky until software
clears them by writing 1.

=========================  ==================================================================================
Output                     Meaning and what software does
=========================  ==================================================================================
``flt_irq``                OR of the ``FAULT`` bits enabled in ``IRQ_ENABLE``. Read ``FAULT`` and handle each
                           bit as below.
``flt_quarantine[C]``      Target C has stopped answering. Its outstanding transactions were answered with
                           SLVERR and its regions moved to other channels. Recover the target and release the
                           channel (below).
``flt_lockstep``           The two steering copies disagreed and the request got SLVERR. Rewrite the remap
                           table (``REMAP0`` to ``REMAP7``) from software's own copy, which repairs a flipped
                           register in either copy, then clear ``FAULT.lockstep``. If it returns, reset the
                           block.
``flt_uncorrectable``      A table entry had a double-bit error and its transaction can't be returned, so that
                           ID, and the requests queued behind it, wait forever. Stop traffic and reset the
                           block together with the targets, then program the registers again.
=========================  ==================================================================================

Corrected ECC errors and dropped late responses raise no output. They are counted per channel in
``CHSTAT0`` to ``CHSTAT7``, which software may poll.

Releasing a channel
-------------------

#. Read ``QUARANTINE`` and ``CHSTATC`` to find the channel.
#. Recover target C. Either let it finish, so that it answers or drops whatever it still holds, or
   reset it (see Resetting a target).
#. If the target was not reset, write ``RELEASE`` with bit C set. The release is taken only when the
   slice has answered everything, has no retired entry and nothing pending at its target port, and no
   request steered to the channel before the quarantine still waits in the top's pipeline. Read
   ``QUARANTINE`` and write again until bit C is clear.
#. Write the remap entries of the channel's regions back, if they should return to it. A release does
   not restore them.
#. Clear ``FAULT.quarantine`` by writing 1 to bit 2.

The release must come before the remap writes. A remap entry that names a quarantined channel is
answered by the error responder with SLVERR.

Either kind of release may need repeating until the requests that were steered to the channel before
the quarantine have left the top's pipeline. The slice answers each with SLVERR once it arrives, but
one that waits at the ordering stage, for example for the write data of an earlier AW, keeps the
release off until it moves on.

Resetting a target
------------------

To reset a quarantined target, do these steps in place of steps 2 and 3 of Releasing a channel.

#. Assert target C's reset.
#. Set bit C of ``PORT_RESET``. The slice then holds its target port in reset.
#. Release target C's reset.
#. Write ``RELEASE`` with bit 8 + C set (forced release). It is taken only while ``PORT_RESET[C]`` is
   set, under the same conditions as a release, so read ``QUARANTINE`` and write again until bit C is
   clear.
#. Clear bit C of ``PORT_RESET``.

Then go on with the remap writes and ``FAULT.quarantine`` as above. The order follows from AXI4,
which lets a master drop a valid only while its target is in reset. The quarantined slice may still
present a request to the target or owe it the rest of a write burst, and the hold drops these, so
the target must already be in reset when ``PORT_RESET[C]`` is set and still be in reset when the hold
reaches its port, a few cycles after the register write. The hold also makes the slice forget what
the reset target owed, so the retired entries are freed and the slice becomes releasable once its
answers are out. Without the hold, a target leaving reset would take the request that was still
presented, and its data could reach a new read that had been given the same tag.

Revisions
---------

Samples are built from the base revision and production from a second revision made by a timing
ECO on the base revision's routed databases. The two share the RTL, the pins, the outline, the
macros and the clock tree, so one LEF abstract and one integration serve both. The production
revision adds, resizes and swaps cells only, with at most 2% of the instances of each level moved.

==================================  ==================  ==================
Target                              Base                Production
==================================  ==================  ==================
Hold uncertainty, SS and FF         5 ps                10 ps
Setup uncertainty                   35 ps               35 ps
Maximum transition, data nets       150 ps              100 ps
Maximum transition, clock nets      100 ps              100 ps
Port budgets                        as above            as above
==================================  ==================  ==================

The chip must take the timing views of the revision that it is built with.

Hand-off views
--------------

``make views`` builds every view for both revisions, the base revision for samples and the
production revision for the production stepping. Each comes from the routed database of its level.

=============  ==============================================================================
View           Contents
=============  ==============================================================================
GDS            ``mir_top`` with the slices merged, and ``mir_slice`` alone
LEF            abstract of ``mir_top`` with its pins, supply pins and obstructions
Liberty        timing model of ``mir_top`` at SS, TT and FF, one corner per file
netlist        Verilog of ``mir_top`` and ``mir_slice`` after routing
SPEF           extracted parasitics of each level per corner
SDC            the block's constraints, one file for functional mode and one for scan shift
=============  ==============================================================================

The Liberty views are written with the clock ports driven ideally, so the chip's own clock
driver and its wire count once, in the chip's timing. Every other input is driven as in the
block's constraints.

Each Liberty arc has one delay table, and for a clock-to-output arc it is longer than the shortest
path: at FF the slice's view gives its clock-to-output into ``sp_r_data[8]`` as 183.1 ps, where flat
timing of the same routed slice reads 151.2 ps (runs top-eco-12-signoff and hier-eco12). Hold
against the views therefore reads better than it is, by about a sixth of the arc. Time hold at the
chip flat, from the netlists and the SPEF, or derate the views' early cell delays; the top's own
ECO repairs hold with the slices' early delays derated to 0.8.
