Patuxent-PB design plan
=======================

Patuxent-PB (``patuxent_pb``) is the ingress packet buffer of one 400G-class
Interlaken port. Two receive lanes write up to two 32-byte segments per cycle
into a shared buffer of eight banks, 256 segments each. Every channel keeps one
linked list of its segments, with the next pointers in a small link SRAM per
bank, and two request lanes read whole packets out on two 256-bit egress
streams. The block is flat, in ASAP7 at 1.125 GHz (889 ps), with about 155,000
cells without buffers and ties and 24 SRAM macros. The first estimate was
50,000 cells; the trial synthesis showed why it is about three times that
(runs/channel_sweep.rst), and the planned size was corrected after it. The Patuxent-PB interface specification says what is
seen at the ports and registers. This plan says how the block is built, placed
and clocked, and it is the reference for the RTL and the flow scripts.

Figures called estimates come from hand calculation or from the SRAMs'
typical-only models. The ones from hand calculation are replaced by measured
figures after the first synthesis and placement (see the last section). SRAM
timing stays an estimate, because the kit has typical views only.

Units
-----

===============  ======================  ======================================================
Unit             Module                  Contents
===============  ======================  ======================================================
Ingress          ``pb_ingress``          Receive registers, lookup stage, second ingress stage,
                                         framing, drops
Allocator        ``pb_write_allocator``  Free bitmaps, free index and count per bank, priority
                                         order, bank selection, link-queue reservation
Data store       ``pb_data_store``       Eight ``pb_data_bank``: two ``pb_sram_256x128`` (low
                                         bits 127:0), 2:1 write select, read register, gate
Link store       ``pb_link_store``       Eight ``pb_link_bank``: ``pb_regfile_128x64``, 8-entry
                                         write queue, read bypass
Queue manager    ``pb_queue_manager``    Per-channel pointers and counts, release, notification
Dequeue          ``pb_dequeue``          Request lanes, walk engines, read scheduler, credits
Egress           ``pb_egress``           Two ``pb_egress_stream``: crossbar register, output
                                         register, 8-beat FIFO
Flow control     ``pb_flow_control``     Threshold, XOFF per channel, calendar
Registers        ``pb_registers``        APB slave, configuration, statistics, crossings
===============  ======================  ======================================================

SRAMs, clock gates and synchronizers appear only inside their wrappers
(``pb_sram_256x128``, ``pb_regfile_128x64``, ``pb_clock_gate``, ``pb_sync``,
``pb_reset_sync``).

A segment address is 11 bits, ``{bank[2:0], index[7:0]}``. The link SRAM of a
bank holds the link entries of that bank's 256 segments, two 32-bit entries per
64-bit word. ``index[7:1]`` is the word address and ``index[0]`` picks the half
through the write mask.

============  ====  ==========================================================
Link field    Bits  Meaning
============  ====  ==========================================================
next          11    Next segment of the channel's list
eop           1     The segment ends its packet
bytes         5     Valid bytes less one
error         1     Error as received, or set by truncation
next_packet   11    In a packet's first segment, the channel's following packet
reserved      3     Written as zero
============  ====  ==========================================================

Write path
----------

A segment is captured at edge C in the receive registers, with no logic in
front of them (the input budget is 310 ps). In the following cycle the ingress
looks up the channel's framing state and the queue manager's state of the
channel (tail and its metadata, whether the tail is still unread, newest
packet, heads, and whether every head is known), and registers the result with
the segment at edge L = C+1 in the lookup stage. In the cycle after that it
decides the segment, and the allocator chooses a bank and an index for each of
the two writers. Both are registered at edge E = C+2 in the second ingress
stage, which holds the data, the bank, the index and the metadata. At edge E+1
the chosen SRAMs write, taking address, data and write enable from that
register through the 2:1 select in their bank channel. There is no write
register in the bank. The allocator register holds a write hit flag for each
bank and writer, set when that writer stores into that bank. The flags are
taken from the one-hot picks, not from the encoded bank, and each bank's
selects and enables use only its own two flags, so no bank decodes the
registered bank number and each flag drives only its own bank's 265 loads.
The store decision reaches the flags late in its cycle, and writer 1's store
flag comes last. So each bank registers only writer 1's pick, writer 1's store
flag is registered once by the allocator, and the bank's write enable ANDs the
two in the write cycle, which takes the wire to the bank. The bank's data
select uses the pick flags directly, because writer 0's hit and writer 1's
pick never name one bank and an unwritten bank ignores its data. The
write address is held the same way, as eight address flops per bank. The
writer that stores into a bank always takes that bank's free index, so the
flops simply copy it, with no select in front. They can therefore be placed in
the bank channel, and the wire is taken in the decision cycle, where the free
index is ready at its start. Each free bitmap takes its held flag and held
index from flops of its own in the allocator register in the same way, the
flag from the one-hot picks and the index as a copy of the bank's free index,
so they can be placed beside the bitmap. The shared ``write_valid`` now feeds
only the free count and ``write_index`` nothing but checks. Synthesis merges
them with the ingress's ``enqueue_valid`` and ``enqueue_address``, which are
placed by the queue manager, so no bank may take its address or held flag from
them. For the same reason the link writes' segment address has its own copy in
the second ingress stage, which can be placed among the link write queues.

