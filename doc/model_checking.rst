Model checking of the queue and link protocol
=============================================

The queue manager, the link store and the two walk engines share one data
structure: a linked list of segments per channel, with the head, second head,
newest packet and tail held in flops and the next pointers held in the link
SRAMs behind an eight-entry write queue per bank. The ingress looks up every
segment's channel in the cycle after capture and registers the lookup, decides
the segment in the cycle after that and registers the decision, and the queue
manager and the link store apply it one cycle later. On the dequeue side a
claim is registered one edge after its request, and the walk reads and frees
the list from the edge after that. The rules about which unit sees which
update in which cycle therefore decide whether a list stays intact. We checked
these rules with two Murphi models before the queue manager was written, again
after the lookups were pipelined for the 889 ps clock (`Second ingress
stage`_), again after the claims were registered ahead of the walks
(`Registered claims`_), again after the lookup got a register stage of its
own (`Lookup stage`_), again after the refill engines began to run
alongside the claims and an SOP behind a one-segment packet stopped writing a
next-packet field (rules 12 and 25), and again after commit ae15fb1 freed an
engine in every cycle of its link data (rule 12). Both models run under
``make model`` with rumur.

The rules in `Rules for the RTL`_ are binding for ``pb_queue_manager``,
``pb_link_store``, ``pb_write_allocator`` and ``pb_dequeue``. Where they
refine the architecture or the design review, they win. Four of them changed
the plan, and `Findings`_ lists those.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Model
     - Contents
     - Size
   * - ``model/pipeline.m``
     - The pipeline cycle by cycle: free bitmap and one-cycle-old free index
       per bank, allocator register, bank priority, lookup stage with the
       view of both lanes, second ingress stage with the decisions of both
       lanes, data store, link SRAM
       with its write queue and bypass, per-channel queue-manager state,
       tail-read flag, XOFF and early release, request registers with the
       cycles each head has waited, packet
       registers of the registered claims, two refill engines with their
       result registers, walk engines with their tail copies, address queues,
       read scheduler registers
     - 2 channels, 2 banks (3 segments: two in bank 0, one in bank 1), link
       write queue of 2 entries, address queue of 2, both receive lanes and
       both request lanes, at most 3 packets per run
   * - ``model/messages.m``
     - Messages between the ingress lookup and decision, the queue manager,
       the link store, the data reads and the walk engines, every unit a
       state machine that takes one message per step in any order the queues
       allow. A message that the receiving state does not expect is an error
     - 2 channels, 2 banks (3 segments), link write queue of 2, lookup
       stage of 4 lookups, second ingress stage of 4 decisions, walk message
       queue of 2, beat queue of 1, both lanes, at most 3 packets

Pipeline model
~~~~~~~~~~~~~~

One rule fires per clock cycle. It reads every register as registered at
edge t, computes the logic of the cycle and registers the results at edge
t+1. The environment chooses, per cycle, the two receive segments, the two
scheduler requests and whether one egress stream is stalled (the credit
loop, seen from the read scheduler). The receive segments enter the lookup
directly, because the capture register only adds a fixed delay. A segment
looked up in the cycle before edge t+1 then goes through these steps:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - When
     - Write side
     - Dequeue side
   * - Cycle before edge t+1
     - Lookup of tail, tail-read flag, heads and counts, through the bypass
       of the decisions registered at edge t (rule 18). A tail whose data is
       read at edge t+1 is taken as read (rule 24)
     - Walk link-read results. Read scheduler pick. Refill results
       registered at edge t written into the heads. Walks take the claims
       registered at edge t. Claims, after the queue manager has applied the
       decisions registered at edge t, and refill engine starts. Refill link
       data registered as results. Link read port arbitration
   * - Edge t+1
     - View in the lookup stage
     - Claims in the packet registers. Link reads launched, address queue
       entries at a read's first try, data reads registered. Walk tail
       copies from the queue manager's state after the cycle's update. Data
       SRAM read of the reads registered at t, count falls, bitmap bit set
       free, tail-read flag set
   * - Cycle before edge t+2
     - Decision from the lookup stage and framing, through the bypass of the
       decisions registered at edge t+1 (rule 18). Bank selection.
       Link-queue reservation
     - Claims after the queue manager has applied the decisions registered
       at edge t+1
   * - Edge t+2
     - Decision in the second ingress stage, segment in the allocator
       register and masked from the free search, framing state
     - A tail read at this edge was not seen by the decision (rule 6)
   * - Cycle before edge t+3
     - Queue-manager update from the second stage. The SOP's head decision
       is made again (rule 20), and a walk at the tail is handed the segment
     - Claims after that update
   * - Edge t+3
     - Data SRAM write, bitmap bit cleared, link writes queued, new tail,
       count incremented, queue manager's open flag
     - Data SRAM read of the reads registered at t+2

The claims of two cycles (before edges t+1 and t+2) fall between the lookup
and the update without being seen by either stage. The framing state is kept
as the decision leaves it, because it changes only with the decisions, so the
lookup and the decision's bypass would give the same.

A claim looked up in the cycle before edge 1 is registered in its lane's
packet register at edge 1. The walk takes it in the next cycle and launches
the first link read at edge 2, the walk's result arrives in the next cycle,
and the read scheduler registers the data read at edge 3 for the SRAM read at
edge 4, as in the plan's latency table. A freed segment is seen by the free
index one edge after its read, so it is chosen again at the earliest in the
cycle before the second edge after its read.

Message model
~~~~~~~~~~~~~

Every rule is one atomic step of one unit: a receive lookup (the view of
the channel put into the lookup stage), a decision of the oldest lookup
(allocation of the lowest free segment, framing, link-queue reservation, and
the decision put into the second ingress stage), a queue-manager update that
applies the oldest decision of that stage (link writes into the bank's queue,
tail, counts, head decision, release, hand-over or closing message to a walk
at the tail), a link SRAM write retiring a queue entry, a claim, a refill
result taken as a head, an early release, a walk's link read answered by the
link store together with the queue manager's tail compare, a walk taking its
next
message, and a data read of a stream's oldest beat.

