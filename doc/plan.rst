Vanern-MIR specification
========================

Vanern-MIR is the memory interleave router of the zonal controller SoC. It sits between four AXI4
initiators and eight AXI4 targets (memory-controller ports and on-chip SRAM banks), all with 64-bit
data. Every request is steered by its address to one of eight channels, so that consecutive 256-byte
granules spread over the targets. Each channel is served by a slice, which keeps a table of the
transactions it has outstanding and tags each request at its target port with the index of its table
entry. The steering logic is duplicated and compared every cycle, a target that stops answering is
quarantined and its address regions are moved to healthy channels, and the tables are protected by
SEC-DED. The block is built to close at 850 MHz on ASAP7 at SS, 0.63 V, 100 C with OCV, with 16 SRAM
macros and about 248,000 cells at first synthesis (against an estimate of 185,000, see Area), and a
timing ECO on the routed design gives the production revision.

What is seen at the ports and registers is fixed by the interface specification. This document
explains how the design does it, and gives the floorplan, clocking and budgets.

Levels and names
----------------

=====================  =================================================================================
Item                   Name and value
=====================  =================================================================================
top level              ``mir_top``, a sign-off level, estimated at 17,000 cells of its own (ceiling
                       34,050), synthesized at 74,303, a miss (see Area)
partition              ``mir_slice``, hardened once and placed eight times, estimated at 21,000 cells
slice instances        ``u_slice0`` to ``u_slice7``, where ``u_sliceC`` serves target port C
table SRAM             ``fakeregfile_128x64`` (1R1W, 128 x 64, 8.36 x 33.6 um), two per slice, behind
                       the wrapper ``mir_table_ram``
wrappers               ``mir_clock_gate`` (ICG), ``mir_reset_sync`` (reset synchronizer),
                       ``mir_sampled_reset`` (reset synchronizer that also samples the assertion),
                       ``mir_skid`` (two-entry skid buffer)
top ports              ``ini0_`` to ``ini3_``, ``tgt0_`` to ``tgt7_``, ``cfg_``, ``flt_``, scan and test,
                       ``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``
slice port groups      ``sp_`` (spine, west edge), ``cb_`` (configuration and status, west edge),
                       ``tgt_`` (target port, east edge), ``clk``, ``rst_n`` and scan
sizing parameter       ``TABLE_DEPTH`` = 64 (64 to 128 allowed, the SRAM stays 128 x 64 and the tags
                       stay 7 bits)
=====================  =================================================================================

Clocks and modes
----------------

=============  ==========  ====================================================================
Clock          Period      Use
=============  ==========  ====================================================================
``clk``        1.176 ns    core, top and slices
``clk_cfg``    2.352 ns    the AXI4-Lite slave only. It is ``clk`` divided by two outside the
                           block, with rising edges aligned at the pins, so the two are
                           synchronous and the paths between them are timed.
=============  ==========  ====================================================================

