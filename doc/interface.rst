Vanern-MIR interface
====================

Vanern-MIR connects four AXI4 initiator ports to eight AXI4 target ports. Every port carries 64-bit data.
A request is steered by its address to one of eight channels, and each channel has its own target port.
This document states what is seen at the ports and registers, with enough detail to verify the block
from it. The cycle counts are in cycles of ``clk``.

Parameters
----------

=================  =======  ==============================================================
Name               Value    Meaning
=================  =======  ==============================================================
ID width           4        AXI ID at each initiator port
target ID width    7        AXI ID at each target port, the index of a table entry
address width      40       every port
data width         64       every AXI4 port, with 8 strobe bits
``TABLE_DEPTH``    64       outstanding entries per direction and channel (64 to 128)
granule            256 B    unit of steering, set by ``addr[7:0]``
=================  =======  ==============================================================

Clocks and resets
-----------------

==============  =====  =================================================================================
Port            Dir    Description
==============  =====  =================================================================================
``clk``         in     core clock, 850 MHz (1.176 ns)
``clk_cfg``     in     AXI4-Lite clock, ``clk`` divided by two outside the block. Its rising edges
                       coincide with every other rising edge of ``clk`` at the block's pins.
``rst_n``       in     core reset, active low, asserted asynchronously, released synchronously inside
``rst_cfg_n``   in     AXI4-Lite reset, active low, asserted asynchronously, released synchronously inside
==============  =====  =================================================================================

Each reset is released through a two-stage reset synchronizer in its own domain. ``rst_n`` must be held
low for at least 16 cycles of ``clk``, and ``rst_cfg_n`` for at least 8 cycles of ``clk_cfg``, with the
clocks running. The resets may be asserted in any cycle and in any order, alone or together.

A core reset (``rst_n`` alone) returns every register of the core domain to its reset value: the remap
table, ``INORDER``, the fault flags, the counters, the tracker, the queues and the tables of every
slice. The reset reaches the slices through two register stages, so the core domain is in reset from
the third rising edge of ``clk`` after ``rst_n`` falls. The configuration registers and the AXI4-Lite
slave take the core reset from a synchronizer on ``clk_cfg`` that samples its assertion as well as its
release, so that the slave and its master agree on every handshake. They are in reset from the second
or third rising edge of ``clk_cfg`` after ``rst_n`` falls until the second or third after it rises. No
port accepts a transfer while the logic behind it is in reset. Every ready and valid output of the
``ini`` and ``tgt`` ports is gated by the output of the core reset synchronizer, which asserts
asynchronously, and every ready and valid output of the ``cfg_`` port by the AXI4-Lite reset
synchronizer's, so these outputs fall as soon as the reset pin does and no handshake completes at the
clock edge at which a reset is first seen. Until the synchronizers release the reset:

* every ``ini*_awready``, ``ini*_wready``, ``ini*_arready``, ``ini*_rvalid`` and ``ini*_bvalid`` is low;
* every ``tgt*_awvalid``, ``tgt*_wvalid``, ``tgt*_arvalid``, ``tgt*_rready`` and ``tgt*_bready`` is low.
  The targets are still reset with the core, because what they hold would meet tables that no longer
  know their tags;
* ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are low from the ``clk_cfg`` edge at which the
  configuration registers enter reset. A ``cfg_`` transfer accepted before that edge that has not
  completed by then completes with SLVERR (read data zero) and has no effect. This includes a write of
  which only the address or only the data was accepted. It ends with SLVERR once its other half has
  been accepted. A response already shown when ``rst_n`` falls stays as shown until it is taken.
* ``flt_irq``, ``flt_quarantine``, ``flt_lockstep`` and ``flt_uncorrectable`` are low.

A core reset abandons every transaction in flight at every port. Targets must be reset with the core,
or be idle, because a target's late response would otherwise meet a table that no longer knows its tag
(see the integration notes).

An AXI4-Lite reset (``rst_cfg_n`` alone) clears the AXI4-Lite slave only. Every ``cfg_`` ready and valid
output is low while it lasts. A register write that was accepted on the ``cfg_`` port before the reset
either takes effect exactly once or not at all, and its response is lost. The reset never reaches the
core domain, so nothing else there changes, and traffic on the AXI4 ports goes on.