A bank is eligible for the write at edge E+1 when it is not read at that edge,
was not chosen in the previous cycle (its free index is still being refreshed)
and has a free segment. Two banks read and two just chosen leave at least four
for two writers. The eligible banks are taken in a priority order that was
registered one cycle earlier (the bank rule of the interface specification:
fewest channel tails first, then most free segments, ties to the lower bank,
with nearly full banks and banks 16 or more free segments below another
last), so the choice is a mask and two find-first operations. The tail order
spreads the channels' tails, and with them the link writes of their next
segments, over the eight link write queues. The second guard keeps the free
counts within 16 of each other. A bank is never chosen in two cycles in a
row, so near full a bank that the tail order has left far ahead takes at most
one segment in four, and an exact fill at two segments a cycle would drop its
last segments with room still in that bank. Each bank
keeps a tail count in the allocator. A stored segment adds one in its own bank
and takes one off the bank of the tail it links behind, and a tail read for
egress takes one off its bank, unless a segment of its channel has already
linked behind it. The counts move at the same edges as the free counts, and the
RTL checks each one against a count over the queue manager's unread tails in
simulation. The mask
of banks chosen in the previous cycle comes from the allocator's own copy of
its register, since the register itself drives the SRAM write ports and is
placed with them. The read scheduler decides the reads for the same edge in
the same cycle. It hands the allocator each head's bank from flops and the two
issue flags, which come late (250 ps into the cycle without wires in the
synthesis of commit 2776766), so the issue flags enter only the last gates of
the find-first operations and both decisions are registered together at E.