With the lookup stage, five decisions can be made between a lane 1 lookup's
read of the queue manager and its own decision: the two registered at the
start of the lookup's cycle, the two of the lookup stage, and lane 0 of its
own cycle. A deeper second stage alone would still let the decision see
every claim and data read up to its own step, so the model splits the lookup
from the decision. A lookup takes the queue manager's state overlaid by every
decision in the second stage, together with the free bitmap, into the lookup
stage. The decision of the oldest lookup adds the decisions made since that
lookup (both bypasses of rule 18 at once), and its own decision is added to
every lookup behind it. It reserves link queue entries against the queue
plus the writes still in the second stage. A lookup enters only while the
second stage holds at most two decisions and the lookup stage at most three
lookups, and a decision enters the second stage only while it holds at most
three. These are the pipeline's bounds for lane 1, and lane 0 gets the same
bounds, which only adds orders. Claims, refills, data reads and walk steps
can fall between a lookup, its decision and its update in any order. The
messages to a walk travel in one in-order queue, so a reply, a hand-over and
a closing message arrive in the order they were sent. A claim reaches its
walk as a message in that queue, which also stands for the lane's registered
claims, so registering the claims ahead of the walks left the message order
as it was.

Five things stay atomic or ordered because the pipeline makes them so. The
data read, the free and the tail-read flag are one event. A refill read is
answered when it is issued. The pipeline launches the read of an unclaimed
packet at the next edge, before anything can free it, and the read of a
claimed packet within the bound of rule 12, before its walk can free it. A
decision does not choose a segment whose link entry a decision still in the
stage is going to
write, because a freed segment is chosen again at the earliest in the cycle
before the second edge after its read, while a decision waits in the stage
for one edge. For the same reason a decision does not choose a segment that
was freed after its lookup, since the lookup sees the reads up to the edge
that ends its cycle. A segment chosen after a lookup is not read before that
lookup's decision, because its data read comes at least three edges after
its own decision (a hand-over at its update, the link read at the next edge
and the data read two edges later).

Checks
~~~~~~

Both models check the same six properties, and the pipeline model checks
two more about the request lanes (the last two rows).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Property
     - How it is checked
   * - Ownership
     - A ghost owner per segment (free, in flight from the choice to the
       queue manager's update, stored for channel c). The free bitmap (less
       the allocator register), the segment counts, the tail metadata and
       the link entry of every stored segment that is not its channel's tail
       are compared with it in every state. No lookup may decide a link write
       for a segment that was already free when the lookup started
   * - Data
     - The data store holds the owner written at the write edge, and is
       undefined from the free on. Every data read must find the segment
       stored and written for its current owner
   * - Order
     - A ghost list of every channel's packets and segments. Every claim must
       take the channel's oldest unclaimed released packet, an empty reply
       is allowed only when no released packet waits, every beat a walk
       issues must be the ghost successor of the one before with the right
       EOP and error flags, and each stream issues its beats in queue order.
       Every refill result must be the ghost successor packet of the entry it
       reads, and that entry must have its next pointer written
   * - Refill
     - A channel with unclaimed packets and no known head (a registered
       result counts as one) has a refill engine or, in the message model, a
       refill read in flight. No SOP becomes a head while an engine runs on
       its channel, a result never meets two valid heads, and the pipeline
       runs at most one engine per channel
   * - Head decision
     - An SOP that took a head at its decision must be a head at the update
       (rule 20). A next-packet field written for an SOP that became a head
       at the update is marked in the ghost state, and no refill read may read
       a marked field
   * - Deadlock
     - Pipeline: once the environment has been quiet for 8 cycles, every
       queue is empty, every refill engine rests, every claim is served, and
       every walk has ended or waits at the tail of an open packet for the
       receiver. Messages: from
       every state, a state with every walk ended or waiting at an open tail
       and every queue empty is reachable (rumur ``liveness``), and no state
       other than the intended idle state lacks a successor
   * - Request order
     - Pipeline only. No claim or empty reply of a channel may be made while
       the other lane holds an older unclaimed request for that channel. The
       older request is the one that has waited longer, with lane 0 first on
       a tie
   * - Claim wait
     - Pipeline only. Each lane counts the cycles in which its request is
       waiting to be claimed, and the count must never exceed 14, the bound
       of the interface specification. The count starts when the lane's
       packet register has room (`What the models leave out`_)

Each model also has ``cover`` statements for the collisions it must reach.
A cover that is never reached fails the run, so a model that has been cut
down too far cannot pass by checking nothing. The pipeline covers both lanes
claiming one channel in one cycle, a claim and an SOP on one channel in one
cycle, a tail linked at the edge of its own data read, a tail read while
older segments of its channel are unread, a segment handed to a walk in the
cycle its link read of the tail returns, a truncation in that cycle, a
closing beat, a refill result written into the heads, a refill result taken
from the next pointer of an entry with EOP, a claim that takes a refill result
in the cycle it lands, a claim while a refill engine runs on its channel, a
claim that waits for a refill result, an older lane 1 head that claims
before lane 0, an SOP named only by the EOP link of a
one-segment packet, an early release, an empty reply to lane 1 behind lane 0,
a drop for lack of a bank, and a link write that enters its queue after its
segment was read. It also covers a walk that takes a registered claim in the
cycle its packet ends, a claim while the lane's walk is busy, an address
queue entry that goes in ahead of its link read, and a tail read at the edge
that ends its lookup's cycle. The message model also covers a claim that takes
a refill result as it lands, a claim while a refill read is in flight, a
refill result from an entry with EOP, an SOP behind a one-segment newest
packet that writes no next-packet field, a decision that sees a decision made
after its lookup, a segment
freed after a lookup and left to a later decision, and a tail read between a
lookup and its decision.

Rules for the RTL
-----------------

Link store
~~~~~~~~~~

1. A link read launched at edge t returns the link SRAM word overlaid by
   every write of that bank's queue registered at or before edge t, oldest
   first, so the newest write of an entry wins. This includes the write that
   the link SRAM performs at edge t. The SRAM returns the word from before
   that write, so the bypass must keep the retiring entry visible until edge
   t+1. A write queued at edge t is therefore seen by a link read launched
   at the same edge (this is what a refill read relies on in rule 10).

