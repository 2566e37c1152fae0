Patuxent-PB interface specification
===================================

Patuxent-PB (level and top module ``patuxent_pb``) stores the segments of one
400G-class Interlaken port in a shared 64 KB buffer of 2,048 segments of 32
bytes, keeps one linked list of segments per channel, and hands whole packets
to the scheduler on two 256-bit egress streams. This document specifies what
is seen at the ports and registers, completely enough to verify the block from
it. The design plan explains how the block is built.

The parameter ``CHANNELS`` sets the number of channels, from 48 to 96. The
reference instance is built with 48, the setting nearest its planned size.
Channel ports are ``CW = $clog2(CHANNELS)`` bits wide. Latency does not depend
on ``CHANNELS``. The read rate of the Throughput section holds up to 64
channels. At 96 channels, with channels interleaved in bursts, it falls to about
1.2 to 1.5 segments per cycle.

Clocks and resets
-----------------

========  =========  ==========================================================
Clock     Period     Use
========  =========  ==========================================================
``clk``   0.889 ns   Every port except APB; scan shift at 10 ns
``pclk``  10 ns      APB, asynchronous to ``clk``; scan shift at 10 ns
========  =========  ==========================================================

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, may be asserted and released at any time, and are synchronized
inside the block by two flip-flops of their own clock, after which they act as
synchronous resets. ``presetn`` must be held for at least four ``pclk`` cycles.
``rst_n`` must be held for at least 16 ``clk`` cycles (14.2 ns), longer than one
``pclk`` period, because the APB side sees the core reset through its own
synchronizer and resends the configuration when it ends. A shorter core reset
can fall between two ``pclk`` edges and leave the core on its defaults.
``pclk`` may stop between APB accesses, except during a core reset.

Let edge A be the first rising ``clk`` edge at which ``rst_n`` is sampled low.
The reset takes effect at edge A+2. Everything stored or in flight is lost at
that edge, including any segment, request or beat that a port transferred at
an edge up to and including A+2, and the outputs show their reset values from
edge A+2 on.

Let edge R be the first rising ``clk`` edge at which ``rst_n`` is sampled high
again. Edge R+2 is the first normal edge. A receive segment sampled at edge
R+2 or later is accepted, and ``sch_reqk_ready`` is driven high from edge R+2,
so the first request can be accepted at edge R+3. The same rules hold for
``presetn`` and ``pclk``: an access whose setup phase is sampled at edge R+2
of ``pclk`` or later completes normally, and ``pready`` stays low before it.

Ports
-----

Every output is driven by a flip-flop. Every input goes straight into a
flip-flop, except ``egk_ready``, which acts in the same cycle (see Egress).
``k`` is the lane or stream number, 0 or 1.

Receive, west edge (lanes 0 and 1, no backpressure)

=================  ===  =====  =================================================
Port               Dir  Width  Meaning
=================  ===  =====  =================================================
``rxk_valid``      in   1      A segment is present in this cycle
``rxk_data``       in   256    Segment data, byte 0 in bits 7:0
``rxk_channel``    in   CW     Channel
``rxk_sop``        in   1      First segment of a packet
``rxk_eop``        in   1      Last segment of a packet
``rxk_bytes``      in   5      Valid bytes less one (31 for a full segment)
``rxk_error``      in   1      Receive error flagged for this segment
=================  ===  =====  =================================================

Flow control, west edge

=============  ===  =====  =====================================================
Port           Dir  Width  Meaning
=============  ===  =====  =====================================================
``fc_xoff``    out  16     XOFF of channels ``16*fc_slot`` to ``16*fc_slot+15``
``fc_slot``    out  3      Calendar slot shown in this cycle
=============  ===  =====  =====================================================

Scheduler, east edge

=====================  ===  =====  =============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  =============================================
``sch_reqk_valid``     in   1      Dequeue request on lane k
``sch_reqk_channel``   in   CW     Channel to dequeue
``sch_reqk_ready``     out  1      Lane k accepts a request in this cycle
``sch_pktk_valid``     out  1      One packet has been released
``sch_pktk_channel``   out  CW     Channel of the released packet
=====================  ===  =====  =============================================

Egress, east edge (streams 0 and 1)