Writer 0 is lane 0, which is older. When both lanes carry one channel, lane 1
sees lane 0's segment as its predecessor. While the channel's previous tail T
has not been read for egress, T gets its link entry (the new segment as next
pointer, with T's metadata from the queue manager). The queue manager keeps
this as a flag per channel, set at the data read of the tail. An enqueue to an
empty channel sets the head instead. The count falls, and the segment's bitmap
bit is set free, at the edge of its data read, so a tail that was read and
reused is never linked again.

The decisions (stored or dropped, head or next-packet append, truncation and
the link writes) are registered at E with the data. The queue manager, the link
write queues and the walks' hand-over apply them in the next cycle, at E+1.
Applying them at E would fan the late drop decision out to every channel's
state in the decision cycle, which placed at over 2 ns. Both stages therefore
see the decisions registered at the start of their cycle through a bypass
(tail and its metadata, newest packet, heads, and whether every head is known),
lane 0 before lane 1. The lookup adds those registered at C to the queue
manager's registers, and the decision adds those registered at L to the lookup
stage, so the decision sees every decision before its own. The framing state in
the ingress is updated from the same register, with the same two bypasses.
Segments of one channel can arrive every cycle on both lanes, so both bypasses
are in use on almost every cycle of a long packet.

The lookup stage takes the 48:1 selects of the channel state, and the fan-out
of the capture register's channel to them, out of the decision cycle. With both
in one cycle, the registered decision of commit 283ec54 missed the clock by
about 690 ps when placed at the slow corner (Second RTL timing pass, in the run
records). The decision now starts from the lookup register. The lookup stage
also registers the channel compares of the decision's bypass, since the lanes
decided in the lookup cycle are the ones that the decision bypasses, so only
the bypass selects stand before lane 0.

The lookup stage must not make the tail-read flag older. A tail whose data is
read at L is already taken as read in the lookup stage, as the queue manager's
flag shows it from L on, so the decision sees the flag as it stands at the
start of its own cycle. A tail read at E is not seen by the decision, and its
link entry enters the queue at E+1, one edge after the free. This stays safe
because a freed segment is allocated at the earliest in the cycle that ends at
E+2, and its new channel links it only when its own successor is applied, with
an entry at E+3 at the earliest, so the newer entry wins. Without the read in
the lookup stage, a tail read at L would be linked as well, with only one edge
between the stale entry and the new owner's.

Claims reach neither stage through a bypass. The lookup reads the queue
manager's registers in the cycle after capture as before, so relative to the
receive ports it sees the same claims, but now up to two cycles of claims fall
between the lookup and the update. A claim removes a head together with its
packet, so an SOP that the lookup made a head is always a head at the update.
The queue manager decides again at the update whether an SOP becomes a head,
with the rule of the lookup (every unclaimed packet's head known, fewer than
two held, before this cycle's claims). An SOP that the lookup sent to a
``next_packet`` field can become a head at the update, and the field it wrote
is then never read. If the packet that holds the field has been claimed in the
meantime, its first segment is freed no earlier than the edge at which the
field write enters the queue, and the segment's next owner queues its own
entries behind that write, as with a late tail link.

Link entries are written through an 8-entry write queue per link SRAM, which
retires one write per cycle. A link read sees the queue through the bypass, the
newest matching entry winning. Entries are reserved in the decision cycle,
counting both lanes with lane 0 first, against the room the queue will have
when this cycle's writes enter it, one edge after the registered writes of the
cycle before. The ingress keeps its own copy of each queue's count, which
follows the same pushes and retirements, and registers the room limits one
cycle early, so in the decision cycle the registered writes only shift the
limits. A segment needs one entry in the queue of T's bank.
An SOP that cannot become a head at once (both heads of its channel valid, or a
head still being looked up after a claim) also writes its own address into the
``next_packet`` field of the newest packet's first segment, so it reserves one
entry in that segment's bank as well (two entries when both are in one bank).
When the newest packet has one segment and that segment is the tail T, the
next-packet write is left out: T's own link entry names the SOP with EOP set,
and the refill engine takes the next pointer instead of the ``next_packet``
field from an entry with EOP set. One-segment packets on a busy channel then
need one entry a segment instead of two, which halves the queue load of that
traffic. If any reservation fails the segment is dropped as a link-queue drop
and its packet is truncated. With the tails spread this needs free room
confined to one or two banks, as in the link-queue worst case of
``+test=full_drops``.

Framing and drop causes follow the interface specification. A drop truncates
the packet by setting EOP and error on its stored tail in the queue manager.

Queue manager
-------------

The queue manager holds its per-channel state in flops and takes two enqueues
and two dequeue updates per cycle. The head and tail pointers follow the
per-output-queue read and write address registers of Jeong, "Implementation of
a Shared Buffer ATM Switch Embedded Scalable Pipelined Buffer Memory", section
II.2 "Queue Structure". That design keeps its free addresses in an idle address
queue. We keep a free bitmap per bank instead, because two free segments must
be found per cycle in banks that are chosen in that cycle.

======================  ====  ================================================
Field per channel       Bits  Use
======================  ====  ================================================
head, valid             12    First segment of the oldest unclaimed packet
second head, valid      12    First segment of the next unclaimed packet
newest first            11    First segment of the newest packet
tail                    11    Last stored segment
tail metadata           7     eop, bytes and error of the tail
segment count           12    Segments stored and not yet read
released count          12    Released packets not yet claimed
pending notifications   12    Released packets not yet notified
framing                 2     Closed, open or dropping
early                   1     The open packet has been released early
======================  ====  ================================================

An enqueue moves the tail and raises the segment count. An SOP fills the head
or the second head if one is empty, and otherwise writes the ``next_packet``
field described above. That packet is unclaimed, so its first segment cannot
have been freed. The tail has no link entry yet, so its metadata stays in the
queue manager, and a walk reads it from there while the segment is the tail.

The second ingress stage holds each lane's channel twice: encoded, and as one
flag per channel, decoded from the lookup stage's channel before the register.
Every channel's update takes its enqueue hits from its own two flags, so the
tree to the 48 channels starts at a flop and no channel decodes the channel
number. The encoded channel serves the compares against a single channel (a
claim, a refill engine, a walk and the read scheduler) and the ingress's
framing update, which has ample slack.
The packet count takes the held claims off the registered count first, and the
update's SOPs pick one of three sums. The count flags of each sum are compares
of the registered count with a constant, so the SOPs also pick one of three
flag sets, and no flag waits for an adder.

A claim takes the head and moves the second head up. The second head is then
refilled from the new head's ``next_packet`` field with one link read, or by
the next SOP. Two claims on one channel in one cycle take the head and the
second head in lane order. A claim that finds no known head waits in its lane
for the next lookup.

The refill engine's link read is registered in the queue manager, with its
channel and a flag for that channel, and written into the channel's heads in
the update of the next cycle. The link SRAM output and the write queue's bypass therefore end at a
register and reach none of the 48 channels' head registers. While a result
waits in that register, every lookup counts it as the channel's newest head.
An SOP applied in the same update can therefore become the head behind it, and
a waiting claim takes it in the cycle it lands. That claim is held and applied
in the next update, when the result is already in the heads. The engine takes
its next read address straight from the link data.

An engine stays on its channel while claims take the heads it finds. In the
cycle of its link data it sees the registered heads less the held claims and
that cycle's claims, and it reads again while none of them is left and a
packet without a known head remains. One engine thus delivers a head every two
cycles when it wins its link bank, and a claim needs an engine of its own only
when it leaves a head to look up on a channel that has none. Such a claim takes
an engine that is idle or in the cycle of its link data, whatever its channel,
and when both lane heads need one the older request picks first. The result of
that cycle still lands as a head, and the next claim of that head starts a new
engine from it, so a taken engine costs its old channel a restart but no
lookup. A run of one lookup occupies an engine for two cycles.

The claim decision is registered in the queue manager (the held claims) and
applied to its channel's heads and packet count in the update of the next
cycle, together with that cycle's enqueues, so the decision reaches none of the
48 channels' registers. In the cycle between, the registers still count the
held claims, so every lookup takes them off: the next claim lookup after its
48:1 select (by a compare of the claim's channel with the held ones), and the
write-lane lookup, a starting refill engine and the update's own head rule per
channel. For example, when a channel with two heads is claimed at edge t, its
registers show both heads until edge t+1, and a claim of the same channel
decided between the two edges sees one head and takes the second. A claim
takes a head together with its packet, so whether every head is known never
changes with it. Seen from the lanes and the ingress, a claim therefore takes
effect at its own edge, as before.

The claim lookup does not decode the framing state, and it does not load the
head registers. Each channel's update registers a flag for the open packet not
released early and a copy of the head count from its next state, and the claim
selects these. The channel updates take the held claims from a copy of the
held fire flag for each group of eight channels.

A packet is released when its EOP (or the EOP set by truncation) is stored. An
open packet is also released early when its channel is in XOFF and either the
channel's segment count is at least ``FC_CAP`` or no complete packet is
unclaimed anywhere in the buffer. This is a level condition evaluated in every
cycle, so a packet whose SOP arrives after its channel entered XOFF is covered.
The global condition is one flag, registered from an OR over the channels. The
cap and the flag keep the lanes on complete packets while there are any, which
is what the throughput needs. A packet released early leaves cut-through: its
walk sends each stored segment, then waits at the tail while the queue manager
hands it every new segment of that channel as it is enqueued.

Each release raises the channel's pending notification count. Every cycle up
to two notifications are sent from these counts, round-robin over the channels,
notification 0 before 1, and both may name one channel. Each released packet
thus gets exactly one notification however many are released in one cycle.

The ordering rules of this section are model-checked under ``make model`` by
``model/messages.m`` (messages between ingress, queue manager, link store and
walks) and ``model/pipeline.m`` (the pipeline cycle by cycle, at two channels,
two banks and both request lanes on one channel). The pipeline model has the
engine take rule of commit ae15fb1 and checks the 14-cycle claim wait, but with
three packets in a run only one channel at a time needs a lookup. An engine
taken by another channel's claim, a claim waiting for an engine and an engine
reading on from its result are therefore not reached by the models, which
also have no claim of the second head for a newer lane head, and the claim
wait bound below rests on its case argument, the request lane's
assertion and the testbench.

Dequeue path
------------

A request is registered at the east edge. In the next cycle the queue manager
claims the channel's oldest released packet, and the claim (the packet's first
segment, or an empty reply) is registered in the lane's packet queue. The walk
takes only registered claims, oldest first. The link read of the first segment
follows at the next edge, and from then on the walk follows the list one
segment per cycle: the link read of segment s gives the next address, which
goes straight into the next link read in the following cycle. This link-follow
loop is the tightest path in the block, so the eight link SRAMs sit together
with both walk engines and the queue manager beside them. When the walk of one
packet is done and another claim is waiting, its first link read follows at
once, so back-to-back packets leave no idle cycle.

A walk's first read of a packet goes ahead of a lookup's first try, but not
ahead of a lookup that has already lost its bank once (urgent). When both walks
need one link bank for reads of the same kind they take turns, and the turn
passes only when one of them reads, so a lookup that takes the bank leaves the
turn where it is. Urgent lookups can take a bank in at most two cycles of
three, since an engine that reads makes its next first try two or three cycles
later, and the cycle between goes to a walk. A walk's first read therefore
waits at most 5 cycles, 1 for the other walk and 4 for lookups, and the link
store asserts this.

A lane holds up to two requests and three claimed packets. Its ready is
registered and is high while the lane holds at most one request and at most
two requests and claims together, so a request taken in the next cycle and its
claim always find room. With one packet being walked, one claim waiting and
one request, a stream of one-segment packets keeps its walk busy in every
cycle. A claim that leaves a packet of its channel without a known head, on a
channel without an engine, starts a refill engine at the claim's edge with the
channel and the chain end only. While it runs, its channel has a packet
without a known head, so every SOP of the channel writes a ``next_packet``
field, which the engine finds in the registered packet count. After a
same-channel pair, that first read asks for the same link entry as the first
read of lane 1's walk, which has priority, so it loses one cycle. The third
claim of a triple takes the result in the cycle it lands and waits 3 cycles
(its first beat leaves 10 cycles after it was presented, ``+test=latency`` on
the RTL of commit 5d3ffc9, against 11 on commit 5683bc1).

Only the heads of the two request lanes meet in the queue manager. When one
lane's second request is older than the other lane's head and names the same
channel, the head may claim only the channel's second head, which leaves the
first for that older request. It takes an empty reply when no more than one
released packet is left. Holding it back instead would add the wait of the
older request's own lane head, on another channel, to its own.

Claim wait bound
^^^^^^^^^^^^^^^^

A claim is made at most 14 cycles after its request becomes the head of its
lane, and the request lane asserts this. We count from the cycle h in which
the request becomes the head. The bound follows from the link store's
arbitration, the queue manager's rule for taking an engine and the skip rule.

Lost grants. The first try of a refill read has class 1 and loses its link
bank to a walk's first read, to an urgent refill or, for refill 1, to refill
0. A refused refill asks again as urgent, which only the other refill's urgent
read can beat, and refill 0 wins that tie. Refill 0 therefore reads at its
second try at the latest. Refill 1 reads at its third, because refill 0 is then
in its data cycle and asks for nothing. A lookup whose first try is in cycle c
is claimable in cycle c + 4 at the latest (c + 2 when it wins at once), and an
engine that runs on makes its next first try in that same cycle.

Engine takes. An engine is free when idle or in its data cycle, and the older
head picks first. Engine 0 reaches its data cycle within two cycles of any
cycle in which it is busy, so the older head has an engine by h + 2. The newer
head loses takes only to older requests, and the other lane holds at most two
of them, its head and its second request at h, since every request accepted
later is newer. Each of them takes at most one engine and is claimed at once.
The engines have data cycles by h + 2 and h + 3, and engine 0 has its next by
h + 5 after a take at h + 2, so the newer head has an engine by h + 5. A claim
that takes an engine in cycle c makes the next head claimable by c + 5.

An engine taken in its data cycle still delivers that result, but the claim
of the result then finds no engine on its channel and takes one itself when it
leaves a packet to look up. Only a head of the other lane on another channel
can take the engine, so while both heads name one channel its engine runs on
as long as the channel has no known head besides its result.

Depth. A head needs at most the third unclaimed packet of its channel, because
only the other lane's head and second request can be older requests for that
channel. A head skipped for the other lane's older second request takes the
second packet, and it does nothing while the other lane's head names the same
channel.

=================================================================  ====
Case                                                               Wait
=================================================================  ====
Third packet, no known head, first lookup tried in cycle h         14
Third packet, one known head, no engine                            13
Skipped head, second packet, engine taken at its first data cycle  13
Second packet, behind the other lane's head on the same channel    10
Skipped head, second packet, one known head, no engine             10
First packet, engine taken at its data cycle                       9
No lookup, only an engine to take                                  5
=================================================================  ====

In the first case, our lane's previous request claims the channel's last known
head in cycle h - 1 and starts an engine, while the other lane's head and
second request, both older than our head, name the same channel. The three
lookups are claimable by h + 4, h + 8 and h + 12. Once the other lane's second
request has its packet, that lane's next head, on another channel, can take the
engine in the third lookup's data cycle, and our head, now the older one, waits
up to 2 cycles for an engine when it claims the third packet. With no lost
grant the three lookups take 6 cycles. A bound of 8 would need at most two lost
grants over three chained lookups, which the link ports cannot promise while
the walks' first reads go first, and letting lookups beat them would cost the
7-edge latency. The second case adds the older head's wait for an engine (2)
to the same two lookups and the same last wait (5, 4 and 2).

On the one-segment load with both lanes requesting in the order of the
notifications (a stimulus outside the testbench, not kept in the repository,
48 draws at 48 channels) the longest claim wait was 8 cycles on the RTL of
commit ae15fb1, against 9 cycles in two of the draws on commit e39fd12. A
harder draw of that stimulus, with six channels, one- and two-segment packets,
random requests and egress ready in 80% of cycles, gave one wait of 9 cycles
in eight draws on commit ae15fb1 and none over 8 on commit e39fd12. The change
bounds the longest waits rather than shortening those seen, and none of these
runs reached the worst cases of the table.

A walk compares every segment it reads with its channel's tail. The queue
manager keeps a registered copy of that tail and its metadata for each walk.
At every edge the copy is loaded from the state after the cycle's update, for
the channel the walk has after that edge (the waiting claim's channel when the
walk takes it, its own channel otherwise). Both candidate entries are selected
from flops, one for the walk's channel register and one for its waiting
claim's, and the take decision, which starts at the link SRAM output, only
picks one of the two 18-bit entries in front of the copy. The compare thus
starts from flops. The RTL asserts in every cycle that the copy equals the tail
of the walk's channel.

A read's address enters the stream's address queue at the first try of its
link read, when the queue has room, and a read that loses its link bank keeps
its entry, so the entry never waits for the link port's grant. The scheduler
issues a queue head only with its metadata, which comes from the walk in the
cycle after the link read, so every address is registered at least two edges
before its data read. One cycle ahead of each data-read edge the read scheduler
picks at most one read per bank from the two queue heads. When both need one
bank, streams 0 and 1 take turns. A beat is issued only against a credit, 9 per
stream (8 FIFO slots and the output register), which covers the credit loop of
6 cycles.

=====  ===============================================================
Edge   Step
=====  ===============================================================
0      Request accepted and registered at the east edge
1      Claim registered in the lane's packet queue
2      Link read of the first segment, first address registered
3      Data read scheduled and registered (``beat_*``)
4      Data SRAM read
5      Bank read output register (gated, in the bank channel)
6      Crossbar register, in the egress strip
7      Egress output register, ``egk_valid`` high
=====  ===============================================================

The latency is 7 edges for every bank, the specification's limit, because
every bank has the same register stages and the farthest bank sets the stage
timing. An empty reply and a closing beat take the same pipeline with no data
read, so they have the same latency. The first plan drove the first link read
straight from the claim, at 6 edges. Placed at the slow corner, the claim
decision (head select, lane order and refill state of 48 channels) then ran on
through the walk's address select into the link read and the read scheduler's
address queue, the worst paths of the block at -868 ps (Second RTL timing
pass), so the claim now gets a register stage of its own.

If a packet released early is truncated after its walk has sent the stored
tail, the walk sends one closing beat (eop and error set, sop and empty clear,
bytes 0, data 0) and frees the lane. Without it the walk would wait at a tail
that will never grow.

Egress
------

Each stream carries its beat fields through edges 4 and 5. At edge 6 the
crossbar register takes ``bank_data[bank]`` for a data beat, or zero. At edge 7
the output register takes the beat, or the FIFO does when the output register
is full and not being emptied. ``egk_ready`` drives the output register's load
enable and the FIFO pop directly, so a stream moves a beat in every cycle in
which it is ready. This is the one input with logic before its register.
Because reads are issued only against free slots, no beat is lost or repeated
under any pattern of ready. Taken beats return to the scheduler as
``beat_taken`` pulses.

Flow control
------------

The threshold is ``max(1, min(FC_CAP, free >> FC_SHIFT))``. A channel enters
XOFF when its segment count is at least the threshold, and leaves it when the
count is below ``max(1, threshold - FC_HYST)``. Both clamps keep an empty
channel from staying in XOFF, which would otherwise deadlock the lanes that
wait on it. The segment counts and the free count arrive registered, the
threshold and clear level are registered, then the XOFF bits, so XOFF follows
the counts within the specification's 4 cycles. The calendar shows 16 channels
per cycle on ``fc_xoff`` from its own output register.

Registers and crossings
-----------------------

The APB slave and the configuration registers are in the ``pclk`` domain and
the statistics counters in the core domain, so a statistics read waits for a
snapshot.

================================  ===========  =====================================================
Signal                            Direction    Crossing
================================  ===========  =====================================================
``rst_n``                         in to clk    ``pb_reset_sync``, two flops, synchronous reset
``presetn``                       in to pclk   ``pb_reset_sync``, two flops, synchronous reset
Configuration (28 bits)           pclk to clk  Toggle through ``pb_sync``, data held in pclk flops
Snapshot request, register index  pclk to clk  Toggle through ``pb_sync``, index held
Snapshot acknowledge, value       clk to pclk  Toggle through ``pb_sync``, value held in clk flops
Core reset                        clk to pclk  ``pb_sync``, seen as ``STATUS[0]``
================================  ===========  =====================================================

The APB side sends the whole configuration again after either reset ends,
whatever the state of the toggle. While its copy of the core reset is set, a
statistics read that is waiting ends with ``pslverr``, and an acknowledge that
arrives after its access has ended is discarded.

Each held bus, and each toggle or reset input into its first synchronizer
flop, gets ``set_max_delay -datapath_only`` of one core period (0.889 ns), the
specification's limit for a crossing. The data is held for at least two
destination cycles before the synchronized toggle lets it be captured, so the
bound only has to keep the bits together. There are no other timing exceptions
and no multicycle paths.

Throughput
----------

Writes store two segments per cycle while at least six banks have free
segments, because nothing in the write path waits and two read banks and two
chosen in the cycle before leave two eligible. For reads, the workload is uniform over every channel
with packet lengths uniform from 1 to 47 segments (24 on average), both streams
always ready. Two streams read the same bank in about one cycle in eight, and
then one of them waits a cycle, which leaves 2 x (1 - 1/16) = 1.875 segments
per cycle. About half of the packet starts also lose a cycle to a link-read
collision with the other walk, which costs 0.5 cycle in 24.5 per stream. Both
together give about 1.8 segments per cycle (estimate) against the required
1.7.

The estimate holds while the open packets leave most of the buffer free, which
is the case up to 64 channels. At 96 channels, with channels interleaved in
bursts, the open packets fill most of the buffer, XOFF stops their
transmitters, and the streams wait on packets released early. The workload
built for 96 channels reads 1.468 segments per cycle (``make sim64
SIM64_CHANNELS=96``, RTL of commit 5683bc1 with the bench of commit 6b8006c),
against 1.881 at 48 and 1.841 at 64 channels in the same runs. The reference
instance has 48 channels.

Requests that need lookups are slower than reads. With both lanes requesting
without a pause, one-segment packets stored two a cycle beforehand and both
streams ready, the bench's ``request_rate`` run (``make sim``, RTL of commit
ae15fb1) measures 0.500 requests a cycle on one channel, 1.000 with 2, 4, 6 and
12 channels requested in turn, 0.667 to 0.669 with 3, 8 and 16, and 0.725 to
0.733 with eight channels at random. The rate depends on how the requested
packets lie in the link banks. An engine is taken after each lookup, so a
channel keeps one known head, and the next claim's lookup then starts from the
head its walk reads first and loses that try, which costs one cycle of three
in an engine kept busy by claims. Before the engine rule of commit ae15fb1 the
same run gave 0.801 with 3 channels and 0.853 to 0.879 at random (RTL of
commit 584cae0). The read rate of the throughput workload does not change
(1.883 segments per cycle at 48 channels in ``make sim`` on the RTL of
commit ae15fb1, and 1.885 with the walks' turn rule of commit 781517d).

Timing budgets
--------------

The figures below are for SS, 0.63 V, 100 C, with 5% OCV, and compare with
862 ps (the period less the 27 ps setup uncertainty). SRAM figures are the
typical-only views derated by 10%: clock to output 240 ps, setup 55 ps.

================================  ========================================================  ========
Path                              Steps                                                     Estimate
================================  ========================================================  ========
Link-follow loop                  Link SRAM clock to output, bypass, bank and half select,  510 ps
                                  stream collision check, 60 um of wire, link SRAM setup
Claim                             Request register, 48:1 select of the head count copy,     635 ps
                                  held-claim correction, lane order, claim decision, 140
                                  um, load enable of the claim select
Held claims applied               Held claim copy of the channel's group, tree to 8         400 ps
                                  channels, claim count, update selects
Enqueue applied                   Second-stage register (one-hot channel, valid, SOP),      630 ps
                                  tree to 48 channels, pick of three counts and flag sets
Refill read                       Link SRAM clock to output, bypass, bank and half select,  520 ps
                                  100 um, result register in the queue manager
Refill result applied             Result register and its channel flag, head rule, tree to  600 ps
                                  48 channels, head selects
First link read                   Packet queue register, walk address select, 140 um,       310 ps
                                  link SRAM setup
Next packet, back to back         Link-follow loop and the walk's take decision             540 ps
Walk tail copy                    Link SRAM clock to output, take decision, fan-out to 18   575 ps
                                  bits, 2:1 select of two selected entries, 100 um, setup
Read schedule, bank selection     Queue heads, read pick, mask with the priority order,     450 ps
                                  two find-first operations, index select
Write hit flags                   Bank selection, store decision, AND-OR with the one-hot   805 ps
                                  picks, flag setup (no long wire)
Free index search                 Held flag and index flops beside the bitmap, compare      745 ps
                                  with each group's lowest from the 4-way merge tree,
                                  select, setup
Write address flops               Free index flop, 215 um to the bank channel, setup        350 ps
Write address, farthest SRAM      Address flop in the bank channel, AND-OR with the read    200 ps
                                  addresses, SRAM setup
Write select, farthest SRAM       Writer 1's store flag by the allocator, 215 um, AND       600 ps
                                  with the pick flag, enables and address select, setup
Write data, farthest SRAM         Second ingress stage, 215 um, 2:1 select, setup           400 ps
``egk_ready``                     445 ps budget, tree of 270 loads (105 ps), select         640 ps
Queue manager update              Four updates to one channel (+2 to -2), selects           450 ps
Crossbar stage                    Bank 0 or 4, 285 um (350 routed), 8:1 select              500 ps
Synchronous core reset            Reset synchronizer to about 8,000 flops                   450 ps
================================  ========================================================  ========

The link-follow loop, the queue manager update and bank selection are loops,
so they cannot be pipelined further without losing a segment per cycle.

Clocks, resets and test
-----------------------

=========  =======================  ======  ===================================
Clock      Period                   Mode    Sinks
=========  =======================  ======  ===================================
``clk``    0.889 ns                 func    Core, about 19,800 flops, 24 SRAMs
``pclk``   10 ns, asynchronous      func    APB side, about 150 flops
both       10 ns, from the tester   shift   Scan chains
=========  =======================  ======  ===================================

Both resets are synchronized in their own domain and used as synchronous
resets. Control registers take the reset. Registers that only hold data or
addresses behind a valid bit (segment data, pointers, queue entries) have none,
which keeps the reset tree to about 8,000 loads. The walk's address is an
exception: an idle walk keeps it, and its bank reaches the allocator through
the read scheduler's head even when no read issues, so it resets to 0 (review
row DR6-11). The four-state simulation checks that no control output is
unknown after reset.

Scan replaces every flop with the kit's ``SDFH`` flop (inverting) and stitches
16 chains in the flow, ``scan_in[i]`` to ``scan_out[i]`` under ``scan_en``. A
chain holds flops of one clock only, so 15 chains carry ``clk`` flops (about
1,320 each) and one carries the ``pclk`` flops. Synchronizer flops go into the
chain of their own clock. In RTL ``scan_out`` is tied to 0. The two modes are
``func`` and ``shift`` (``scan_en`` 1, both clocks at 10 ns, 5 ns port budgets),
each with its own constraint file.

Each bank's read output register sits behind one ``pb_clock_gate`` (an ``ICG``
cell). Its enable is a flop set at edge 4 for the bank read at that edge, so the
register captures at edge 5, and its test enable is ``scan_en``. Each egress
FIFO entry has a gate of its own as well. The egress output registers have none:
they load through a select on ``egk_ready``, because a gate there is clocked
ahead of its registers by the depth of its own tree (184 ps after the tree in
the fifth full pass), and its enable, which ``egk_ready`` drives, then misses
setup (review row DR6-12). SRAM clock pins hang on the register tree without a
gate.