2. A write queue retires its oldest entry at every edge at which it is not
   empty. A decision's link writes enter the queue one edge after those of
   the decisions registered at the start of its cycle (rule 17). The decision
   therefore takes the occupancy after this edge's retire plus those
   registered writes, and its room is eight less that occupancy, plus one if
   the occupancy is not zero (the retire at the edge where its own writes
   enter), less the reservations already made in this cycle (lane 0 before
   lane 1). For example, a queue holding 7 entries with 2 registered writes
   gives an occupancy of 8 and a room of 1. An SOP behind a one-segment
   newest packet reserves one entry (rule 25).

3. Each link SRAM takes one read per cycle. Refill reads go first, then walk
   0, then walk 1. A read's address queue entry goes in at its first try when
   the queue has room. A walk that loses its bank keeps its address and its
   entry and tries again in the next cycle, and a walk whose entry is not in
   yet waits while its address queue is full.

Write side
~~~~~~~~~~

4. A bank is eligible at a decision only when its free index is valid, it is
   not read at the SRAM edge of this write, and it was not chosen in the
   previous cycle (DR-1). The two writers never get one bank.

5. The previous tail T is linked to the new segment only while T's data has
   not been read. Each channel has a tail-read flag, set at the data-read
   edge of the segment equal to the channel's registered tail and cleared at
   the edge at which the queue manager registers a new tail. The lookup uses
   the flag as registered at the start of its cycle, set for a tail whose
   data is read at the edge that ends the cycle (rule 24), and cleared by a
   stored segment of the channel in the decisions registered at the start of
   the cycle. The decision clears it again for a stored segment in the
   decisions registered at the start of its own cycle (rule 18), and lane 1
   always links to lane 0's segment of the same channel and cycle. This
   replaces the segment-count test of DR-5 (scenario 1).

6. A decision in the cycle before T's data-read edge comes from a lookup
   that saw the flag clear, so it links T, and a link write for T is queued
   one edge after the edge at which T is freed. This entry is harmless and
   must not be suppressed. T can be chosen again at the earliest in the cycle
   before the second edge after it was freed, and its next owner writes T's
   link entry when T's successor is applied, at the third edge after the free
   at the earliest, so that write is queued behind the stale entry in the
   same in-order queue.

7. The segment count falls, and the bitmap bit is set free, at the data-read
   edge (DR-5). The count feeds flow control and the early release, and it
   does not decide linking.

8. An SOP becomes a head only when every unclaimed packet of its channel is
   already held in a head, that is, when the unclaimed packets equal the
   valid heads and fewer than two heads are valid. Otherwise, including while
   a refill is in flight, it writes the next-packet field of the newest
   packet's first segment (scenario 6), or leaves the SOP to the tail's link
   entry (rule 25). Decision 6's "both heads valid" is read this way. The
   decision decides this from the lookup stage for the
   link-queue reservation, and the queue manager decides it again at the
   update (rule 20).

9. A continuation segment (no SOP) that arrives after its channel's tail was
   read is handed to the walk at the tail (rule 13) and is not linked. The
   hand-over is made when the queue manager applies the decision. The models
   check that such a walk always exists then.

Queue manager in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

10. Within one cycle the queue manager applies the enqueues registered in
    the second ingress stage first, lane 0 then lane 1, and then the claims,
    lane 0 then lane 1. A claim therefore sees the heads as changed by the
    SOPs applied in this cycle, and the refill decision counts them. When an
    SOP writes the next-packet field of a head packet in the same cycle as a
    claim moves that packet up, the refill read launched at the next edge
    sees the write through rule 1 (scenario 4).

11. Claims use the released-packet count as registered at the start of the
    cycle, less the claims already made in this cycle. A packet released in a
    cycle (EOP stored, truncation or early release) can be claimed from the
    next cycle, and a request looked up in the same cycle gets an empty reply.

12. Per channel the queue manager holds the number of unclaimed packets and
    the number of valid heads. A claim that leaves a packet without a known
    head, counting the SOPs of this cycle that write a next-packet field,
    starts one of the two refill engines on its channel, unless one runs
    there already. Its chain end is the newest known head before the
    cycle's claims, which is a claimed packet X when the claims take every
    head. The engine is set at the claim's edge and launches its read of the
    chain end's next-packet field at the next edge at which it wins the
    link port. The link data arrives in the following cycle and is
    registered as a result, which the update of the cycle after writes into
    the heads. Lookups, the SOP head rule and the claims count a registered
    result as the channel's newest head, so a claim takes a result in the
    cycle it lands, and not earlier from the link data (fault case
    ``earlyclaim``). Claims of a channel go ahead while its engine runs and
    start no second engine there.

    An engine is free when it rests or in the cycle of its link data,
    whatever its channel, and the lane whose head request is older takes it
    first (engine 0 before engine 1). The link data of that cycle is
    registered as a result and lands as a head even when a claim takes the
    engine, so the take loses no lookup. An engine that is not taken reads
    on from the result when the cycle's claims leave its channel no other
    known head and a packet is left to look up behind the result (the
    registered unclaimed packets exceed the heads by two, or an SOP of the
    channel is applied in the cycle). Otherwise it stops at that edge (fault
    case ``enginemore``). A claim that finds no engine free waits in its
    lane register. Claims are decided older head first, lane 0 on a tie, so
    that the claims of one channel follow the order of its requests across
    the lanes (fault case ``newerfirst``).

    The walk of a claimed X can read and free X from the fourth edge after
    the request edge. A freed X is chosen again at the earliest for the
    sixth edge and its link entry is rewritten from the seventh, so a refill
    read of X must be launched by the sixth edge after the request edge
    (scenario 5). The engine tries its first read in the cycle after the
    claim's edge, so the read launches at the second edge at the earliest,
    and the RTL asserts a wait of at most three cycles, one less than the
    rule allows. A claim that finds released packets but neither a valid head
    nor a result waits in its lane register.

Walk engines
~~~~~~~~~~~~