=================  ===  =====  =================================================
Port               Dir  Width  Meaning
=================  ===  =====  =================================================
``egk_valid``      out  1      A beat is presented
``egk_ready``      in   1      The beat is taken when valid and ready are high
``egk_data``       out  256    Segment data (zero on empty and closing beats)
``egk_channel``    out  CW     Channel of the request that this beat answers
``egk_sop``        out  1      First beat of a packet
``egk_eop``        out  1      Last beat of a packet
``egk_bytes``      out  5      Valid bytes less one, as received
``egk_error``      out  1      Error (as received, or set by truncation)
``egk_empty``      out  1      Empty reply: the channel had no released packet
=================  ===  =====  =================================================

APB and test, south edge

=============  ===  =====  =====================================================
Port           Dir  Width  Meaning
=============  ===  =====  =====================================================
``pclk``       in   1      APB clock
``presetn``    in   1      APB reset, active low
``psel``       in   1      APB select
``penable``    in   1      APB enable (access phase)
``pwrite``     in   1      Write access
``paddr``      in   12     Byte address; bits 1:0 are ignored
``pwdata``     in   32     Write data
``prdata``     out  32     Read data, valid with ``pready``
``pready``     out  1      Access completes in this cycle
``pslverr``    out  1      Access failed, valid with ``pready``
``scan_en``    in   1      Scan shift enable; 0 in functional mode
``scan_in``    in   16     Scan chain inputs
``scan_out``   out  16     Scan chain outputs
``clk``        in   1      Core clock
``rst_n``      in   1      Core reset, active low
=============  ===  =====  =====================================================

Receive and framing
-------------------

A segment is taken in every cycle in which ``rxk_valid`` is high. Lane 0 is
older than lane 1 in the same cycle, so when both lanes carry one channel, lane
0's segment is processed first and precedes lane 1's in the packet.

Every channel has a framing state, closed after a core reset. For each segment,
in order:

1. A channel number of ``CHANNELS`` or more: the segment is dropped
   (``DROP_FRAMING``).
2. SOP on an open channel: the open packet is closed as truncated (below), then
   the segment starts a new packet.
3. No SOP on a closed channel: dropped (``DROP_FRAMING``).
4. No SOP on a dropping channel: discarded (``DROP_DISCARD``); with EOP the
   channel becomes closed.
5. Otherwise the segment is stored if the buffer can take it. With SOP the
   channel becomes open, with EOP it becomes closed (SOP and EOP together make a
   one-segment packet).

A segment that cannot be stored is dropped, counted by cause: ``DROP_NO_ROOM``
when no eligible bank has a free segment, ``DROP_LINK_QUEUE`` when its link
update cannot be queued. When both causes hold, the drop counts as
``DROP_NO_ROOM``. When both lanes need room and only one segment can be
placed, lane 0 is stored and lane 1 is dropped. A segment with ``rxk_error``
set is stored like any other and leaves with ``egk_error`` set.