Floorplan
---------

Two 256-bit write buses fan out from the west edge to all eight banks, and the
read crossbar converges from all eight onto the east edge. The banks therefore
sit in two rows around a central spine that carries both. The cell estimate is
about 20,000 flops (5,900 in the queue manager, 5,400 in the egress, 2,700 in
the link write queues, 2,050 each in the free bitmaps and bank read registers,
1,100 in the ingress, the rest in control), 7,300 um2 as ``SDFHx1``, and
5,200 um2 of logic.

=================================  ==========================================  ====================
Item                               Derivation                                  Size
=================================  ==========================================  ====================
Data SRAM ``fakeram_256x128``      LEF                                         16.72 x 84.0 um
Link SRAM ``fakeregfile_128x64``   LEF                                         8.36 x 33.6 um
Macros                             16 x 1,404.5 + 8 x 280.9 um2                24,719 um2
Standard cells (estimate)          Flops and logic above                       12,500 um2
Core area                          (24,719 + 12,500) / 0.48                    77,540 um2
Core                               sqrt(77,540 / 1.4), on sites and rows       235.332 x 329.4 um
Bank                               Two data SRAMs and a 12 um channel          45.44 x 84.0 um
Die                                Core and a 2.16 um margin (eight rows)      239.652 x 333.72 um
North row (banks 4 to 7)           4 x 45.44                                   181.76 um long
South row (banks 0 to 3)           4 x 45.44 and a 20 um gap after bank 1      201.76 um long
North row to keep-out              239.652 - 40 - (2.16 + 181.76)              15.73 um
Spine                              329.4 - 2 x 84                              161.4 um high
Egress strip                       Core width less the south and north rows    33.6 and 53.6 um
Link cluster                       4 x 8.36 + 2 x 10 by 2 x 33.6 + 10          53.44 x 77.2 um
=================================  ==========================================  ====================