13. When the segment a walk reads is the channel's tail (address equal to
    the registered tail), the walk takes the metadata from the queue manager
    instead of the link entry. If the tail has EOP, the packet ends.
    Otherwise the walk issues the beat with ``eop=0`` and is at the tail from
    the cycle in which its link read of the tail returns. While a walk is at
    the tail of channel c, in every cycle:

    - The first continuation segment of c that the queue manager applies is
      handed to it, and its next link read is of that segment, at the
      following edge.
    - A truncation of c (a drop, or an SOP on the open channel) closes it
      with the closing beat of decision 1.
    - If the registered tail metadata shows EOP, it sends the closing beat.

    The hand-over and the closing apply already in the cycle in which the
    link read of the tail returns. The queue manager's update can see this
    from registers, since a walk is at the tail when its registered address
    equals the registered tail and the tail has no EOP (scenario 3).

14. A walk never reads the link entry of a segment it has already issued. A
    second read after the tail moved can be delayed by a link port conflict
    until the segment was read, freed and given to another channel, so the
    next segment of a cut-through packet always comes from the queue manager.

Dequeue side
~~~~~~~~~~~~

15. At most one data read per bank per edge, and streams 0 and 1 alternate
    when both queue heads need one bank. A data read never meets a write of
    its bank at the same edge (rule 4 and the read mask), and a segment's
    first possible read is the edge after its write.

16. Early release is evaluated every cycle from the registered count, the
    registered XOFF bit and the registered flag "a complete packet is
    unclaimed somewhere", for the packet that is open after the enqueues
    that the queue manager applies in the cycle.

Second ingress stage
~~~~~~~~~~~~~~~~~~~~

17. The lookup in the cycle before edge t+1 registers each lane's view of
    its channel in the lookup stage at edge t+1. The decision in the cycle
    before edge t+2 decides each lane from that view (stored or dropped, head
    or next-packet write, truncation, link writes) and registers the
    decision at edge t+2, and the allocator registers the chosen segment at
    the same edge. The framing state is updated at edge t+2 as well.
    Everything else follows one edge later, from that register. The queue
    manager's tail, tail metadata, segment count, newest packet, heads,
    packet count, release and notification change at edge t+3, the link
    writes enter their queues at edge t+3, a walk at the tail is handed the
    segment in the cycle before edge t+3, and the refill engines count the
    next-packet writes in that cycle.

18. The lookup sees the queue manager's registers overlaid by the decisions
    registered at the start of its cycle, which the queue manager applies in
    the same cycle, lane 0 then lane 1. The decision sees the lookup stage
    overlaid in the same way by the decisions registered at the start of its
    own cycle, so it sees every decision before its own. A truncation sets
    EOP and error on the tail before any store of that lane. A stored
    segment sets "tail not read", the tail and the tail metadata. A stored
    SOP sets the newest packet and either adds a head (when its decision was
    a head) or clears "every head known". Lane 1 then sees lane 0 of its own
    cycle as before. Without the decision's bypass, a decision in the cycle
    after a store on its channel does not link the new tail (fault case
    ``nobypass``), and without the tail in the lookup's bypass, a decision
    two cycles after such a store does not link it either (fault case
    ``lookupbypass``).

19. The queue manager's view of "channel open", which sets the released
    count, the complete-packet flag and the early release, is the framing
    state one edge late. This matches the decisions it has applied. The RTL
    keeps its framing registers in that later form: they are written from
    the second stage at edge t+3, and the lookup and the decision see the
    registered decisions through the same two bypasses as the queue
    manager's state. The decision and the queue manager see the same framing
    in either form, so the model keeps the form above and reads it at the
    decision.

20. When the queue manager applies a stored SOP, it decides again whether
    it becomes a head. It does so when every unclaimed packet's head is known
    and fewer than two heads are held, as seen before this cycle's claims,
    with lane 1 seeing lane 0. The claims of two cycles fall between the
    lookup and the update. A claim can only remove a head together with its
    packet, so an SOP that took a head at its decision is a head at the
    update, and the RTL asserts this. The other way round does happen. An SOP
    whose lookup finds two heads reserves and writes the next-packet field of
    the newest packet, and a claim in one of those two cycles leaves one
    head, so the SOP becomes the second head at the update. That next-packet
    field is never read, and the refill
    engines must count only the update's next-packet writes.

21. The allocator clears a chosen segment's bitmap bit from its own register,
    one edge after the choice, and the lowest-index search masks the bit
    until then. The free index is therefore the same as with a direct clear.
    The free count and the bank priority count the register as allocated.

Registered claims
~~~~~~~~~~~~~~~~~

22. A claim is registered in its lane's packet queue at the edge after its
    request, and a walk takes only registered claims, oldest first. A walk
    that is idle, or whose link read of its packet's last segment returns in
    the cycle, takes the oldest claim in that cycle and launches its first
    link read at the next edge. The lane's ready leaves room for one more
    request and its claim.

23. A walk's copy of its channel's tail and tail metadata (rule 13) is
    registered at every edge from the queue manager's state after the
    cycle's update, for the channel the walk has after that edge. A copy
    taken from the state before the update misses an EOP or a truncation
    that the queue manager applies in the cycle in which the walk takes its
    claim (fault case ``stalecopy``).

Lookup stage
~~~~~~~~~~~~

24. The lookup takes a tail whose data is read at the edge that ends its
    cycle as read, so the decision sees the tail-read flag as it stands at
    the start of its own cycle. A tail read at the edge at which the decision
    is registered is not seen, and its link entry is the harmless one of
    rule 6. Without the read in the lookup stage, a decision links a tail that
    was freed at the edge that starts its own cycle (fault case
    ``lookupread``), and only one edge separates that stale entry from the
    first link write of the segment's next owner.

One-segment packets
~~~~~~~~~~~~~~~~~~~