The first transfer after a reset ends may be offered in the first cycle in which the port's ready is
high, and is accepted then.

Initiator ports
---------------

Each initiator port ``iniN_`` (N = 0 to 3) is an AXI4 slave port. Signals follow the AXI4 names in
lower case. QoS, region and user signals are not present.

===================  =====  ======  ==========================================
Port                 Dir    Width   Description
===================  =====  ======  ==========================================
``iniN_awid``        in     4
``iniN_awaddr``      in     40
``iniN_awlen``       in     8
``iniN_awsize``      in     3       at most 3 (8 bytes)
``iniN_awburst``     in     2       FIXED, INCR or WRAP
``iniN_awlock``      in     1       exclusive access is not supported
``iniN_awcache``     in     4       forwarded
``iniN_awprot``      in     3       forwarded
``iniN_awvalid``     in     1
``iniN_awready``     out    1       from a register
``iniN_wdata``       in     64
``iniN_wstrb``       in     8
``iniN_wlast``       in     1
``iniN_wvalid``      in     1
``iniN_wready``      out    1       from a register
``iniN_bid``         out    4
``iniN_bresp``       out    2
``iniN_bvalid``      out    1
``iniN_bready``      in     1
``iniN_arid``        in     4
``iniN_araddr``      in     40
``iniN_arlen``       in     8
``iniN_arsize``      in     3       at most 3
``iniN_arburst``     in     2
``iniN_arlock``      in     1
``iniN_arcache``     in     4
``iniN_arprot``      in     3
``iniN_arvalid``     in     1
``iniN_arready``     out    1       from a register
``iniN_rid``         out    4
``iniN_rdata``       out    64
``iniN_rresp``       out    2
``iniN_rlast``       out    1
``iniN_rvalid``      out    1
``iniN_rready``      in     1
===================  =====  ======  ==========================================

Requests must be legal AXI4. An INCR burst may be up to 256 beats and must not cross a 4 KB boundary.
The block does not reject an ``AxSIZE`` above 3, which is wider than the bus. Such a request is
forwarded with its ``AxSIZE``. An INCR burst is cut into pieces by the rule of Burst pieces with
2\ :sup:`AxSIZE` bytes a beat, and a WRAP or FIXED burst is never cut. Each beat still carries 64
bits. Example: ``araddr`` 0x10F8, ``arlen`` 2, ``arsize`` 4 has its first piece at 0x10F8 with one beat
(the start aligned down to 0x10F0) and a second piece of two beats at 0x1100.
WRAP bursts have 2, 4, 8 or 16 beats and FIXED bursts at most 16. Write data may arrive before, with or
after its AW, in AW order, as AXI4 requires. Every output of an initiator port comes from a register.

An initiator may hold RREADY low until one of its own writes completes. Otherwise it must take every R
beat and B response without waiting for another transaction, and it must never hold BREADY low
waiting for read data.

Target ports
------------

Each target port ``tgtC_`` (C = 0 to 7) is an AXI4 master port with the same signals as an initiator
port, except that the IDs are 7 bits wide (``tgtC_awid``, ``tgtC_bid``, ``tgtC_arid``, ``tgtC_rid``) and
the direction of every signal is reversed. Every output of a target port comes from a register.

A request leaves on the target port of its channel with:

* ``arid`` or ``awid`` set to the index of the table entry that the slice allocated for it;
* the address and length of its piece (see Burst pieces), and the size, burst type, cache and prot of
  the original request;
* ``arlock`` and ``awlock`` at 0.

A slice allocates the lowest-numbered free entry of its table, so after a core reset it takes the
entries that it has not used yet in increasing order, 0, 1, 2 and on, for reads and for writes
separately. Until the channel's first quarantine, which may drop requests that the target never saw,
a tag that is new at the target port since the reset is therefore always the lowest one not yet seen.

Write beats leave in the order in which the slice granted their AWs, each burst whole, with ``wlast``
on the last beat of each piece. A target may accept requests in any order relative to other ports,
may reorder its responses, and may interleave read data of different IDs, unless its channel's
``INORDER`` bit is set. With ``INORDER`` set, the target must return each read burst whole, read bursts
in the order of their ARs and write responses in the order of their AWs. Reads and writes need no order
between them.