Coordinates below are from the die's southwest corner, so the core starts at
x = y = 2.16. The data SRAMs have their pins on one vertical
edge on M4 and block M1 to M4. In each bank the low SRAM is mirrored (``FN`` in
the north row, ``S`` in the south row) and the high SRAM is not (``N`` and
``FS``), so both pin edges face the bank channel. The south row is flipped in y
so that in both rows the read data pins face the spine and the address pins
face the die edge. The channel holds the write select, the read output register,
the clock gate and its enable flop, about 200 um2 of cells in 1,008 um2, since
its width is set by wiring. The flow fixes the 256 output registers and the gate
in the channel before global placement, each register in the free row nearest
its SRAM's read data pin, because the placer otherwise pulls them toward the
crossbar (bank 0's spread over 116 x 251 um in the fifth full pass, and its gated
clock branch came out 250 ps late). Neighbouring banks abut at the SRAMs' backs, which have
no pins. Both rows start at the west core edge. The south row has its 20 um
gap at x = 93.04 to 113.04 for the south pins and the clock entry. The north
row ends at x = 183.92, 15.7 um west of the 40 x 40 um keep-out in the die's
corner (x = 199.65 to 239.65, y = 293.72 to 333.72), more than the 5 um that we
keep free beside it. The keep-out gets a placement blockage and routing
blockages on M1 to M3.