25. An SOP that cannot become a head writes no next-packet field when the
    newest packet's first segment is the tail that the SOP links. That packet
    has one segment, and the link write of the same decision gives the tail's
    entry the SOP as its next pointer with EOP set, so the decision reserves
    one link queue entry instead of two (fault case ``onereserve``). The
    test is on the first segment, since a longer newest packet still needs
    its field when its tail has EOP (fault case ``tailnp``, which the models
    are too small to show). A refill result is the next pointer of an entry
    with EOP set and the next-packet field otherwise (fault case
    ``eopselect``). The EOP bit that makes this choice
    is never stale. A refill source's successor was stored while the source
    was unread, so its link entry is written before its next-packet field,
    through the same in-order queue, and the models check that every entry a
    refill reads has been written.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Finding
     - Change
     - Shown by
   * - The DR-5 count test lets a freed tail be linked. With both lanes on
       one channel, lane 1 reads the tail of the newer packet while lane 0's
       older packet still has unread segments, so the count stays above zero
     - Tail-read flag per channel (rules 5 to 7)
     - Pipeline model, fault case ``dr5-count``, scenario 1
   * - A walk that reaches the tail in the cycle a new segment is stored
       cannot rely on reading the link entry again, because that read can be
       delayed until the segment is freed
     - Hand-over and closing also in the cycle the link read of the tail
       returns (rules 13 and 14)
     - Pipeline model, fault case ``handover``, scenario 3
   * - A refill read of a packet claimed in the same cycle can come after
       that packet's first segment was read and freed
     - Next-packet field of a claimed packet taken from its walk's first
       link read, or a refill read with a bounded delay (rule 12)
     - Message model, scenario 5
   * - An SOP that fills an empty head while a refill is in flight overtakes
       the packet being fetched
     - SOP becomes a head only when all unclaimed packets are heads (rule 8)
     - Fault case ``sophead``, scenario 6
   * - Order of enqueue and claim on one channel in one cycle, and which
       released count a claim sees, were open
     - Enqueues first, registered released count (rules 10 and 11)
     - Pipeline model cover "claim and SOP on one channel in one cycle"
   * - What a link read sees of a write queued at the same edge was open
     - Bypass includes the retiring entry and same-edge writes (rule 1)
     - Both models
   * - With the second ingress stage, the queue manager's registers lag the
       lookup by one cycle, so a lookup right after a store on its channel
       does not see the new tail and leaves it unlinked
     - Bypass of the registered decisions into the lookup (rule 18)
     - Pipeline model, fault case ``nobypass``
   * - The link queue room of the old pipeline misses the registered writes,
       which enter one edge before the lookup's own
     - Room after the registered writes, with the retire credit of the edge
       where the lookup's writes enter (rule 2)
     - RTL review only. The models are too small to show it (`Results`_)
   * - A walk's tail copy registered from the queue manager's state before
       the cycle's update misses the EOP of a packet released early, when the
       EOP is applied in the cycle in which the walk takes the claim
     - Copy registered from the state after the update (rule 23)
     - Pipeline model, fault case ``stalecopy``
   * - An SOP that wrote a next-packet field at the lookup can become a head
       at the update, after a claim in the lookup's cycle
     - Head decided again at the update, the field left unread, refill
       engines count the update's next-packet writes (rule 20)
     - Both models, fault cases ``bypasshead`` and ``deadfield``
   * - With the lookup stage, the decision works from a view that is one
       cycle older than the queue manager's registers, so two cycles of
       decisions are missing from it
     - Bypass of the registered decisions into both the lookup and the
       decision (rule 18)
     - Pipeline model, fault cases ``lookupbypass`` and ``nobypass``, message
       model, fault case ``decisionbypass``
   * - A tail whose data is read at the edge that ends the lookup's cycle is
       free before the decision starts, and a decision that takes the flag as
       the lookup found it links the freed segment
     - Tail read at that edge taken as read in the lookup stage (rule 24)
     - Pipeline model, fault case ``lookupread``

The fault cases confirm the two other fixes of the design review that these
models cover. Without DR-1 the pipeline model gives one index of a bank out
twice within two cycles of a single receive lane. Without the link-queue
reservation of DR-8, two SOPs of one channel in one cycle overflowed a queue
in the models of commit 083df5d, but the one-entry rule leaves too few link
writes at the current size to show it (`Results`_).

Results
-------

The figures of the current models come from ``make model THREADS=4`` and
``make model-faults THREADS=4`` on commit ab69d76, with rumur 2025.02.02 and
``cc -O2 -mcx16``, on a machine shared with other runs (load average about
18 on 15 cores). ``make model`` took 6 minutes 31 seconds in all, and
generating and compiling each verifier takes about a minute more than the
check time below. Neither model found an error against the rules above, and
every cover was reached. Both check times are within the five-minute limit of
``make model``. The message model has not changed since commit de0d9f8 and
gives the same counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Check time
   * - ``pipeline.m`` (commit ab69d76)
     - no error, every cover reached
     - 1,716,563
     - 6,436,241
     - 119 s
   * - ``messages.m`` (commit ab69d76)
     - no error, every cover reached, liveness proved
     - 8,349,624
     - 32,693,076
     - 200 s

The engine take rule, the lane order and the wait counts add 1,521 states to
the pipeline model of commit 7765eaa, whose 1,715,042 states ``make -C model
check-pipeline THREADS=4`` on commit 060180b explored in 106 s. The same model
with a claim taking only a resting engine (a copy with that one line changed,
run with 4 threads) explores the same 1,716,563 states without an error, which
confirms that no claim meets an engine in its link-data cycle at this size.

The largest claim wait was found by running copies of the pipeline model of
commit ab69d76 with a smaller ``CLAIM_WAIT`` (``model/check.sh``, copies made
before a comment edit that went into that commit).

.. list-table::
   :header-rows: 1

   * - ``CLAIM_WAIT``
     - Run
     - Result
   * - 14
     - ``make model THREADS=4``
     - no error in 1,716,563 states
   * - 2
     - ``THREADS=2``
     - no error in 1,716,563 states
   * - 1
     - ``THREADS=2``
     - no error in 1,716,563 states
   * - 0
     - ``THREADS=4``, and fault case ``waitbound``
     - wait of 1 cycle after 7 cycles from reset (15,398 states explored,
       18,685 in the fault run)

In that trace, channel 0 receives two SOPs in cycle 0 and a third in cycle 2,
so the first two packets are truncated and held in the heads, and the third,
still open, is released early at XOFF in cycle 4. Lane 1 requests channel 0
in cycle 3 and claims the first packet in cycle 4, which starts an engine to
look up the third. Both lanes request channel 0 in cycle 5. In cycle 6, the
engine's link-data cycle, lane 0 wins the tie and claims the second packet,
and lane 1 waits one cycle for the result to land.