There are two modes. In ``func`` both clocks run at the periods above, with 35 ps setup and 5 ps hold
uncertainty. In ``shift`` (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 10 ns. Timing is
signed off at SS for setup and at SS and FF for hold.

Units
-----

The top holds everything that all channels share.

===================  ===================================================================================
Unit                 Job
===================  ===================================================================================
``mir_ingress`` x4   skid buffers on AR, AW and W in, and R and B out, all with registered ready
``mir_split``        cuts an INCR burst at each 256-byte granule boundary into pieces (at most nine
                     for 2 KB), issued one a cycle as requests of the same ID
``mir_steer`` x2     ``u_steer_a`` and ``u_steer_b``. Each folds the address into a 6-bit region and
                     looks it up in its own 64-entry remap table, eight lookups a cycle (four
                     initiators, AR and AW). The results are compared.
``mir_order``        the per-ID ordering tracker, 128 groups, each with its last destination (4 bits,
                     8 is the error responder) and its outstanding count (8 bits, with no stall at
                     255, see Ordering)
``mir_wroute`` x4    per initiator, the slice that holds its pending write data and how many of its
                     AWs there still lack their WLAST, and a two-entry W queue for each of
                     ``u_slice2`` to ``u_slice5``
``mir_drain``        the drain-and-rehash controller
``mir_relay_group``  the request relays of the outer slice pairs, ``u_relay_south`` and
                     ``u_relay_north``: a two-entry queue per initiator for AR and for AW, and one
                     per initiator and slice for W, each with a registered not-full flag
``mir_resp_relay``   eight copies, one per slice at the middle band's edge: a two-entry queue for R
                     and one for B, whose registered not-full flags are the slice's ``sp_r_grant``
                     and ``sp_b_grant``
``mir_rxbar``        the response return crossbar, per initiator a round-robin over the eight
                     response relays and the error responder, one R and one B beat a cycle
``mir_errresp``      the error responder
``mir_cfg``          the AXI4-Lite slave on ``clk_cfg``, the registers on ``clk``, the configuration
                     bus to the slices and the fault outputs
===================  ===================================================================================

A slice serves one channel. It does not know its own number, so one hardened layout fits all eight
positions.

===================  ===================================================================================
Unit                 Job
===================  ===================================================================================
``mir_arb`` x2       round-robin over the four initiators, for AR and for AW
``mir_worder``       a FIFO of 8 entries, with the initiator, burst length and tag written at each AW
                     grant. Its head selects the W source, and its full flag holds AW grants.
``mir_alloc`` x2     free bitmap of ``TABLE_DEPTH`` entries with a find-first-set allocator
``mir_table`` x2     read and write table, the SRAM with a SEC-DED encoder on the write port and a
                     decoder on the read port. An entry holds the original ID, the initiator, the
                     burst length, size and type, the region, a final-piece flag and a 16-bit
                     allocation number. Region, size and type are stored but never read back.
``mir_age``          per-entry 8-bit age counters
``mir_fwd``          target-port output registers for AR, AW and W
``mir_resp``         R and B input skid buffers with registered ready, table read, correction,
                     response build and a two-entry response output buffer. The beats already
                     returned for each read entry are counted in flops (8 bits and a partial flag per
                     entry) with one shared incrementer.
``mir_quarantine``   stuck-target detection, the walk that answers entries with SLVERR, the answer
                     queues, write-data discard, the port-reset hold, release and the drain report
===================  ===================================================================================

Pipelines
---------

Without contention a request takes 5 cycles from the initiator's handshake to the target port of an
inner slice (``u_slice2`` to ``u_slice5``) and 6 cycles to an outer one (``u_slice0``, ``u_slice1``,
``u_slice6`` and ``u_slice7``), and a response beat takes 5 cycles from the target's handshake to the
initiator port. The limit is 7 for each. The counts hold whatever the addresses, and the AW count
holds whenever its write data arrive.

The extra cycles come from the relays. The first full pass closed the valid-to-grant loop in one
cycle from the middle band to every slice, and the round trip to ``u_slice7`` took about 1,000 ps of
data path (about 550 ps out to the grant pin and 450 ps back, top-cts-2), so the routed top missed
setup by 270 ps on that loop (top-route-4). Now no valid-to-ready loop runs further than about 190 um
from its head register. The issue queue heads drive ``u_slice2`` to ``u_slice5`` directly. The outer
pairs take their requests from relays beside the channel between the pair and the inner slices, and
every slice hands its responses to a relay at the middle band's edge. The hops to and from the relays
are register to register, with data and valid forward and a registered not-full flag back.

Request pipeline, in cycles after the handshake at ``iniN_``. The W column is for a first beat
accepted in the same cycle as its AW.

=====  =============================================  ====================================  =========================================
Cycle  AR                                             AW                                    W
=====  =============================================  ====================================  =========================================
0      handshake, into the ingress skid buffer        the same                              handshake, into the ingress skid buffer
1      split, region fold and remap lookup in both    the same                              held at the top
       steering copies, comparison, registered
2      ordering check and tracker update, into the    the same, with the write-data rule,   ``mir_wroute`` records the AW's slice
       read issue queue                               into the write issue queue
3      queue head on the spine, the slice             the same, and ``mir_worder`` is       offered on the spine to that slice,
       arbitrates, allocates and captures, the        written at the grant                  ahead of the AW grant, not yet taken
       grant returns (inner slices)
4      table write, request with its entry index      the same, into the AW register        still offered. The AW entering the
       into the AR register                                                                 target register opens the slice's
                                                                                            registered ``sp_w_ready``.
5      ``tgtC_arvalid`` high                          ``tgtC_awvalid`` high                 taken by the slice into the W register
6                                                                                           ``tgtC_wvalid`` high
=====  =============================================  ====================================  =========================================

For an outer slice, cycle 3 moves the queue head into the relay of its pair, and the slice
arbitrates over the relay heads in cycle 4, so every later step comes one cycle later. Its W beats
pass through the W relay in the same way. A request for the error responder is taken in the middle
band in cycle 3.

Further W beats follow one a cycle. A W beat that arrives after its AW never delays the AW, because a
slice grants an AW without waiting for its data. The first W beat of a burst reaches the target port
one cycle after its AW, because a slice forwards W beats only once their AW has entered the target
output register. A quarantine can then drop an AW that the target never saw without leaving orphan
write data.

Response pipeline, in cycles after the handshake at ``tgtC_``.

=====  ============================================================  ============================================================
Cycle  R                                                             B
=====  ============================================================  ============================================================
0      handshake, into the R input skid buffer                       handshake, into the B input skid buffer
1      the tag addresses the read table, SRAM read                   the tag addresses the write table, SRAM read
2      correction and response build, into the response output       the same, into the response output buffer
       buffer
3      the beat moves into the slice's response relay while          the same, into the B relay
       its not-full flag (``sp_r_grant``) is set
4      the crossbar grants the relay's head, which enters the        the same. The B of a piece that is not final is merged
       initiator's R output buffer                                   into the worst response and goes no further.
5      ``iniN_rvalid`` high. The last beat of a piece reaches the    ``iniN_bvalid`` high, and the tracker takes the completion
       tracker as a completion.
=====  ============================================================  ============================================================

A request, or each piece of a split burst, is steered when it enters the steering register. That is
cycle 1 when nothing of the same initiator and direction waits ahead of it, and later for the second
and further pieces, which are steered from the remap table as it is when each piece is loaded.

The issue queues hold two requests per initiator and direction, and their not-full flag comes from a
register, so a queue fills at one request a cycle. The issue from the ordering stage comes late in the cycle,
so it reaches only the queue's flags. An empty head or tail, and a head that the grant empties,
takes the lane's payload in every cycle whether or not the issue comes, and the head's payload
input is chosen by its full flag and the grant alone. Each target port forwards one AR, one AW and one W
beat a cycle, and each initiator port receives one R beat and one B response a cycle, when the other
side is always ready. The workload run measures both latencies and these rates.

Ordering
--------

A group is one initiator, one ID and one direction, so there are 128. The interface specification,
section Ordering, gives the rule that a request (or a piece) must meet before it is issued. The tracker
keeps it with two fields per group. The count rises when a request is issued and falls one cycle after
a completion (the last beat of a piece, or a B) enters the initiator's output buffer, because the
completion is taken from that buffer's register in ``mir_rxbar``. The last destination is written at
each issue.

We count a completion at the output buffer, and not when it leaves the slice, because the crossbar
serves the slices round-robin and not in issue order. Counting at the slice let a later request to
another channel overtake a long burst that was still crossing the crossbar. Each initiator's buffer
takes at most one R and one B beat a cycle, so a group sees at most one completion a cycle, and its
count moves by one at most. The check and the update close in one cycle, so same-ID requests to an
in-order channel issue back to back. The extra cycle before a completion counts only delays a
decrement, so it is safe, and a request of the same group to another channel waits one cycle longer.
The count has no stall at 255. A group is outstanding in one table of at most ``TABLE_DEPTH`` entries
plus a few buffers, so the 8-bit count cannot overflow. The B of a piece that is not final is merged in
``mir_rxbar`` and counts as a completion without needing space in the output buffer.

``INORDER`` tells the tracker which targets keep order (the SRAM banks, and memory-controller ports
set to do so). With the bit at 0 a group has at most one transaction outstanding at that channel. Each of
the tracker's eight lanes reads a copy of its own, written with ``INORDER`` and kept apart in
synthesis, so that placement puts each copy beside its lane. Synthesis merges the read-back
register, which is equal to them, into one of the copies.
Inside one channel each request carries its own tag, so an out-of-order target can reorder and
interleave freely, and the slice sorts the responses out by tag.

Read data of different IDs may interleave at an initiator port, so the crossbar arbitrates R one beat
at a time. Bursts of one group never interleave. A group has only one transaction outstanding at a
channel that is not in order, and a target in order returns each burst whole.

An initiator's write data go to one slice at a time. Its AW to another channel waits at the top until
the last WLAST of its pending bursts has entered the W queue of their slice. Each initiator has a
two-entry W queue for every slice, in the middle band for ``u_slice2`` to ``u_slice5`` and in the
relays for the outer pairs, so a queue holds beats for one slice alone and nothing can block them
there but that slice. A queue of that kind is an extension of the slice's own input, which keeps
the deadlock argument below. Without the queues, ``ini0`` sending a one-beat write to channel 2 and
then an AW to channel 7 would see that AW at target 7 after 8 cycles. W beats are sent to a slice from
the cycle after their AW piece enters the issue queue, before the slice grants that AW. A piece that
is not final ends after its length in beats, and the final piece ends on the initiator's ``wlast``. Up
to 4 pieces per initiator can be owed their data, and a fifth AW waits. Inside a slice, ``mir_worder``
(8 entries) makes the W beats leave in AW grant order.

INCR bursts that cross a granule are split by ``mir_split``, and WRAP and FIXED bursts are never cut.
The pieces are requests of the same group, so they follow the issue rule. Only the final piece's last
beat reaches the initiator with ``rlast``, and the B responses of a split write merge into one with the
worst response. AxLOCK is forwarded as 0.

The error responder is a ninth destination for the tracker, always in order. It answers lookups whose
channel is quarantined, requests that arrive while every channel is quarantined, and requests whose
steering copies disagree.

Example. ``INORDER`` is 0x01 and the remap table holds its reset values (region r to channel r mod 8).
``ini0`` sends four reads with ``arid`` 3, one a cycle.

#. A, at 0x0000, region 0, channel 0, 4 beats. The group is empty, so A is issued and the count is 1.
#. B, at 0x0040, region 0. The last destination is channel 0 and channel 0 is in order, so B is issued
   in the next cycle and the count is 2.
#. C, at 0x0100, region 1, channel 1. Another channel, so C waits at the ordering stage until the last
   beats of A and B have entered ``ini0``'s R output buffer. It is then issued with a count of 1.
#. D, at 0x0140, region 1. Channel 1 is not in order, so D waits for C's last beat.

While C and D wait, the reads behind them from ``ini0`` wait too, whatever their ID, because the
ordering stage is in order per initiator and direction. Writes from ``ini0`` and requests from other
initiators pass. A read of 64 beats at 0x1000 (size 8) is two pieces of 32 beats, at 0x1000 to channel
0 and at 0x1100 to channel 1. The second piece waits until the first piece's last beat is in the output
buffer, and ``ini0`` sees 64 beats with ``rlast`` on the last one.

Flow control and deadlock
-------------------------

Every handshake in the block is a valid and ready pair. A valid never depends on a ready of the same
cycle, and the only combinational paths from valid to ready are the spine loops from an issue queue
or relay head to its slices and the crossbar's loops inside the middle band (see Timing plan).
A target port presents AR, AW and W independently, so neither waits for the target to take the other,
as AXI4 requires. A slice grants only when it has a free entry (in quarantine, room in its answer
queue) and room in ``mir_worder``. An initiator that holds RREADY or BREADY low holds back the responses
of each channel, and of the error responder, whose next beat is for it, so the other initiators'
responses from those wait until it takes the beat. Responses from the other channels still reach their
initiators.

Because the initiators share the slices' response buffers and relays in this way, the interface
specification (section Initiator ports) lets an initiator hold RREADY low only until one of its own
writes completes, and otherwise requires it to take every R beat and B response without waiting for
another transaction, and never to hold BREADY low waiting for read data. No initiator then holds
BREADY low for another transaction, so every B response reaches its initiator, and an initiator that
holds RREADY low for one of its writes takes its read data once that B has come.

The rules above avoid these deadlocks.

* Crossed read interleaving. Targets 3 and 5 each interleave beats for ``ini0`` and ``ini1``. A
  crossbar that held an initiator on one slice until RLAST would wait on slice 3 for ``ini0`` while
  slice 3's single output stage held a beat for ``ini1``, and the reverse at slice 5. Arbitrating one
  beat at a time removes the hold.
* Crossed write data. ``ini0`` sends AWs to channels 1 then 2, and ``ini1`` to channels 2 then 1. If
  slice 1 granted ``ini1`` first and slice 2 granted ``ini0`` first, each initiator's first W burst
  would wait at a slice that expects the other initiator's data. Holding the second AW until the first
  slice has its data makes the orders agree.
* Ordering waits. A waiting request depends only on completions entering its own initiator's output
  buffer, and with the initiators keeping the rule above, responses never wait for later requests, so
  a wait always ends. The exception is a transaction lost to an uncorrectable table error (see
  Faults), after which only a core reset helps.
* Back-pressure and ageing. An entry ages only while it waits on its target. The read counters of a
  slice pause while the crossbar has not taken its head R beat, and the write counters while it has
  not taken its head B beat. An initiator that holds RREADY low, a crossbar hold or slow write data
  therefore never quarantines a healthy channel. The two directions pause apart because an initiator
  may hold RREADY low until one of its writes completes. With one shared pause, a target that kept
  returning read data but stopped returning B would stop every counter, and nothing would time out.

Faults
------

**Stuck target.** The interface specification, section Faults, defines when an entry ages and what
each port sees. The prescaler ticks every ``AGE_PRESCALE`` + 1 cycles, and an entry is stuck when its
8-bit counter equals ``AGE_LIMIT``. The tick and the two crossbar-stall conditions, one for R and one
for B, are registered before they reach the counters, so a counter moves one cycle after its tick.
The compare with the limit is registered in the slice, then as ``cb_quarantine`` and again in the top
for ``flt_quarantine``. Since the first tick comes at any phase of the prescaler,
``flt_quarantine[C]`` rises between (``AGE_LIMIT`` - 1) x (``AGE_PRESCALE`` + 1) + 5 and
``AGE_LIMIT`` x (``AGE_PRESCALE`` + 1) + 4 cycles after the entry starts waiting, plus any pauses. For
a read whose counter has restarted at a beat, it counts from the cycle after that beat's handshake. At
reset values that is 260,101 to 261,124 cycles, about 307 us. Note that the compare is for equality.
If ``AGE_LIMIT`` is lowered below a count that is already running, that entry is caught only after its
counter wraps at 256.

A read ages from the first cycle in which its AR is presented at the target port, so a target that
holds ARREADY low is caught as well. A write ages while its AW or one of its W beats is presented and
not taken, its counter restarting at each W beat the target takes, and then from the target's WLAST
handshake until its B. A target that holds AWREADY or WREADY low is therefore quarantined like one
that withholds B. Without this, a target that took an AW and three beats of a 16-beat burst and then
held WREADY low would never see the WLAST, the entry would never age, and the initiator's later writes
would wait behind it for good. A write does not age while the W output register is empty and the
slice waits for the initiator's data, so slow write data never quarantine a channel.

When an entry is stuck, ``mir_quarantine`` sets the slice's ``cb_quarantine``. The slice forwards no
new request. It answers every outstanding entry with SLVERR in allocation order, takes and discards
write beats that are still due from initiators, and marks each answered entry as retired. A retired
entry stays allocated until the target's own last beat or B for its tag arrives, which is then dropped
and counted, so a tag is never reused while the target may still answer it. An answered entry whose
request the target was never shown, read or write, is freed at once.

The answers come from a walk over the table. Each entry stores a 16-bit allocation number, and one
pass reads every waiting entry and offers the oldest as the answer. The next pass starts once the
answer has been taken. With the initiators ready a pass takes ``TABLE_DEPTH`` + 3 cycles, and up to
two more when one of the table's last two entries waits, since its read and compare still run when
the scan ends. The longest pass is therefore ``TABLE_DEPTH`` + 5 cycles, 69 at a depth of 64. A read
answer is taken only when the answer stage is empty, that is once every beat of the answer before it
has gone into the response output buffer, so read answers of n beats come at least n + 1 cycles
apart. The order holds as long as no entry outlives 32,768 later allocations. The allocation numbers count from 0 after a core reset. A
pass compares them only with each other, relative to the counter at its start, so the counter's
starting value changes no output.

While it is quarantined the slice allocates nothing. A request that it grants goes into a small
answer queue, two entries per direction, which holds what the answer needs (initiator, ID, the length
of a read and the final-piece flag). The slice grants while that queue has room, whether or not a
table entry is free. The queue is answered with SLVERR only after every table entry that still waits
for its answer, so the answers keep allocation and grant order, and a queued write is answered once
its beats have been taken from the spine and discarded through ``mir_worder``. We need the queue
because a slice whose table is full of retired entries would otherwise grant nothing. Take channel C
with ``INORDER`` set and all 64 read entries outstanding when its target dies. The reads steered to C
before the rehash would wait at the heads of the initiators' AR issue queues, which are in order, so
every initiator's reads to every channel would hang until the target answered.

At the target port the output stage keeps presenting the request at its front until the target takes
it, and a request queued behind it, which the target has never seen, is dropped. A W beat is forwarded
only after its AW has entered the target output register, so dropping such an AW leaves no orphan
write data. The W output stage is not held, so the beats already in it, at most two, leave
unchanged. The rest of every W burst still owed to the target, for AWs it has seen or is being shown,
is completed with zero data and ``wstrb`` zero, so the target never sees half a burst. Every target
beat for a retired or unallocated tag is dropped, and so is every response whose tag is at or above
``TABLE_DEPTH``.

**Port reset.** A quarantined slice keeps a request presented until the target takes it and finishes
every write burst the target has started. A target that is reset meanwhile would take the old request
when it leaves reset. Once the retired entries were freed, the allocator could give that read's tag to a
new read, and the old read's data would reach the new read's initiator with OKAY. A target that buffers
write data would likewise pair the zero-strobe completion beats with its next AW. Software therefore
holds the target port in reset with ``PORT_RESET[C]`` while the target itself is in reset. The bit
reaches the slice as ``cb_port_reset``, registered at the slice's input, and the hold acts only while
``cb_quarantine`` is set. While it acts, the slice drives ``tgt_arvalid``, ``tgt_awvalid`` and
``tgt_wvalid`` low and drops the requests and write beats in its target output stages. It drives
``tgt_rready`` and ``tgt_bready`` high and drops every beat it receives, counting each as a late drop.
It also forgets what the target owed, so every answered entry is freed at once and no W burst is owed.
The walk goes on answering the outstanding entries with SLVERR in allocation order. AXI4 lets a master
drop a valid only while its target is in reset, which is why the integration notes put the target into
reset before ``PORT_RESET[C]`` is set.

**Drain and rehash.** ``mir_drain`` queues the quarantined channels and drains them lowest first. For
each one it chooses the target channel when the walk starts (the next healthy channel above it, in
circular order) and then walks the 64 remap entries, one a cycle, rewriting each entry that names the
quarantined channel in both steering copies in the same cycle. A drain takes 64 cycles when nothing
interrupts it. The walk pauses in every cycle of a configuration write, so a configuration write
always wins over the drain. A channel that has no healthy channel left to move to is dropped from the
queue. Each steering copy also checks the 8-bit quarantine vector at every lookup, so a request to the
channel is sent to the error responder until the rewrite is done, whenever no healthy channel is
left, and also after a remap write that names a quarantined channel. Requests that reached the slice
before the quarantine are answered by the slice.

**Release.** Software releases a channel through ``RELEASE``. ``mir_cfg`` passes a release of either
kind to slice C as one ``cb_release`` pulse, and only while the slice's registered ``cb_releasable``
is set and bit C of the top's steered vector (below) is clear. A forced release is passed only while
``PORT_RESET[C]`` is also set. Otherwise the write has no effect on that channel and must be repeated
later. ``cb_releasable`` needs no allocated entry in either table, nothing presented at the target
port, no W burst owed to it and both answer queues empty. Under the hold the retired entries are
freed, so the slice becomes releasable once its answers are out. A slice ignores ``cb_release``
unless it is quarantined. ``QUARANTINE`` is the registered ``cb_quarantine`` of the eight slices, and
``FAULT.quarantine`` is set on any rising bit of it. The remap entries are not restored, since
software decides where the regions belong.

The steered vector is an 8-bit register in the top. Bit C is set while any request or piece whose
stored destination is channel C is held between the steering register and the slice's grant, that
is, in the ordering stage, an issue queue, a request relay or on the spine. Such a request was steered before the
rehash. Were the channel released while it waited, it would issue to channel C afterwards. Take an
AW from ``ini0`` to region r that waits at the ordering stage for the write data of an earlier AW.
Channel C quarantines, the drain moves r elsewhere and the slice drains. If the release were
accepted, the AW would then issue to target C, which would take it and answer OKAY, while later reads
of r go to the new channel, so an acknowledged write would be lost. With the vector, the quarantined
slice takes the AW, which it can always do through its answer queue, and answers it with SLVERR.
Lookups made while C is quarantined go to the error responder, so bit C cannot rise again until the
release.

**Lockstep.** Every piece loaded into the steering register is looked up by both copies, and their
regions and destinations (after the quarantine check) are compared. On a mismatch the piece goes to
the error responder and ``FAULT.lockstep`` is set. A flipped remap register in one copy is repaired by
writing the remap table again, since every write goes to both copies.

**Table ECC.** A single-bit error is corrected and counted in ``CHSTATC``, once for each table read
that corrects it, which is once per response beat or B. The walk reads a waiting entry in every pass
but counts its error once, when the entry's answer is given. A double-bit error sets
``FAULT.uncorrectable`` and the beat is dropped. The entry's initiator and ID are then unknown, so its
response cannot be returned and its group never completes, although the entry itself is still freed
by its last beat or B. Recovery is by core reset. Late beats are counted in ``CHSTATC`` one per beat.
A slice can raise several counting events in one cycle, so it queues up to 15 of them and sends them
to ``mir_cfg`` one a cycle.

**Error responder.** The error responder keeps 2-entry AR and AW queues. It answers a write's B once
one whole W piece of that initiator has been taken, and up to 3 W pieces of an initiator may arrive
ahead of their AW.

Example. ``AGE_PRESCALE`` is 99 and ``AGE_LIMIT`` is 10. Target 2 returns beat 0 of a 4-beat read from
``ini0`` (table entry 5) and then stops.

#. Entry 5's counter restarts at beat 0 and reaches 10 after 900 to 1,000 cycles.
#. ``flt_quarantine[2]``, ``QUARANTINE[2]`` and ``FAULT.quarantine`` are set, with ``flt_irq`` if bit 2
   of ``IRQ_ENABLE`` is set.
#. ``ini0`` receives beats 1 to 3 with SLVERR and zero data, the last with ``rlast``. Entry 5 is
   retired, and any other outstanding entries are answered in allocation order.
#. The remap entries for regions 2, 10, 18, 26, 34, 42, 50 and 58 are rewritten to channel 3.
#. Target 2 recovers and sends its beats 1 to 3 for tag 5. They are dropped, ``CHSTAT2[31:16]`` counts
   them, and entry 5 is freed with the last one.
#. Software writes ``RELEASE`` with bit 2 set. The slice is releasable, so ``QUARANTINE[2]`` clears.
   Software writes the eight remap entries back to channel 2 and clears ``FAULT.quarantine``.

Had target 2 been reset instead of recovering, the last two steps change.

#. Software puts target 2 into reset and then sets bit 2 of ``PORT_RESET``. The slice holds its target
   port in reset. Entry 5, already answered, is freed at once, since the reset target will never send
   beats 1 to 3.
#. Software takes target 2 out of reset and writes ``RELEASE`` with bit 10 set, the forced release of
   channel 2. It is accepted because ``PORT_RESET[2]`` is set and the slice is releasable, and
   ``QUARANTINE[2]`` clears. Software then clears ``PORT_RESET[2]``, writes the remap entries back and
   clears ``FAULT.quarantine``.

The integration notes give the procedure.

Resets
------

Each reset is asserted asynchronously and released through a two-stage ``mir_reset_sync`` in its own
domain. The core reset also reaches the AXI4-Lite side through ``u_rst_core_cfg``, described below. Behind the synchronizers every register that needs a reset has a synchronous one, because
the kit's scan flip-flops have no asynchronous reset. Control registers are reset and datapath
registers are not. The tables' SRAMs are not cleared. The free bitmaps are, so no stale entry is read
again. While a domain is in reset and until its synchronizer releases it, every ready and valid output
of the ports behind it is low.

The core reset reaches the slices through two more register stages. The top has one reset register
per slice, kept apart in synthesis so that each slice's reset tree starts at its own west edge, and
the slice's target port outputs are registers of their own.

The port gates' release needs no timing. Every initiator port's readies and valids, every target
port's valids and readies and the fault outputs are ANDed with the core synchronizer's output, so
they fall at once when ``rst_n`` asserts. When the synchronizer releases, the other input of every
such gate is still low: the ingress buffers and the fault registers leave reset at that edge and
the slices one edge later. So no transition passes
from the synchronizer's second stage through a gate to a port, and the functional constraints take
those paths as false (Top constraints in the constraints document). The bench asserts the premise at
the ports after every reset: each gated ready, valid and fault output is low in the cycle after
the release.

The core and AXI4-Lite domains meet in the configuration handshake. The slave passes one access at a
time to ``mir_cfg`` by toggling a request bit with the command held, and ``mir_cfg`` toggles an
acknowledge bit when the access is done. The clocks are synchronous, so both bits cross as timed paths
with no synchronizer flops. A reset must reach both halves at clock edges, because a half that saw it
between edges could take an access in some of its registers and not in others, or disagree with the
AXI4-Lite master on a handshake. So the core reset reaches the slave and the configuration registers
through ``u_rst_core_cfg``, a two-stage synchronizer on ``clk_cfg`` that samples the assertion as well
as the release (``mir_sampled_reset``). Both halves see it at the same ``clk_cfg`` edge. The slave's
readies fall there, it answers its pending access with SLVERR and clears its request bit, and the
configuration registers clear the acknowledge bit. The AXI4-Lite reset never reaches the core domain.
It clears the slave but not its request bit, so an access that the slave had passed on is done once in
the core, and the slave starts the next access only once the acknowledge bit equals the request bit.
The request bit's next state comes from the slave's registers alone, so an AXI4-Lite reset that
asserts between edges reaches it a cycle later, like the second stage of a synchronizer. The minimum
lengths come from what each reset must clear.

=================================================================  ===========================
``rst_n`` must clear                                               edges of ``clk`` after fall
=================================================================  ===========================
top registers outside ``mir_cfg``                                  1
slice registers, through the slice's reset register                2
target port outputs                                                3
configuration registers and the slave's handshake, through         6 (third ``clk_cfg`` edge)
``u_rst_core_cfg``
=================================================================  ===========================

The synchronizers add two or three more edges of ``clk_cfg`` after ``rst_n`` rises, so 6 cycles of
``rst_n`` would do. The minimum is 16 cycles of ``clk``, which covers that chain with margin and is the
same time as the AXI4-Lite reset's 8 cycles of ``clk_cfg``.

=================================================================  ===========================
``rst_cfg_n`` must clear                                           edges of ``clk_cfg`` after
                                                                   fall
=================================================================  ===========================
slave registers, from the synchronizer's asynchronous output       1
=================================================================  ===========================

With two more edges of synchronizer release, 3 cycles would do, and the minimum is 8 cycles of
``clk_cfg``. Both minimums assume the clocks are running.

A reset of one domain alone acts as follows.

* ``rst_n`` alone returns the whole core to its reset values, including the remap table, ``INORDER``,
  the fault flags, the tracker, the queues and every slice's tables, and abandons every transaction in
  flight. The AXI4-Lite slave sees the core in reset from the second or third rising edge of
  ``clk_cfg`` after ``rst_n`` falls. From then on it holds its ready outputs low, and it answers an
  access that it has already accepted with SLVERR. A write of which only the address or only the data
  was accepted before the reset also ends with SLVERR, when its other half arrives, and has no
  effect. Targets must be reset with the core or be idle,
  since a late response would meet a table that no longer knows its tag.
* ``rst_cfg_n`` alone clears the AXI4-Lite slave. A write that the slave has already passed to
  ``mir_cfg`` is done there once, and one it has not passed on is not done, and either way its
  response is lost. AXI4 traffic goes
  on.

In ``test_mode`` the synchronizers pass the reset pins straight through, so the tester controls reset.

Registers
---------

The register map, with reset values and access types, is in the interface specification, section
Registers. ``mir_cfg`` holds every register in the core domain, so the registers keep their values
through an AXI4-Lite reset.

The slave does one access at a time. A waiting write goes first, but a read goes ahead of a write of
which only the address or only the data has arrived. In the write-only registers (``RELEASE``,
``ECC_INJECT`` and ``STEER_DIAG``) a byte without its strobe counts as zero, and ``ECC_INJECT`` and
``STEER_DIAG`` act when any strobe is set. The age tick, the age limit and the injection's table and
double-error bits are each driven to all slices from one register, and the per-channel pulses
(one release pulse for either kind, injection) and the ``PORT_RESET`` bits are registered per slice.
``CHSTATC`` counts per beat, as described in Faults. A slice can see up to four corrected table reads
in a cycle (two response reads and two walk answers) and two dropped beats (an R beat and a B), so it
sends the counts of each cycle, and the counters add them whatever the rate. ``ini*_arlock`` and
``ini*_awlock`` are read by nothing, since exclusive access is not supported. AxLOCK leaves as 0. An
exclusive access is forwarded as a normal access and gets the target's response, never EXOKAY.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate is an ICG with its test enable on
``scan_en``. There are 20 chains, stitched by location inside their own region and clock domain.

==========  ===================================  ==========
Chains      Registers                            Clock
==========  ===================================  ==========
2C, 2C + 1  ``u_sliceC``                         ``clk``
16 to 18    the top's core registers             ``clk``
19          the top's AXI4-Lite registers        ``clk_cfg``
==========  ===================================  ==========

No chain crosses a slice boundary or a clock domain, so shift timing is local. In shift mode both
clocks run at 10 ns and the tester takes 2.0 ns of the period at the scan ports. ``test_mode`` also
stops the age ticks, so no quarantine starts during test. The chain lengths come from scan insertion
and are listed with the run that inserts them.

Timing plan
-----------

Every register-to-register path has 1,176 - 35 = 1,141 ps at SS. The loops below must close in one
cycle, and the budgets include the 5% OCV derate.

**Spine handshake.** An issue queue head drives ``u_slice2`` to ``u_slice5``, whose pins lie within
about 190 um of the middle band, and a relay head drives the two slices of its pair, whose pins lie
within about 190 um of it. The slice arbitrates and the grant comes back to pop the head, all in one cycle. For the
longest of these loops:

==============================================================  ========
Step                                                            ps
==============================================================  ========
head register to the slice's pins                               300
slice input pins to grant pins                                  300
grant back, pop and setup                                       300
clock skew and wire that the router lengthens                   241
total                                                           1,141
==============================================================  ========

The hop from the middle band to a relay (about 290 um) and from a slice to its response relay (up to
about 360 um) are register to register, so they need no share of a loop. Each request bit passes any
point of the spine once, since each relay sits on the middle band's side of the slices that it
serves, so the spine's wire count stays as below. The grant drives only the pop.

**Response relays and crossbar.** A slice's response output buffer drives ``sp_r_valid`` and its
fields from a register into its response relay at the middle band's edge, and the relay's not-full
flag comes back from a register as ``sp_r_grant``. The crossbar arbitrates among the nine relay and
error responder heads inside the middle band, and its grant pops only the relay. The slice's own
budgets for these ports are derived in the constraints document.

**Ordering tracker.** A 16-to-1 selection of the group, the compare of the last destination and
``INORDER``, the count update and the write back, with completions from the output buffers. It stays
inside the middle band, with no spine wire.

**Steering.** The XOR fold, a 64-to-1 selection of a 3-bit entry, the quarantine check and the compare
of the two copies, eight lookups a copy. The copies sit side by side, so the compare sits between them.

**Slice allocation.** Find-first-set over the free bitmap (64 bits at the chosen depth) runs from the bitmap register while
the spine settles. The late grant only clears the chosen bit and loads the capture registers.

**Table read.** The SRAM's clock-to-output is 218 ps in the kit's typical view, derated by 10% to
240 ps, which leaves 901 ps for SEC-DED correction, response build and setup. The kit has only a
typical view of the SRAM, so every slack through it is an estimate.

The port budgets are the outside's share of the period, and every port is registered.

============  ==========  ===================
Ports         Outside     Inside the block
============  ==========  ===================
``ini*``      530 ps      611 ps
``tgt*``      470 ps      671 ps
``flt_*``     640 ps      501 ps
``cfg_*``     1,150 ps    1,167 ps of 2,352
============  ==========  ===================

Synthesis maps to LVT first and uses SLVT only where a path needs it, at most 35% of cells at each
level. Flip-flops and clock buffers stay LVT. The worst slack of each loop, per level and flat, goes
in the run records.

Floorplan
---------

The die is about 170 x 772 um (aspect 4.5). The eight slices stack in one column against the east
edge, ``u_slice0`` at the south, with 8.1 um plain channels between them. Each slice is 93.42 x 89.10
um, or about 8,320 um2. The sizes were first derived from the estimate: an outline of 84 x 79 um holds
about 3,520 um2 of cells and SRAMs at 53% utilization, and after the two SRAMs (2 x 8.36 x 33.6 = 562
um2) that left about 2,950 um2 for 21,000 cells. The synthesized slice needs more than 84 x 79 um at
53%, and the hold buffers on the scan links add about five points after placement, so the layout
runs gave the outline above (54% routed). The column is 8 x 89.1 + 7 x 8.1 = 770 um tall, and with
the edge margins the die is about 772 um. Across, the 93.42 um slices and the 70 um west strip leave
about 6 um for the east column and the edge margins. These figures come from the layout runs. The
slice origins lie on the 0.192 um grid common to the M4 and M6 tracks, so that every slice pin is on
a top track, which makes the channels 8.05 um. The outline goals of the specification's limits are
8,500 um2 for the slice die (its cells and SRAMs at 53%, with the edge margin) and 137,000 um2 for the
top die (a column of eight slices at the 10 um channel limit at an aspect of 4.5). Both levels meet
them, at about 8,320 and 131,000 um2.

The west strip holds the top's logic and the spine. The middle band, centered on the channel between
``u_slice3`` and ``u_slice4``, holds the ingress, the splitter, both steering copies side by side (not
interleaved), the tracker, the issue queues, the eight response relays and the crossbar. The south
request relays sit in the strip beside the channel between ``u_slice1`` and ``u_slice2``, and the
north ones beside the channel between ``u_slice5`` and ``u_slice6``, so that every request bit passes
each point of the strip once. Placed between the two slices of their own pair, the north relay sent
its outputs back beside ``u_slice6`` along its inputs, and global route overflowed there (top-grt-7,
review case DR-26). The ``ini`` ports, ``clk`` and ``rst_n``
sit on the west edge there. Their 1,162 pins need about 112 um of edge at every other M4 track. The
AXI4-Lite slave, the registers and the fault logic sit at the north end, with the ``cfg_`` and
``flt_`` ports, ``clk_cfg``, ``rst_cfg_n`` and the scan ports on the north edge. Each slice's target
pins lie on its east edge, and the die's ``tgtC_`` ports lie on the east edge in the same span.

**Spine track budget.** Just outside the middle band, in either direction, the spine carries these
vertical wires.

===================================================================  ===========
Wires                                                                Count
===================================================================  ===========
AR and AW request buses, 71 bits x four initiators each              568
W bus, 73 bits x four initiators                                     292
valids, 12 per slice x four slices                                   48
grants and W readies, 12 per slice x four slices                     48
R and B with their grants, 85 per slice x four slices                340
configuration, status, scan and reset                                about 150
total                                                                about 1,450
===================================================================  ===========

A 50 um strip has about 1,390 M3, 1,040 M5 and 780 M7 tracks (36, 48 and 64 nm pitch), so at 60%
use about 1,900 are available less the M7 straps. M7 over the slices' west margin is the reserve,
since the slices route only to M6. The table above left out the middle band's own long nets. The
placed top has 2,549 nets across the band's edge, and its global route overflowed at 50 um, so the
strip is 70 um (about 2,660 tracks at 60%). Each slice takes about 1,100 wires through one 89 um
edge, and every slice pin has a net of its own, so the cells stop 10 um short of the pin edges:
the strip's rows end there, and the channels between the slices have no rows, so that they stay
plain routing channels and no net is drawn over a slice. Only the east column keeps rows, for the
target ports' buffers, and the north edge's pins stay above the strip. The slices' target pins all
lie on their east face, so no target net needs the strip. The column is therefore fenced for the
port buffers, the valid and ready gates of the target-port reset and the ties behind the constant
outputs, and any other cell is kept out of it. Left open, it drew about 1,800 of the strip's
cells, whose nets then crossed the slice column where the top has no horizontal tracks to spare. With that the top routes
with no overflow (run top-grt-6). The run records give the figures.

**Slice interior.** The arbiters and allocators sit at the west edge next to the 998 spine and
configuration pins. The 89.1 um edge has about 1,850 M4 and 1,390 M6 tracks, so the pins fit at every
other track on the two layers together but not on one. The two SRAMs sit back to back in the north
half at mid-width, flush with the north core edge. The read table has its pins facing west (AR
allocation and R build) and the write table is mirrored with its pins facing east (AW allocation and
B lookup). The target registers and the 302 target pins sit at the east edge, and the south half is
left open for the west-to-east flow. The utilization reached after placement goes in the slice's
floorplan run record.

Clock trees
-----------

``clk`` enters in the middle of the west edge. Its trunk is placed by our own script: a root beside
the port, a branch for each half of the column with a repeater halfway, a branch for each pair of
slices, and a node at each slice's height and one in the middle band. Each node drives two taps,
one for the top's plain registers near that height and one for its clock gates, and the tree builder
makes only the leaf trees below the taps and the gated nets. Below a clock gate the tree builder
makes a subtree of its own that no other branch is balanced against, and such a subtree takes about
75 ps for up to 16 registers but up to 150 ps for 80 registers spread over the middle band. So
every gate with more than 16 registers is cloned before the tree, one copy for each group of at
most 16 of its registers by place, and each copy is placed amid its registers. Each slice's clock pin is fed from its
pair's branch, one stage ahead of the nodes, because the slice's own tree takes about as long as the
top's leaf trees.

After the tree each clock gate whose registers come early gets delay buffers at its clock pin, up
to the latest 3% of the gates. Then every group is brought to the latest group's mean arrival at SS
by delay buffers at its root: the registers of each tap, and each slice, whose registers see the clock at the pin's
arrival plus the insertion delay of its timing view (145.8 to 217.8 ps at SS in the routed slice's
view, so 182 ps is taken). ``clk_cfg`` enters at the north edge and drives a small tree at the north
end. Delay buffers at its root match its arrival to ``clk``'s at the registers that cross between the
two clocks, not to the mean of all ``clk`` registers. The slices' registers spread over 72 ps of
their own, so the spread across the hierarchy cannot come below that. Clock nets are held to 100 ps
transition. The trunk's delays, the slices' insertion delays, the delay buffers and the skew measured
flat go in the clock tree run records.

Power grid
----------

The slice has rails on M1 and M2 and straps up to M6. The M6 straps are the slice's supply pins, and
M5 straps cross the SRAMs' M4 supply stripes. The top's own logic in the strip has rails and M5 and M6
straps. M8 straps cover the whole die and are the block's supply pins, and M7 straps over each slice
drop onto its M6 pins. They start east of the slice's west margin, which is kept for the spine's M7
wires. Because the drops of the two levels add, the 3% static drop per rail is divided as 1% in the
slice (6.3 mV at 0.63 V) and 2% at the top (12.6 mV). It is judged at SS with the workload's activity
and 3 mW per SRAM. The worst drop per rail and level goes in the layout run records.

Area
----

``TABLE_DEPTH`` is the area lever. Cutting it from 128 to 64 halves the free bitmaps, the age counters,
the retire flags and the beat counts, while the SRAMs and the 7-bit tags stay. Trial synthesis of the
slice (yosys with ABC, LVT cells, slow corner) gave these counts, and 64 is the depth nearest the
estimate of 21,000 cells, so it is the one built.

===============  ==========
``TABLE_DEPTH``  Cells
===============  ==========
128              31,161
96               25,605
64               19,601
===============  ==========

The first synthesis in the flow gives these counts. Clock-gating the data registers of the skid
buffers, and at the top also the tracker's destination registers, replaced a load multiplexer per bit
with one clock gate per register.

=====================================  ==========  ==========  ===================  ==========  ==========
Level                                  First run   Gated       Gated, without       Estimate    Ceiling
                                                               buffers and ties
=====================================  ==========  ==========  ===================  ==========  ==========
``mir_slice`` (``TABLE_DEPTH`` 64)     26,126      25,366      23,506               21,000      42,000
``mir_top``, own logic                 50,960      44,634      40,383               17,000      34,050
=====================================  ==========  ==========  ===================  ==========  ==========

The slice is within its ceiling, 21% over its estimate, and needs the larger outline given in
Floorplan. The top misses its ceiling. The size check allows 1.5 times the planned 22,700 cells, that
is 34,050, twice the estimate of 17,000, and every unit at its specified size already gave 45,936.
Its largest units are the tracker (``mir_order``, about 9,600 cells), each steering copy
(``mir_steer``, 4,511), the ingress skid buffers (about 5,000), the crossbar (``mir_rxbar``, 3,121)
and the registers (``mir_cfg_regs``, 3,086). The relays between the initiators and the slices and
the per-lane copies of ``INORDER``, added to meet timing at the top, took it to 74,303 cells in the
flow's synthesis, 4.4 times the estimate. No function can be dropped to close the gap, so the size
is listed as a miss.

RTL freeze
----------

The RTL is frozen as of commit 63f9cf2, the RTL that both levels were taken to GDS with. Any later
change to ``rtl/`` needs a reason from a report, a review finding or a failing test, named in the
commit and in the run record that follows it. Two such reasons stand open from the first full pass.
The slice's response pointers sit between the crossbar's late grant and the response outputs, whose
budgets leave them about 200 ps each way, and miss setup by up to 21 ps. At the top, the issue queues'
clock gates took the spine grant in their enable while their clock pins came about 300 ps ahead of
the registers that launch it, and missed by up to 230 ps after the clock tree (top-cts-2 and
top-cts-3). The run records give both.

Changes since the freeze:

==========  ==================================================================  ===================
Commit      Change                                                              Reason
==========  ==================================================================  ===================
5e138dc     The issue queue's payload gates open on enables known before the    top-cts-3 report
            grant (the head's on any load a pop could cause, the tail's on
            every push into a full head), and the pop selects the head
            payload's input.
f4191a1     Relay queues on the spine. The AR, AW and W heads for ``u_slice0``  top-route-4 report
            and ``u_slice1`` pass through ``u_relay_south``, and those for      (setup -269.7 ps,
            ``u_slice6`` and ``u_slice7`` through ``u_relay_north``, each       1,035 endpoints on
            taken on the relay's registered not-full flag. Each slice's R and   the issue queues'
            B heads pass through its own ``u_resp_relay``, whose registered     head payload
            ready is the slice's grant. The write-data rule counts a WLAST      selects) and
            once it has left the middle band, and the steered vector covers     top-cts-2 path
            the relays. The target ports' valid and ready outputs are gated     report (about
            with the core reset synchronizer's output.                          1,000 ps from the
                                                                                launch clock pin
                                                                                to ``u_slice7``'s
                                                                                grant pin and
                                                                                back); DR-21
64b1917     The W relay of each outer pair keeps a two-entry queue per          DR-19 (AWs
            initiator and slice, so beats for the two slices never share a      alternating between
            queue. A WLAST counts as delivered once it is in its own slice's    ``u_slice0`` and
            queue, and the write-data rule no longer holds a piece for the      ``u_slice1``
            pair's other slice.                                                 reached their
                                                                                targets after 6,
                                                                                11, 16 and 21
                                                                                cycles)
2bd63c2     The write beats of ``u_slice2`` to ``u_slice5`` pass through a      DR-19 (a one-beat
            two-entry W queue per initiator and slice in the middle band, and   write to channel 2
            a WLAST counts as delivered when it enters one.                     and an AW to
                                                                                channel 7 a cycle
                                                                                later reached
                                                                                target 7 after 8
                                                                                cycles)
fc307fa     Each initiator's write routing keeps its own count of the beats in  DR-19, bench
            its W queues at ``u_slice0``, ``u_slice1``, ``u_slice6`` and        ``+test=wdata`` (a
            ``u_slice7``, fed by a registered pop flag from each relay. A       4-beat write to one
            count under two stands in for the relay's not-full flag, so a       slice behind a
            WLAST pushed into an outer queue frees the next AW in the same      one-beat write to
            cycle, as it does for an inner queue.                               the other slice of
                                                                                its relay reached
                                                                                its target after 8
                                                                                cycles)
db59dc3     Each lane of the ordering tracker reads its own copy of             top-cts-13 paths
            ``INORDER``, written with the register and kept apart in            (400 endpoints,
            synthesis.                                                          -231 ps from the
                                                                                one register 340 um
                                                                                from the lanes)
0307bd9     The issue queue's payload no longer waits for the issue. Empty      top-cts-14 paths
            entries take the lane's payload in every cycle, the head's input    (-216 ps after the
            is chosen by its full flag and the grant, and the payload gates     tree, worst at the
            open on the lane's valid, a register, instead of the issue.         head gate's enable
                                                                                through the issue)
==========  ==================================================================  ===================

Production revision
-------------------

After netlist freeze the production revision raises hold uncertainty to 10 ps at SS and FF and cuts
data-net transition to 100 ps. It is a scripted ECO on the base revision's routed databases, for the
slice and for the top. The RTL, the clock tree, the macros and the pins stay frozen. The ECO may add,
resize or swap cells and may move at most 2% of instances. Afterwards setup must still hold, SLVT
must stay within 35% and hold buffers must stay under 10% of cell area, for which the 53% utilization
leaves room. Both revisions are delivered, the base one for samples. The shares of moved instances,
hold buffers and SLVT cells after the ECO go in its run record.

Verification
------------

The self-checking testbench drives all four initiator ports and models the eight targets, and checks
every response against a reference model. Each run is selected with ``+test=NAME``, and the twelve
runs below cover the design.

==============  ========================================================================================
Run             Checks
==============  ========================================================================================
workload        sustained traffic, forwarding and response rates, latencies, activity for power
order           per-ID order at every initiator port under random RREADY and BREADY stalls,
                ``INORDER`` on and off
interleave      crossed interleaving targets under a watchdog
split           bursts across granules, aligned and unaligned, pieces on different channels
wdata           write data delayed 0 to 8 cycles after AW, four initiators writing one channel
quarantine      stuck targets, retired entries, release, remap to a quarantined channel, and the
                directed cases of a target reset with ``PORT_RESET`` and forced release, a target that
                holds AWREADY or WREADY low, a full read table at quarantine with reads queued behind
                it, a target that stops returning B while RREADY is held low, and an AW held at the
                ordering stage while its channel is quarantined, remapped and released
faults          lockstep through ``STEER_DIAG``, ECC through ``ECC_INJECT``, the error responder
resets          each reset alone and together at minimum length, in mid-traffic, in each cycle of a
                configuration access, and an access in the first cycle after release, run with
                ``+seed=1`` and with ``+seed=2`` from a random start state
cfg             the register map, SLVERR addresses, W1C, and a configuration write racing a lookup
random          random traffic with every check on, run with ``+seed=1`` and ``+seed=2``
==============  ========================================================================================

``make model`` runs the Murphi models of the ordering rules, outside CI. The message-level model takes
two initiators, two IDs, two slices and the error responder, with two table entries and two-entry
queues, and checks order, lost or duplicated beats and deadlock.

The installed ``signoff`` command signs off each level, the slice and the top, and the production
configurations, with ``make signoff`` rebuilding everything from a clean checkout. CI runs
``signoff run --only lock,design,bench`` and ``signoff run --early`` on every landing.

The project's own scripts cover the rest: a shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, flat timing across the hierarchy with
each slice in its own position, skew across the hierarchy, utilization, channel widths, pin sides and
chains against the floorplan, both steering copies present after synthesis and after layout, SLVT
share per level, and the hold-buffer and moved-instance shares after the ECO.