The spine (y = 86.16 to 247.56) holds, from west to east, the receive registers
and the ingress at the west edge, the second ingress stage and the allocator,
the link cluster in the middle of the spine, and the queue manager, walks and
read scheduler between the cluster and the egress strip. The link cluster is
two rows of four link SRAMs with a 10 um gap between the rows. Each pair faces
a 10 um channel, and the south row is flipped so that the read pins of both
rows face the gap. The bypass and the walks' link-follow logic sit in the
channels and the gap, which keeps the loop's wire under about 60 um, and the
write queues sit around the cluster. The egress strip (from x = 203.92 by the
south row and from x = 183.92 by the north row, below the keep-out) holds the
crossbar registers, FIFOs and output registers next to their pins.

Buses cross the SRAMs on M5 to M7. At the eastern end of the spine the crossbar
(8 x 256 bits), the write buses to banks 3 and 7 and the control need about
2,900 horizontal tracks, against about 2,170 on M6 after the power straps and
about half of the 3,360 on M4. Into each bank about 800 wires come down on M5
and M7, against about 1,540 vertical tracks over the bank's width. Both figures
are estimates.

=====  ===============================================  ====  =====================================
Edge   Ports (6-bit channel fields)                     Pins  Span, layers, pin spacing
=====  ===============================================  ====  =====================================
West   ``rx0_*``, ``rx1_*``, ``fc_xoff``, ``fc_slot``   561   y = 86 to 247, M4 and M6, 0.29 um
East   ``sch_*``, ``eg0_*``, ``eg1_*``                  576   y = 2 to 293, M4 and M6, 0.50 um
South  APB, ``scan_*``, ``clk``, ``rst_n``              118   South gap, M5 and M7, 0.17 um
=====  ===============================================  ====  =====================================