Link updates go through one write queue of 8 entries per bank, which retires
one entry at every edge while it holds one. A stored segment needs one entry in
the queue of its channel's tail, unless that tail has already been read for
egress (always the case when the channel is empty, and possible before then
when the other lane's walk reads a newer packet of the channel first). An SOP
that cannot become a head at once, because two unclaimed packets' heads are
held on its channel or a head is still being looked up after a claim, also
needs one entry in the queue of the newest packet's first segment. When the
newest packet's only segment is the tail that the SOP links behind, that
tail's own entry names the SOP, so the SOP needs no second entry. A segment
is decided in the cycle that ends at edge E = C+2, where C is the edge that
captured it, and its entries enter at edge E+1, one edge after those of the
cycle before. It is dropped as ``DROP_LINK_QUEUE`` when the queue would
then hold more than 8 entries, counting the entries that entered at E, those of
lane 0 of its own cycle, and the one entry that retires at each of the edges E
and E+1 while the queue holds one.

A dropped segment (rules 1, 3 aside) truncates its packet. If part of the packet
is stored, its last stored segment gets EOP and error set, the packet is
complete, and ``TRUNCATED_PACKETS`` counts it. The channel becomes dropping,
unless the dropped segment had EOP, in which case it becomes closed. A packet
closed by rule 2 is truncated in the same way. If nothing of the packet is
stored, nothing is delivered for it.

While at least six banks have free segments, two segments are stored every
cycle, apart from the link-queue drops described under Bank assignment after
reset; the write side never stalls. With fewer, a segment can be dropped
(``DROP_NO_ROOM``) while another bank still has room, because two banks can be
read and two were chosen in the cycle before. A segment is freed when it is read for egress.

Bank assignment after reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The buffer is eight banks of 256 segments. Segments are given to banks with
the fewest tails first, then the most free segments, ties going to the lower
bank number, among the banks that are not read and were not chosen in the
previous cycle. A bank's tails are the channels whose last stored segment lies
in that bank and has not yet been read for egress. These are the channels whose
next stored segment needs an entry in that bank's link write queue. A bank
with fewer than 16 free segments, or with at least 16 fewer free segments than
some other bank, comes after every bank that is neither, and among such banks
only the free count and the bank number decide. The second condition keeps the
free counts close together, so that the last free segments of a fill with no
reads are spread over several banks and can still be taken two a cycle. The choice in the cycle
that ends at edge E+2 uses both counts as they stand after edge E, which
include every segment decided in a cycle ending at E or earlier and every
segment read at E or earlier.

After a core reset, with no reads in progress and stored segments at least two
cycles apart, the bank of every stored segment therefore follows from the
counts of all earlier segments. The n-th stored segment (n = 0, 1, 2, ...) is
in bank ``n mod 8`` when every segment starts a channel that holds nothing
else, or when all of them are on one channel. In mixed patterns it is not. With
channel A's segment in bank 0 and channel B's in banks 1 to 7, the next new
channel goes to bank 1, which holds no tail, and not to bank 0.

A link write queue fills when the next segments or SOPs of many channels link
into one bank, two a cycle, and ``DROP_LINK_QUEUE`` then occurs although the
buffer has room. This happens in two ways. Near full, while free room is
confined to one bank, the tails of new channels gather there, and later both
lanes carry those channels after reads have made room elsewhere. The first
segments of the newest packets of many channels can also lie in one bank while
their tails are elsewhere, since the bank order counts tails only, and SOPs on
those channels that cannot become heads then write next-packet fields there.

Packets, release and notification
---------------------------------

A packet is released to the scheduler when its EOP (or the EOP set by
truncation) is stored. A packet is released at edge C+3, where C is the edge
that captured its last segment or the segment that truncated it. An open packet is released earlier when its channel is
in XOFF and either the channel holds at least ``FC_CAP`` segments, or no
complete packet is unclaimed anywhere in the buffer. This is checked in every
cycle, so it also applies to a packet whose SOP arrives after its channel
entered XOFF. A packet released early leaves cut-through (see Egress).

Every released packet gets exactly one notification: one cycle with
``sch_pktk_valid`` high and ``sch_pktk_channel`` naming its channel. Up to two
notifications are sent per cycle. Notifications waiting on several channels are
sent in round-robin order over channels, and the two lanes may name the same
channel in one cycle. When no other notification is waiting, a packet's
notification is launched at most 6 cycles after the edge that captured its last
segment (or after the cycle in which it was released early). A scheduler that
requests a channel only as often as it was notified never gets an empty reply.

Dequeue requests
----------------

A request is accepted at an edge where ``sch_reqk_valid`` and
``sch_reqk_ready`` are both high. It names a channel and claims that channel's
oldest released packet not yet claimed. A request accepted at edge t claims
from the packets released by edge t. A claim that waits for a lookup claims
from those released by the edge at which it is made. The packets of lane k's requests leave
on stream k, whole and in the order of the requests. Packets of one channel
leave in the order in which they were stored, across both lanes.

When both lanes request one channel in the same cycle, lane 0 claims the older
packet. A request for a channel that has no released unclaimed packet (or a
channel of ``CHANNELS`` or more) is answered, in its place in the lane's order,
by one empty beat. A lane's ready is registered. It is high when the lane
holds at most one request not yet claimed and at most two requests and claimed
packets not yet started by the walk, taken together, so ready can stay high
for a few cycles while the walk or the output buffer is busy. While its stream
is stalled a lane may take several more requests, and how many is free. A
request may be withdrawn, or its channel changed, before it is accepted.

A claim waits at most 14 cycles for the channel's next packets to be looked
up, counted from the cycle in which its request becomes the oldest unclaimed
request of its lane. A claim that leaves its channel with an unclaimed packet
whose first segment is not yet known starts one of two lookups, unless one
already runs on the channel. When both are busy on other channels, it waits
until one of them has read its next link entry, and the claim of the older
request goes first. With three or more packets on every requested channel the
two lanes together therefore take about 0.65 to 1.0 requests a cycle,
depending on the link banks of the requested packets, and about 0.5 when both
request one channel.

Egress
------

Each stream carries one beat per cycle in which ``egk_valid`` and
``egk_ready`` are both high. A beat with ``egk_valid`` high and ``egk_ready``
low is held unchanged until taken. Any pattern of ``egk_ready`` is allowed, and
no beat is lost or repeated.

==============  =====  =====  =====  =======  =======  =========  ============
Beat            sop    eop    empty  error    bytes    data       channel
==============  =====  =====  =====  =======  =======  =========  ============
Packet segment  first  last   0      as kept  as kept  segment    request's
Empty reply     0      0      1      0        0        0          request's
Closing beat    0      1      0      1        0        0          request's
==============  =====  =====  =====  =======  =======  =========  ============

A packet released early may be claimed while it is still open. Its walk then
sends each stored segment and waits at the tail for the next one, so beats of
such a packet can be spaced by any number of cycles. If the packet is truncated
after its stored tail has already been sent, the stream sends one closing beat
to end it.

Latency
^^^^^^^

Dequeue latency is counted in clock edges from the edge that accepts the
request to the edge that launches the first beat, which is the edge after which
``egk_valid`` is first high with that beat. It is 7 for every bank, for packets
and empty replies alike, when the lane is idle, the stream's output is empty and
ready, the packet is released and its first segment's bank is not read by the
other stream in the same cycle. In bench terms, a request accepted at sampling
edge t gives ``egk_valid`` high at sampling edge t+8. Back-to-back packets on one
stream leave no idle cycle when their requests are waiting, while neither the
other stream nor a lookup reads the same link bank and the other stream does not
read the same data bank. Otherwise a packet start is delayed, by at most 5
cycles at its link bank and 1 at its data bank.

Flow control
------------

Every channel has an XOFF state, set during a core reset. The threshold is

``threshold = max(1, min(FC_CAP, free >> FC_SHIFT))``

where ``free`` is the number of free segments. A channel enters XOFF when its
segment count (stored segments not yet read for egress) is at least the
threshold, and leaves it when the count is below
``max(1, threshold - FC_HYST)``. An empty channel therefore always leaves XOFF.
XOFF follows the counts with a delay of at most 4 cycles. A segment captured
at edge C enters its channel's count and the free count at edge C+3, and
leaves them when it is read, 3 or more edges before its beat is launched.
``fc_xoff`` shows the XOFF state of the edge before.

The calendar shows slot ``fc_slot`` in each cycle, counting from 0 to
``ceil(CHANNELS/16) - 1`` and wrapping. Bit i of ``fc_xoff`` is the XOFF state
of channel ``16*fc_slot + i``, and is 1 for a channel number of ``CHANNELS`` or
more. During a core reset ``fc_xoff`` is all ones and ``fc_slot`` is 0. From edge
R+2 on (see Clocks and resets), the calendar shows slot 1 at edge R+2, slot 2
at R+3 and so on, and every channel below ``CHANNELS`` shows XOFF clear until
its count first reaches the threshold.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read 0 and ignore
writes. An access to an address not listed, or a write to a read-only register,
completes with no wait state and ``pslverr`` set, changes nothing, and a read
then returns 0.
Configuration accesses complete with no wait state (``pready`` high in the first
access-phase cycle).

======  =====================  ======  =============  ===========================================
Offset  Name                   Access  Reset          Contents
======  =====================  ======  =============  ===========================================
0x000   ``ID``                 RO      0x5042_0001    Block identifier
0x004   ``PARAMS``             RO      see contents   [7:0] CHANNELS, [11:8] 8 banks, [27:16] 2048 segments
0x008   ``STATUS``             RO      0              [0] core in reset, [1] configuration transfer in flight, also set during a core reset and until the core has taken the resend
0x010   ``FC_CAP``             RW      256            [11:0] static per-channel cap, in segments
0x014   ``FC_SHIFT``           RW      2              [3:0] free-segment fraction, as a right shift
0x018   ``FC_HYST``            RW      8              [11:0] XOFF hysteresis, in segments
0x100   ``STORED_SEGMENTS``    RO      0              Segments stored
0x104   ``DROP_FRAMING``       RO      0              Segments dropped by framing or channel range
0x108   ``DROP_NO_ROOM``       RO      0              Segments dropped for lack of an eligible bank
0x10C   ``DROP_LINK_QUEUE``    RO      0              Segments dropped for lack of a link queue entry
0x110   ``DROP_DISCARD``       RO      0              Segments discarded after their packet was truncated
0x114   ``TRUNCATED_PACKETS``  RO      0              Stored packets closed with EOP and error
0x118   ``SENT_PACKETS``       RO      0              Beats taken with eop, empty replies excluded
0x11C   ``SENT_SEGMENTS``      RO      0              Packet-segment beats taken
0x120   ``EMPTY_REPLIES``      RO      0              Empty-reply beats taken
0x124   ``FREE_SEGMENTS``      RO      2048           Free segments now
0x128   ``LINK_QUEUE_PEAK``    RO      0              Highest occupancy of any link write queue (0 to 8)
======  =====================  ======  =============  ===========================================

The statistics (0x100 to 0x128) are counted in the core domain, wrap at 2^32,
and are cleared by a core reset only. A counter counts an event within 4
cycles of the port edge that shows it. Reading one sends a snapshot request to
the core, and ``pready`` stays low until the value is back, at most 8 ``pclk``
cycles. The value is the counter at some instant during the wait.

A configuration write reaches the core within 3 ``pclk`` cycles after the
access completes. The three configuration fields cross together, so the core
never uses a mix of old and new fields of one write.

Resets alone
^^^^^^^^^^^^

A core reset alone empties every queue, frees every segment, returns every
channel to closed and XOFF, clears the statistics, drops any notification not
yet sent, and holds ``sch_reqk_ready`` low, ``egk_valid`` low,
``sch_pktk_valid`` low and ``fc_xoff`` all ones. Beats not yet taken are lost.
The APB registers keep their values. During the reset the core uses the default
configuration, and the APB side sends the whole configuration across again
when the reset ends, so the register values are in force within 3 ``pclk``
cycles plus 3 ``clk`` cycles after edge R. While the APB side sees the core
reset (``STATUS[0]``), a statistics read completes with ``pslverr`` set and
``prdata`` 0, including one that was already waiting, and an answer that
arrives after its access has ended is discarded. Configuration accesses
complete normally during a core reset.

An APB reset alone returns ``FC_CAP``, ``FC_SHIFT`` and ``FC_HYST`` to their
defaults, and the core takes up the defaults within 3 ``pclk`` cycles after the
reset ends, whatever configuration writes came before. Traffic continues. An
access whose setup phase is sampled before edge A+2 of ``pclk`` completes, and
a write among them is then replaced by the defaults. One set up during the
reset completes after it ends and takes effect. While ``presetn`` is asserted
the core may run on the configuration from before the reset, also one from
before a write that completed in the last 3 ``pclk`` cycles before edge A+2,
and also after a core reset that ends meanwhile.

Where requests meet
-------------------

=======================================================  ==========================================================
Case                                                     Outcome
=======================================================  ==========================================================
Both receive lanes on one channel in one cycle           Lane 0 first, then lane 1, against the framing state
Only one segment can be placed, both lanes need one      Lane 0 stored, lane 1 dropped (``DROP_NO_ROOM``)
Both request lanes on one channel in one cycle           Lane 0 claims the older packet, lane 1 the next one
Third claim on a channel within the lookup time          Waits in its lane, at most 14 cycles
Enqueue and dequeue of one channel in one cycle          Both take effect; packet order is the stored order
Request for a channel with no released unclaimed packet  One empty beat, in order on its stream
Request for a channel still receiving its open packet    Claims it only if released early; otherwise empty beat
Two notifications in one cycle                           Any two waiting channels, possibly the same one twice
Truncation after a walked tail was sent                  Closing beat on that stream
Statistics read during a core reset                      Completes with ``pslverr``, ``prdata`` 0
Configuration write during a core reset                  Completes; in force after the reset as above
Access in the first cycle after either reset ends        Accepted (receive at edge R+2, request and APB likewise)
APB read and counter update in the same cycle            Either value may be returned
=======================================================  ==========================================================

Throughput
----------

Writes sustain two segments per cycle (576 Gb/s) while at least six banks have
free segments, apart from the link-queue drops described under Bank assignment
after reset.
Under a workload uniform over every channel, with packet lengths uniform from 1
to 47 segments, sent in Interlaken bursts of 64 bytes or more by a transmitter
that obeys XOFF, both egress streams always ready and the scheduler requesting
from its notifications, reads average at least 1.7 segments per cycle.