The covers of the pipeline model added with the refill engines are reached
9,772 times (a claim takes a refill result in the cycle it lands), 2,863
times (a claim while an engine runs on its channel), 2,307 times (a claim
waits for a refill result), 7,869 times (a refill result from the next
pointer of an entry with EOP) and 1,376 times (an SOP named only by the EOP
link of a one-segment packet), and the new cover of an older lane 1 head that
claims before lane 0 is reached 528 times. In the message model, a claim
takes a refill result as it lands 19,830 times and an SOP behind a
one-segment newest packet writes no next-packet field 282,418 times (commit
de0d9f8).

The models of commit 083df5d, before the refill and one-entry changes, were
run the same way with ``make model THREADS=2``. The pipeline model passed
with 1,772,097 states and 6,620,946 rules fired in 250 s. The message model
finished its search at about 8.71 million states in 165 s, but its liveness
pass did not end within the 300 s limit, so that run failed with a time-out.
Its earlier figure, 8,710,779 states and 34,001,778 rules fired in 242 s,
comes from a run with 4 threads on commit 8183c49. The lookup registers took
the pipeline model from 1,145,512 states with the registered claims alone
(189 s with 2 threads, ``make -C model THREADS=2 model`` on that commit), and
the models of commit 283ec54 give 820,441 and 2,244,916 states (68 s and 51 s
with 4 threads, ``make THREADS=4 model``).

``make model-faults THREADS=4`` on commit ab69d76 reports the expected error
for 16 of the 20 fault cases. The fault case ``deadfield`` did not generate on
that commit, because its patch still set the engine repeat flag, and after
commit 0209a76 removed that line, ``make -C model fault-deadfield THREADS=4``
gave the miss listed below. The number of states explored before a
counterexample varies from run to run, because the threads share the search.

.. list-table::
   :header-rows: 1

   * - Fault case (``tests/cases/model``)
     - Model
     - Error reported
     - States to the error
   * - ``dr5-count``: link whenever the count is not zero
     - pipeline
     - link write to a segment that was already freed
     - 121,105
   * - ``dr5-always``: link a tail even after its data read
     - pipeline
     - link write to a segment that was already freed
     - 60,711
   * - ``dr1``: bank chosen in the previous cycle stays eligible
     - pipeline
     - allocated segment is not free
     - 80
   * - ``dr8``: no link-queue reservation
     - pipeline
     - miss: no error in 1,716,563 states
     - none
   * - ``handover``: hand over only to a walk already waiting
     - pipeline
     - tail moved away from a waiting walk
     - 82,168
   * - ``nobypass``: decision without the decisions registered at the start
       of its cycle
     - pipeline
     - every linked segment points at its successor
     - 1,025
   * - ``lookupbypass``: lookup takes the tail without the decisions
       registered at the start of its cycle
     - pipeline
     - miss: segment for an empty channel with no walk waiting, after 484
       states, instead of the expected error
     - none
   * - ``lookupread``: lookup keeps a tail read at the end of its cycle as
       unread
     - pipeline
     - link write to a segment that was already freed
     - 65,294
   * - ``bypasshead``: bypass leaves out the head an SOP took
     - pipeline
     - head taken at the lookup but not at the update
     - 635
   * - ``deadfield``: refill engine reads the field written for an SOP that
       became a head
     - pipeline
     - miss: no error in 1,716,563 states (commit 0209a76)
     - none
   * - ``stalecopy``: walk tail copy registered from the state before the
       cycle's update
     - pipeline
     - wrong end-of-packet flags on a beat
     - 15,004
   * - ``earlyclaim``: claim takes a refill engine's link data one cycle
       before the result lands
     - pipeline
     - heads and packet counts match the stored packets
     - 6,973
   * - ``enginemore``: engine reads on with no packet left to look up
     - pipeline
     - refill read ahead of the packet chain
     - 109,087
   * - ``eopselect``: refill takes the next-packet field whatever the EOP
     - pipeline
     - refill read found no next-packet field
     - 15,219
   * - ``onereserve``: one link queue entry reserved, next-packet field
       still written
     - pipeline
     - link write queue overflow
     - 5,754
   * - ``tailnp``: next-packet write left out behind any tail with EOP
     - pipeline
     - miss: no error in 1,716,563 states
     - none
   * - ``newerfirst``: the newer lane head claims first, lane 1 on a tie
     - pipeline
     - claim ahead of an older request of its channel
     - 429
   * - ``waitbound``: claim wait checked against 0 cycles
     - pipeline
     - a claim waits at most CLAIM_WAIT cycles
     - 18,685
   * - ``sophead``: SOP fills an empty head during a refill (4 packets)
     - messages
     - heads and packet counts match the stored packets
     - 19,705,415
   * - ``decisionbypass``: decision without the decisions made after its
       lookup
     - messages
     - every linked segment points at its successor
     - 334