Signal routing uses M1 to M7. M8 and M9 carry power only.

The clock enters at the south gap and runs as a trunk north to a root buffer
in the spine beside the link cluster. From there it is balanced to the bank
channels, the link cluster, the ingress and the egress strip, with a skew
target of 30 ps. ``pclk`` has a small tree of its own near the south gap, where
the APB side is placed.

Each bank's clock gate sits in its channel with its 256 output registers and
drives them through a tree of its own. Hung on a leaf of the main tree, it
would clock them one gate and one tree level late, which no added delay can
undo. So the eight bank gates branch off at the root's input, ahead of the
root, through a chain of trunk buffers along the spine and the channel, and
arrive 80 to 180 ps early. Delay buffers in front of each gate then bring its
registers to the mean arrival of the ungated registers, within half a delay
buffer. The FIFO entry gates of the egress hang on the main tree and are
balanced the same way. The arrivals used for this balancing come from a
global route of the block made right after the tree, with the settings of
the global-route stage, because the placement estimate does not know on which
layers the router will lay the tree. The router weighs each layer's
resistance for the clock nets, which takes the leaf nets from M2 and M3 to
M5 to M7 (runs/closure_pass2.rst). The tree's leaves are sized so that no
register clock pin sees more than 60 ps of slew at the slow corner.