A response whose ID is not an outstanding entry of that channel, including any ID at or above
``TABLE_DEPTH``, is dropped and counted in ``CHSTATC``, once per beat.

Steering
--------

The region of a request is a 6-bit XOR fold of the address above the granule::

    region = addr[13:8] ^ addr[19:14] ^ addr[25:20] ^ addr[31:26] ^ addr[37:32] ^ {4'b0000, addr[39:38]}

The channel is the remap table entry of that region. A request goes to the error responder instead
when the entry names a quarantined channel, when every channel is quarantined, or when the two
steering copies disagree (see Faults). Each request, or each piece of a split burst, is steered once,
when it enters the steering register (the cycle after it is accepted, or later when earlier pieces or
requests of the same initiator wait ahead of it), from the remap table as it is then. A configuration
write to the remap table around that cycle may or may not be seen by it. The order is free.

Burst pieces
------------

An INCR burst that crosses a 256-byte granule boundary is cut at each boundary into pieces. With
``size`` bytes per beat (1, 2, 4 or 8) and the start address aligned down to the size, the first piece
has ``(256 - (aligned_start mod 256)) / size`` beats, or the whole burst if that is more, and each
further piece starts at a granule boundary. Every piece is steered by its own address, so the pieces
of one burst can go to different channels. Example: ``araddr`` 0x1000, ``arlen`` 63, ``arsize`` 3 is
two pieces of 32 beats, at 0x1000 and 0x1100. WRAP and FIXED bursts are never cut. Each goes whole to
the channel of its address, even where an ``AxSIZE`` above 3 makes it cross a granule.

The initiator sees one burst. A read returns its beats in address order, with ``rlast`` only on the last
beat of the final piece. A split write returns one B response, whose ``bresp`` is the worst of the
pieces' responses (DECERR, then SLVERR, then OKAY).

Ordering
--------

Responses are ordered per group, where a group is one initiator, one ID and one direction. Within a
group, responses reach the initiator in the order in which the requests were accepted, and the beats
of one read burst are never interleaved with another burst of the same group. Read data of different
IDs may interleave at an initiator port, beat by beat. There is no ordering between reads and writes,
between IDs, or between initiators, even to the same address. Two initiators that write one address
reach the target in the order in which the slice's round-robin arbiter grants them, and the last write
to be accepted by the target is the one that stays. That order is free.

A request (or a piece) of a group is issued to its channel when:

* the group has nothing outstanding, or
* the group's last request went to the same channel, and that channel is in order.

A channel is in order when its ``INORDER`` bit is set, and the error responder always is. Otherwise the
request waits at the top until the group's outstanding responses have all reached the initiator's
output buffer. Requests of other groups from the same initiator can pass it only on the other
direction, because each initiator has one issue queue per direction.

An initiator's AW to a slice other than the one that holds its pending write data waits at the top
until the last pending ``wlast`` has been accepted by that slice, or has entered a relay queue that
holds beats for that slice alone (see Latency and throughput). The AW's latency does not depend on when
its write data arrive.

Latency and throughput
----------------------

The spine between the middle band and the slices has relay queues. Requests for the outer slices
(``u_slice0``, ``u_slice1``, ``u_slice6`` and ``u_slice7``) pass through a two-entry relay queue per
initiator and channel type (AR, AW and W), placed beside the channel between each
outer pair and the inner slices, so one relay serves both slices of a pair. Every slice returns its R and B beats through a
two-entry response relay at the middle band's edge. Without contention the cycle counts are:

============================================  =============  ==============================================
Path                                          Cycles         Measured
============================================  =============  ==============================================
request to an inner slice (channels 2 to 5)   5              from the ``iniN_ar`` or ``iniN_aw`` handshake to
                                                             the first cycle of ``tgtC_arvalid`` or
                                                             ``tgtC_awvalid``
request to an outer slice (0, 1, 6 and 7)     6              as above
response beat, every channel                  5              from the ``tgtC_r`` or ``tgtC_b`` handshake to
                                                             the first cycle of ``iniN_rvalid`` or
                                                             ``iniN_bvalid``
first write beat                              one more than  from the handshakes of the AW and its first W
                                              its AW         beat, when W comes with or before its AW
============================================  =============  ==============================================

For example, a read accepted at ``ini1`` in cycle 10 for channel 6 shows ``tgt6_arvalid`` in cycle 16, and
its first data beat taken by target 6 in cycle 20 shows ``ini1_rvalid`` in cycle 25. Write data follow
their AW's path, one beat a cycle, through the W relay where the AW used one. Each target port forwards
one AR, one AW and one W beat per cycle, and each initiator port receives one R beat and one B response
per cycle, when the other side is always ready.

Faults
------

**Stuck target.** Each table entry has an age counter. It advances on each tick of the age prescaler
while the entry waits on its target. A read waits from the first cycle in which its AR is presented at
the target port, taken or not, until its last beat arrives, and its counter restarts at each beat. A
write waits while its AW is presented without ``awready``, while one of its W beats is presented
without ``wready``, and from the handshake of its last W beat until its B arrives. Its counter restarts
at each W beat that the target takes. A write does not age while the slice waits for its write data
from the initiator. A read counter pauses while the slice's R response output holds a beat that the
crossbar has not taken, and a write counter pauses while its B response output does.
``flt_quarantine[C]`` rises between (``AGE_LIMIT`` - 1) x (``AGE_PRESCALE`` + 1) + 5 and ``AGE_LIMIT`` x
(``AGE_PRESCALE`` + 1) + 4 cycles after the entry starts waiting, plus any pauses. For a read whose
counter has restarted at a beat, it counts from the cycle after that beat's handshake. A counter that
is already past a newly lowered ``AGE_LIMIT`` is caught only after it wraps at 256. When a counter
reaches ``AGE_LIMIT``, the channel is quarantined:

* ``flt_quarantine[C]`` and ``QUARANTINE[C]`` are set, and ``FAULT.quarantine`` is set.
* The slice forwards no new request. Every outstanding entry is answered with SLVERR in allocation
  order. A read gets its remaining beats with ``rdata`` zero, the last one with ``rlast`` (on the final
  piece). A write gets its B once its write beats have been taken from the initiator and discarded.
  A response that the slice has taken from the target but still holds in its input buffer when it
  quarantines is dropped and counted, and its entry is answered like the others.
* Requests that reach the slice after the quarantine are answered the same way, after every
  outstanding entry and in the order in which the slice takes them. They need no table entry, so the
  slice keeps taking them when its table is full.
* Unless the port is held in reset (below), a request already presented at the target port stays
  presented until the target takes it, and every write whose AW the target has been shown gets all its
  W beats, whether or not its burst had started, so the target can return its B. The W beats that the
  slice already holds for the target when it quarantines, at most two, are sent unchanged. Every other
  beat owed is sent with zero data and ``wstrb`` zero.
* An answered entry stays allocated, retired, until the target's own last beat or B for its tag
  arrives. That late response is dropped and counted. An answered entry whose request was never
  presented at the target port is freed at once.
* The answers come from a walk over the slice's table. With the initiators ready and taking no other
  responses, the walk needs one pass of at most ``TABLE_DEPTH`` + 5 cycles (69) for each answer, and
  the beats of a read answer follow the last beat of the read answer before it. The k-th answer of a
  direction (k = 1, 2 and so on, in allocation order) then reaches its initiator port within
  k x 69 + 24 cycles of the rise of ``flt_quarantine[C]``, plus one cycle for each beat of the earlier
  read answers. A write's answer also waits until its write beats have been taken. The order holds as
  long as no entry outlives 32,768 later allocations in its table.
* A corrected single-bit error in an entry that the walk answers is counted in ``CHSTATC`` once,
  when its answer is given.
* Every remap entry that names the channel is rewritten to the next channel above it, in circular
  order, that is not quarantined. Both steering copies are rewritten in the same cycle. Until then, and
  when no channel is healthy, requests to the channel are answered by the error responder. The rewrite
  takes 64 cycles, one entry a cycle, longer when configuration writes pause it, and channels that
  quarantine together are drained lowest first.

**Port reset.** ``PORT_RESET[C]`` holds target port C in reset while channel C is quarantined, and
has no effect while the channel is not. While the hold acts:

* ``tgtC_arvalid``, ``tgtC_awvalid`` and ``tgtC_wvalid`` are low. The requests and write beats that the
  slice had presented or queued for the target are dropped.
* ``tgtC_rready`` and ``tgtC_bready`` are high. Every beat that arrives is dropped and counted in
  ``CHSTATC[31:16]``.
* What the target owed is forgotten. No read waits for its last beat, no write waits for its B and no
  write burst is owed, so every answered entry is freed at once.
* The outstanding entries are still answered with SLVERR in allocation order, as above.

AXI4 lets a master drop a valid only while its target is in reset, so ``PORT_RESET[C]`` may be set only
while target C is in reset (see the integration notes).

**Release.** Software releases a channel by writing ``RELEASE``. A release of channel C (bit C) is
accepted only when the channel is quarantined and all of these hold:

* its slice has no retired or other allocated entry, nothing presented or pending at its target port
  and no write burst owed to the target,
* every request that the slice took during the quarantine has been answered, and
* no request or piece that was steered to channel C before the rehash still waits in the ordering
  stage, an issue queue or a relay queue.

Such a waiting request was steered before the quarantine. The slice answers it with SLVERR when it
arrives, so the last condition is met once it has been taken. With the other conditions met, a
release is accepted when its AW and W have both been taken on the ``cfg_`` port 2 or more cycles of
``clk`` after the handshake, at the target port, of the last response that the slice waited for. A
release whose AW and W were both taken by 1 cycle after that handshake is not. A forced release
(bit 8 + C) is accepted under the same conditions, and only while ``PORT_RESET[C]`` is set. Under the
hold the answered entries are freed at once, so the channel can be released as soon as its answers
are out. A release or forced release written at any other time has no effect and is not remembered,
so software writes it again later. Remap entries are not restored.

**Lockstep.** The two steering copies look up every request, and the results are compared. On a
mismatch the request is answered by the error responder with SLVERR, and ``flt_lockstep`` and
``FAULT.lockstep`` are set until cleared.

**Table ECC.** Each table entry is stored under a SEC-DED code. A single-bit error is corrected and
counted in ``CHSTATC``. A double-bit error sets ``flt_uncorrectable`` and ``FAULT.uncorrectable``. The
transaction of that entry cannot be returned, and recovery is by core reset.

**Error responder.** It answers a read with ``len + 1`` beats of SLVERR and zero data, and a write with
SLVERR after taking its write beats. The B of a write is given once the whole piece of write data has
been taken from the initiator, and the write data may arrive before the AW. It keeps the ordering rules like a ninth channel, always in order.

Fault outputs
-------------

========================  =====  =======================================================
Port                      Dir    Description
========================  =====  =======================================================
``flt_irq``               out    OR of the ``FAULT`` bits enabled in ``IRQ_ENABLE``
``flt_quarantine[7:0]``   out    bit C is set while channel C is quarantined
``flt_lockstep``          out    ``FAULT.lockstep``
``flt_uncorrectable``     out    ``FAULT.uncorrectable``
========================  =====  =======================================================

All four come from registers in the core domain.

AXI4-Lite port
--------------

The ``cfg_`` port is an AXI4-Lite slave on ``clk_cfg``, with a 12-bit byte address and 32-bit data.

===================  =====  ======  ==========================================
Port                 Dir    Width   Description
===================  =====  ======  ==========================================
``cfg_awaddr``       in     12
``cfg_awvalid``      in     1
``cfg_awready``      out    1
``cfg_wdata``        in     32
``cfg_wstrb``        in     4       bytes without strobe keep their value
``cfg_wvalid``       in     1
``cfg_wready``       out    1
``cfg_bresp``        out    2
``cfg_bvalid``       out    1
``cfg_bready``       in     1
``cfg_araddr``       in     12
``cfg_arvalid``      in     1
``cfg_arready``      out    1
``cfg_rdata``        out    32
``cfg_rresp``        out    2
``cfg_rvalid``       out    1
``cfg_rready``       in     1
===================  =====  ======  ==========================================

The port takes one write and one read at a time. When both are waiting, the write is done first, so a
read of the same register returns the written value. A read goes first when only the address or only
the data of the write has arrived. An address outside the map, or one that is not a
multiple of 4, gets SLVERR, with read data zero and no effect. A write to a read-only register is
ignored with OKAY.

Registers
---------

=======  =================  ====  ===========  ======================================================
Offset   Name               Type  Reset        Description
=======  =================  ====  ===========  ======================================================
0x000    ``ID``             RO    0x4D495201   block identity and version
0x004    ``INORDER``        RW    0x00         bit C: target C keeps order (see Target ports)
0x008    ``AGE_PRESCALE``   RW    0x03FF       [15:0] one age tick every value + 1 cycles
0x00C    ``AGE_LIMIT``      RW    0xFF         [7:0] ticks until an entry is stuck; 0 disables
0x010    ``QUARANTINE``     RO    0x00         bit C: channel C is quarantined
0x014    ``RELEASE``        WO    --           [7:0] release channel C; [15:8] forced release of C
0x018    ``FAULT``          W1C   0x0          bit 0 lockstep, bit 1 uncorrectable, bit 2 quarantine
0x01C    ``IRQ_ENABLE``     RW    0x0          [2:0] enables for the ``FAULT`` bits
0x020    ``ECC_INJECT``     WO    --           arm an error in a table write (below)
0x024    ``STEER_DIAG``     WO    --           write one remap entry in steering copy B only (below)
0x028    ``PORT_RESET``     RW    0x00         bit C: hold target port C in reset (see Faults)
0x040    ``REMAP0`` to      RW    see below    remap table, eight entries per word
 -0x05C  ``REMAP7``
0x080    ``CHSTAT0`` to     RO    0x0          [15:0] corrected ECC reads, [31:16] dropped late
 -0x09C  ``CHSTAT7``                           response beats of channel C; both saturate
=======  =================  ====  ===========  ======================================================

Bits outside a register's fields read zero.

``REMAPk`` holds remap entries 8k to 8k + 7. Entry r is in bits ``4(r mod 8) + 2`` down to
``4(r mod 8)``. After reset entry r holds ``r mod 8``. A write updates both steering copies in the same
cycle. A read returns copy A. The drain controller pauses in every cycle of a configuration write, so a
configuration write to an entry that is being drained wins.

``FAULT`` bits are set by hardware and cleared by writing 1. A bit that is set and cleared in the same
cycle stays set.

``RELEASE`` acts on each channel whose bit is written as 1 and reads zero. Bit C asks for a release
of channel C and bit 8 + C for a forced release, under the conditions given in Faults.

In the write-only registers (``RELEASE``, ``ECC_INJECT`` and ``STEER_DIAG``) a byte written without its
strobe counts as zero. ``ECC_INJECT`` and ``STEER_DIAG`` act on a write with any strobe set.

``CHSTATC`` counts events, not transactions. A corrected error counts once for each table read that
corrects it, which is once per read beat or B, and a dropped late response counts once per beat.

A corrected error in an entry that the quarantine walk answers counts once, when its answer is given.

``ECC_INJECT`` arms a one-shot error for test. Bits [2:0] choose the channel, bit 4 the table (0 read,
1 write), and bit 8 the error: 0 flips codeword bit 0, 1 flips bits 0 and 1. The next entry written into
that table is stored with the error, and the injection is then disarmed. It reads zero.

``STEER_DIAG`` writes the channel in bits [2:0] into remap entry ``bits [13:8]`` of steering copy B only,
to test the lockstep comparison. It reads zero.

Scan and test
-------------

================  =====  ======  ================================================================
Port              Dir    Width   Description
================  =====  ======  ================================================================
``scan_en``       in     1       shift enable; also the test enable of every clock gate
``test_mode``     in     1       1 in every test mode: reset synchronizers pass the reset pins
                                 straight through, and age ticks stop
``scan_in``       in     20      chain inputs
``scan_out``      out    20      chain outputs
================  =====  ======  ================================================================

Chains 2C and 2C + 1 run through ``u_sliceC``, chains 16 to 18 through the top's ``clk`` registers, and
chain 19 through its ``clk_cfg`` registers. In shift mode both clocks run at 10 ns.

The slice boundary
------------------

``mir_slice`` is hardened once and placed eight times. ``u_sliceC`` serves channel C. These ports are
internal to the block, but a slice is signed off on its own, so they are given here. Spine and
configuration ports are on the west edge and target ports on the east edge.

Request buses are shared by all eight slices, with one valid per slice. Fields of initiator i sit at
``[i*W +: W]``, where W is the field's width.

=====================  =====  ======  =====================================================================
Port                   Dir    Width   Description
=====================  =====  ======  =====================================================================
``clk``                in     1
``rst_n``              in     1       synchronous reset, active low, from the top's synchronizer
``scan_en``            in     1
``test_mode``          in     1
``scan_in``            in     2
``scan_out``           out    2
``sp_ar_valid``        in     4       initiator i's read request is for this slice
``sp_ar_id``           in     16
``sp_ar_addr``         in     160     piece address
``sp_ar_len``          in     32      piece length
``sp_ar_size``         in     12
``sp_ar_burst``        in     8
``sp_ar_cache``        in     16
``sp_ar_prot``         in     12
``sp_ar_region``       in     24
``sp_ar_final``        in     4       this piece is the final piece of its burst
``sp_ar_grant``        out    4       taken this cycle; combinational from ``sp_ar_valid``
``sp_aw_*``                           the same set for writes, with ``sp_aw_grant``
``sp_w_valid``         in     4       initiator i's write beat is for this slice
``sp_w_data``          in     256
``sp_w_strb``          in     32
``sp_w_last``          in     4       last beat of the piece
``sp_w_ready``         out    4       from slice state only, never from ``sp_w_valid``
``sp_r_valid``         out    1       head of the response output buffer
``sp_r_ini``           out    2       its initiator
``sp_r_id``            out    4       its original ID
``sp_r_data``          out    64
``sp_r_resp``          out    2
``sp_r_last``          out    1       last beat of the piece
``sp_r_final``         out    1       the piece is the final piece
``sp_r_grant``         in     1       the response relay takes the head beat this cycle; its
                                      registered not-full flag
``sp_b_valid``         out    1
``sp_b_ini``           out    2
``sp_b_id``            out    4
``sp_b_resp``          out    2
``sp_b_final``         out    1
``sp_b_grant``         in     1
``cb_age_tick``        in     1       one-cycle age tick
``cb_age_limit``       in     8
``cb_release``         in     1       one-cycle release request of either kind, ignored unless
                                      quarantined
``cb_port_reset``      in     1       ``PORT_RESET[C]``, a level, registered in the slice. Holds the
                                      target port in reset while the slice is quarantined.
``cb_inject_valid``    in     1       one-cycle ``ECC_INJECT`` write for this channel
``cb_inject_table``    in     1       0 read table, 1 write table
``cb_inject_double``   in     1       flip two bits
``cb_quarantine``      out    1       the slice is quarantined
``cb_releasable``      out    1       no allocated entry, nothing presented at the target port, no
                                      write burst owed to it and both answer queues empty
``cb_ecc_corrected``   out    3       number of table reads corrected in the previous cycle, 0 to 4
``cb_ecc_fatal``       out    1       high in the cycle after one with an uncorrectable error
``cb_late_drop``       out    2       number of response beats dropped in the previous cycle, 0 to 2
``tgt_*``                             the target port, as ``tgtC_`` above without the number
=====================  =====  ======  =====================================================================

The grant of the request spine depends on the valids of the same cycle, and a valid never depends on a
grant. On the response side ``sp_r_grant`` and ``sp_b_grant`` come from the slice's response relay,
which registers them, so the crossbar's grant does not reach the slice in the same cycle.
``sp_r_valid`` comes from the occupancy register of the slice's two-entry response output buffer, and
its fields from the buffer's two entry registers through one two-way selection on a registered read
pointer. ``sp_r_grant`` moves only that
pointer and the occupancy, never the data bits. ``sp_b_*`` work the same way. Every other slice output
comes from a register.

While the slice is quarantined it allocates no table entry. A request it grants then waits in an
answer queue of two entries for its direction until its SLVERR answer has been given, and the slice
grants while that queue has room, whether or not a table entry is free.