``dr8``, ``deadfield`` and ``tailnp`` find no error because the one-entry
rule removed the states they need from the model's size (`What the models
leave out`_). Each needs a next-packet field written behind a newest packet
of two segments while another head is held, which takes four segments.
``lookupbypass`` reports another error of the same missing bypass first with
4 threads. With 2 threads (``make -C model fault-lookupbypass THREADS=2`` on
commit ab69d76) it reports the expected error after 818 states, and on
commit 060180b, before the engine change, two runs with 4 threads gave the
expected error once and the other error once, so the order of the threads
decides it. ``sophead`` now reports its expected error, in 169 s, and
``decisionbypass`` as well, where the runs of commit de0d9f8 with 2 threads
reported a range error and another error of the same bypass first. The
``newerfirst`` counterexample is the tie: both lanes request channel 0 in
one cycle, and lane 1 claims the older packet.

In the ``nobypass`` counterexample, channel 0 receives two SOPs in cycle 0,
so the first packet is truncated to its one segment and the second stays
open. The second packet's EOP, looked up in cycle 1, is dropped in cycle 2
for lack of a bank, which truncates the open packet, and an SOP on channel 0
looked up in cycle 2 is decided in cycle 3. Its lookup saw the open packet's
tail before that truncation, which is registered at edge 3, and without the
decision's bypass it links the tail with EOP and error clear. The tail's link
entry then disagrees with its packet once the SOP becomes the tail at edge 5.

In the ``stalecopy`` counterexample, channel 0 receives two SOPs in cycle 0,
so the first packet is truncated to one segment and the second stays open
with one segment, and is released early. In cycle 4 both lanes request
channel 0, and lane 1 receives the open packet's EOP. The claims are made in
cycle 5, in which the EOP is decided and dropped for lack of a free segment,
which truncates the open packet. The queue manager applies the truncation in
cycle 6, the cycle in which the walks take their claims, so the tail copies,
taken from the state before that update, show the tail without EOP, and in
cycle 7 a walk issues the tail as a beat without EOP.

The room of rule 2 was also tried as a fault case, with the room of the old
pipeline (eight less the registered count, plus the retire). It differs from
rule 2 only when two registered writes and two new writes go to one bank in
consecutive cycles, and neither the model above nor a variant with four
segments and four packets reached that. The variant with requests did not
finish in 400 s, and the one without requests found no overflow in about
6,000 states, with an XOFF cap of 2 and of 4. The models therefore do not
show the need for rule 2's room, and that fault case is not kept.

What the models leave out
-------------------------

The first full pipeline model (4 segments, any receive segment on either
channel, egress stall on both streams) passed two million states without
finishing in five minutes, so it was cut down to the size above. Rumur's
liveness pass alone took more than three minutes on the cut-down pipeline
model, so the pipeline checks deadlock with the quiet-environment bound
instead. The second ingress stage added the decision registers and the queue
manager's open flag, and the lookup stage adds the lookup registers of both
lanes. The model still finishes within five minutes at this size (147 s with
4 threads), so it was not cut further. The pipeline model leaves out the
following.

- The capture register and the egress stages after the data read are fixed
  delays and are left out. The output FIFO and its credits are replaced by a
  per-cycle stall of one stream.
- Beats carry only EOP and error. Byte counts and receive errors are left
  out, so the error flag is set only by truncation.
- Packets have at most two segments, packets on channel 1 have one, and a
  run has at most three packets.
- A segment without SOP on a closed channel (a framing drop with no effect on
  the lists), configuration, statistics, notifications and resets are left
  out.
- The allocator prefers the bank with more free segments, with ties going to
  bank 0. The preference for banks with few channel tails is left out.
- A lane takes a new request only while its request register is empty, so a
  request is never taken in the cycle its predecessor is claimed. It holds
  one registered claim, against three in the RTL, and claims only when that
  register is free after its walk's take in the cycle.
- The scheduler asks only for channels with a released packet, except that
  lane 1 may ask for the channel that lane 0 asks for in the same cycle.
- An SOP is sent only on a channel that is not in XOFF, while the rest of a
  started burst (an EOP) may still arrive. XOFF uses a cap of 2, a shift of 0
  and a hysteresis of 1.
- The RTL's walk engine takes a hand-over from its own register, which is
  loaded when the queue manager applies the decision, so its next link read
  comes one edge later than in the model. The model hands the segment over in
  the update cycle itself.
- With the one-entry rule of rule 25, a next-packet field is written only
  behind a newest packet of two segments or more. With three segments, an
  SOP that writes one while another head is held finds no segment left, so
  neither model reaches a next-packet field written for an SOP that becomes
  a head at the update (rule 20), and the pipeline model no longer reaches a
  drop for lack of a link queue entry. Both models still assert that no
  refill reads such a field and that no link write queue overflows. Rule 20
  now rests on the RTL's assertions and the testbench, and fault cases
  ``deadfield``, ``dr8`` and ``tailnp`` cannot show their errors at this
  size (`Results`_).
- The two refill engines and their rules for starting, reading on,
  stopping and being taken are those of rule 12. With three packets in a
  run, only one channel ever needs an engine and at most one packet lies
  beyond the heads. An engine taken in its link-data cycle by another
  channel's claim, a claim waiting for an engine, and an engine reading on
  from its result are therefore not reached, and rest on the RTL's
  assertions and the testbench. The take needs lookups on two channels at
  once (three unclaimed packets on each), and a claim that finds both
  engines busy needs a third channel. Of the new rule the model reaches the
  order of the claims, older head first, on one channel. Fault case
  ``newerfirst`` therefore fails, while a copy in which a claim may take
  only a resting engine explores the same states without an error
  (`Results`_). We tried a variant in which a request may also
  name a channel outside the model, whose claim always takes an engine,
  gets an empty beat and lets the environment choose whether its engine
  reads on. With both lanes and both banks it explored 4.8 million states
  without finishing in five minutes with 4 threads, and with at most two
  such claims in a run it explored 5.6 million states without finishing in
  fifteen minutes, both on a machine shared with other runs, so it is not
  kept.
- The claim wait is counted from the cycle in which the lane's request is
  registered and its packet register has room. The RTL's lane holds three
  claimed packets and takes a request only when its claim will fit, so a
  request that waits in the model for the single packet register stands for
  one that the RTL would take later. The longest wait the model reaches is
  1 cycle. Such a claim finds the channel's last known head taken by the
  other lane in the same cycle, while the channel's lookup is in its
  link-data cycle, and takes the result in the next cycle, when it lands.
  The cases of the plan's claim wait bound need up to three chained
  lookups, lost link grants, the skip of a newer lane head and engines busy
  on other channels, and the model reaches none of them. It checks the
  specification's 14 cycles, which holds with a wide margin at its size, and
  the bound at 48 channels still rests on the plan's case argument.
- The link ports take refill reads first. The RTL lets a walk's first link
  read go ahead of a refill read that has not waited a cycle yet, which
  delays the refill read within the bound of rule 12.

The message model has no timing at all. It keeps one refill read per channel
and no count of engines, so it has no rule for taking an engine and was left
as it was after commit ae15fb1. Its claims are atomic, so within three packets a
claim never leaves a channel without a head while a packet is left to look
up, and the refill read of a claimed packet is reached only in the pipeline
model, after two claims on one channel in one cycle. It allocates the lowest
free segment, abstracts XOFF (an open packet can be released early at any
time),
has no read scheduler, link port arbitration or notifications, and lets a
lane claim only while its walk is idle. Its decisions reserve link queue
entries against the queue and the writes still in the second stage, without
the retire credit of rule 2. Both receive lanes get the bounds of lane 1 on
the lookup and second stages. The third-claim wait is reached here, and not
in the pipeline model, whose lanes are too slow to produce it.

Neither model covers the dequeue latency or throughput, which the testbench
measures, and the claim wait is checked only at the pipeline model's size. A walk that takes a
claim in the claim's own cycle, as in the first plan, is not a fault case,
because it only changes the timing, which the models do not check.

Two RTL details are not in the models. The RTL's request lanes hold two
requests each, so a lane can hold a request that is older than the other
lane's waiting one on the same channel. Claims must then follow the requests'
order across lanes (random seed 19 of the testbench found this, and
``collisions`` now tests it). A lane head that is newer than such a request
takes only the second head, or an empty reply when one released packet is
left, and starts an engine when its channel holds one head and no engine. A
release also reaches the notification count
one edge after the update, and notifications are left out of both models.
Both are covered by the testbench and by assertions. The bitmap clear one
edge after the choice (rule 21), which the first timing pass introduced, is
in the pipeline model.

Counterexamples as directed tests
---------------------------------

Each scenario is stated for the full design. Channels A and B are any two
channels, and "tail" means the segment held in the queue manager's tail
register. The testbench checks every beat against its reference model and,
where it can see the link store, that no link write is queued for a free
segment.

1. Tail read under a second lane (rule 5). Store on A a packet P1 of 16
   segments and then a packet P2 of one segment, with the buffer filled by
   packets of channels that are not requested, so that P2's segment is the
   next one given out in its bank once it is freed. Request A on both lanes
   in one cycle: lane 0 walks P1 while lane 1 reads and frees P2's segment.
   While lane 0 is still walking P1, send an SOP and then a middle segment
   on B (B takes P2's old segment and links it), then an SOP+EOP on A (P3).
   With the count test of DR-5, P3's decision links P2's old segment to P3 and
   B's list runs into A. P1, P2, P3 and B's packet must arrive intact.

2. Tail linked at the edge of its data read (rule 6). One channel, one
   segment stored, released and requested. Send the next segment of the
   channel so that its decision falls in the cycle before the data read of
   the tail (captured at request edge +2, with no bank conflict). Repeat over
   the offsets -1, 0 and +1 cycles. Offset +1 puts the data read at the edge
   that ends the segment's lookup cycle (rule 24). Every packet must arrive
   intact and the tail's segment must be reused without a stale link.

3. Hand-over in the cycle the tail is reached (rule 13). Cycle 0:
   ``rx0`` SOP on A and ``rx1`` SOP on A (P1 is truncated to one segment,
   P2 is open). Release P2 early (FC_CAP of 1). Request A on both lanes in
   one cycle, so that lane 1 walks P2 and reaches its tail with its first
   link read. Send P2's EOP on A captured at offsets -1 to 4 edges after the
   request's handshake edge. Offset 0 has the queue manager apply it in the
   cycle in which lane 1's first link read returns, and offset -1 in the
   cycle in which the walks take their claims (rule 23). P2 must end with
   its EOP beat each time. Repeat with an SOP on A instead of the EOP, which
   must give lane 1 a closing beat.

4. Claim and SOP on one channel in one cycle (rule 10). A holds two
   released single-segment packets. In one cycle request A on lane 0 and
   send an SOP+EOP on A. Repeat with A holding one, two and three packets.
   Every packet must leave exactly once and in order.

5. Both lanes claim the last known packets (rule 12). A holds three
   released single-segment packets. Request A on both lanes in one cycle,
   then on lane 0 as soon as its ready returns, while walks of another
   channel keep the link bank of the second packet's first segment busy.
   The third packet must leave on lane 0 after the first, and the wait of
   that claim is reported.

6. SOP during a refill (rule 8). A holds three released packets, so one is
   beyond the heads. Request A on lane 0 (a refill read starts) and send an
   SOP+EOP on A in the same cycle and, in a second run, in the next cycle.
   Then request A four times. The packets must leave in the order they were
   sent.

7. Single lane, consecutive cycles (DR-1). One channel, one SOP+EOP per
   cycle on ``rx0`` from reset, then two per cycle. Every segment must be
   delivered once and the write-rate figure is reported.

8. Link queue near its depth (DR-8, decision 6). Free space only in banks 0
   and 1, tails of many channels in bank 0, then SOPs on both lanes for
   channels whose tail and newest packet are in bank 0. Segments beyond the
   queue's depth must be dropped and counted in DROP_LINK_QUEUE, and every
   stored packet must arrive intact.

9. Stores on one channel in consecutive cycles (rule 18). Send an SOP, a
   middle segment and an EOP on A in three consecutive cycles on ``rx0``,
   then the same with two segments per cycle on both lanes, and then an SOP
   on A in the cycle after an SOP+EOP on A. Every decision after the first
   sees the segment of the cycle before only through its own bypass, and the
   segment two cycles before only through the lookup's. Every packet must
   arrive intact.

10. SOP while a claim frees a head (rule 20). A holds two released
    single-segment packets, so both heads are valid. In one cycle request A
    on lane 0 and capture an SOP+EOP on A so that its lookup falls in the
    cycle of the claim, and then so that its decision does. The decision
    writes the next-packet field, and the update makes the new packet the
    second head. The three packets must leave in order, and no refill read
    may follow the written field.

Running
-------

``make model`` checks that rumur is installed (Debian package ``rumur``),
generates each verifier, compiles it with ``cc -O2 -mcx16`` and runs it with
a limit of five minutes and ``THREADS`` threads (4 unless given). With
2 threads the message model of commit de0d9f8 used 217 s to 290 s of the five
minutes, and with 4 threads on a loaded machine it used 200 s (`Results`_).
A model fails on an error, an uncovered cover, a time-out, a failed compilation or a log that
cannot be parsed. ``make model-faults`` applies each patch in
``tests/cases/model`` to a
copy of the models and passes only if the checker reports the error named on
the patch's ``Expect:`` line. Both run outside CI.