Power grid
----------

The grid has M1 and M2 rails on the cell rows (0.54 um pitch per net), M5 and
M6 straps at 5.4 um pitch that also reach the SRAMs' M4 supply stripes, M7
straps at 10.8 um, and an M8 and M9 mesh of 1.6 um straps at 10.8 um pitch whose M9
straps are the block's supply pins. A link SRAM is only 8.4 um wide, so the
link SRAMs have M5 straps of their own at 1.35 um pitch. The first layout had
the M8 and M9 straps at 21.6 um and no link SRAM straps, and dropped 3.01% over
the link cluster, most of it along the M7 and M8 straps (runs/power_grid.rst).

The static IR-drop limit is 3% of the supply on each rail, 21 mV at the
typical 0.7 V, with each data SRAM at 5 mW and each link SRAM at 2 mW (96 mW in
all). With about 50 mW in the cells (estimate), the block draws about 210 mA.
The densest load is a data bank, 10 mW on 3,800 um2, about three times the
average density of the cells. We share the 21 mV of each rail as follows.

=================================================  ========
Part of the grid                                   Budget
=================================================  ========
M9 and M8 mesh from the supply pins                5 mV
Via stacks from M8 down to M6 and M5               8 mV
M5 and M6 straps, SRAM supply stripes, M1 and M2   8 mV
=================================================  ========

The via stacks over the data banks take most of it, so they use multi-cut vias.

Threshold voltages
------------------

Synthesis and placement use LVT cells only. SLVT cells are swapped in only on
paths that fail after repair, and at most 25% of cells may be SLVT. We expect
the paths in the timing table to need well under 5% (estimate). The flow counts
SLVT cells after every repair step and fails above 25%.

Estimates to be replaced
------------------------

The first synthesis, placement and testbench runs have replaced some of the
estimates. The others stand until the run named.

================================  ========================  ==========================================================
Figure                            Plan value                Now
================================  ========================  ==========================================================
Channels                          64                        48, the allowed setting nearest the planned cell count
Cell count                        about 50,000              about 155,000 without buffers and ties, the corrected planned size; 155,880 after synthesis at 48 channels, RTL of commit 565ca1e (runs/bank_channels.rst)
Cell area and flop count          12,500 um2, 20,000 flops  20,580 um2 at scan size and 20,410 flops, same netlist
Core size                         235.332 x 329.4 um        261.036 x 365.580 um, fixed at RTL freeze (below)
Timing of the critical paths      Timing table              Placed at SS, worst -34.0 ps (runs/rtl_timing_pass6.rst)
Routing tracks, spine and banks   About 75% and 50%         36.7% of the resource over the block at global routing (runs/full_pass3.rst)
Scan chain lengths                About 1,320 flops         1,318 or 1,319 clk flops a chain (runs/full_pass2.rst)
Cell power                        50 mW                     Power at the workload's activity, not yet judged
IR drop                           21 mV budget              Static IR-drop analysis, not yet judged
SLVT share                        Under 5%                  3.0% after setup repair at placement (runs/rtl_timing_pass5.rst)
Read throughput                   1.8 segments per cycle    1.881 (testbench workload run, commit 3d1cbff)
================================  ========================  ==========================================================

RTL freeze
----------

The RTL is frozen at commit c8fdd96, the last commit that changed ``rtl/``.
From then on an RTL change needs a reason from a report, a review row or a
failing test, and names it in its commit. The outline is fixed from the
synthesis of that RTL: 20,580 um2 of cells at scan size, 404 um2 of taps and
24,719 um2 of macros at 48% give a core of 261.036 x 365.580 um (1.400 times
as tall as wide, 95,430 um2), and with the 2.16 um margin a die of 265.356 x
369.900 um (98,155 um2). The flow takes these figures from the block's
settings, so later netlists no longer move the outline.

The frozen RTL placed 65.6 ps short of the clock at SS. The sixth timing
pass changed it for every path class worse than -45 ps, each change with the
placed path report as its reason and a row of its own in the design review
(DR6-1 to DR6-10). Most of them keep a register copy apart from another that
synthesis had merged with it, or take a late decision to the last gate. With
them the block places at -34.0 ps (commit 7298c76,
runs/rtl_timing_pass6.rst). The netlist grew to 155,985 cells without
buffers and ties (150,271 at the freeze), which fills 48.4% of the fixed
core at the floorplan of that run. No port behaviour or cycle rule of the
specification changed.
