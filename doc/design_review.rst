Patuxent-PB design review
=========================

The design plan was reviewed against the requirements alone, by working
concrete cases through it step by step: area and pins against the floorplan,
timing budgets, clocks, resets and power, and the hazards of the design
itself. Only faults shown with a failing case are listed. Rows DR-1 to DR-11
come from the review of the first plan. Rows DR2-1 to DR2-6 come from a second
review of the flow-control, release and truncation rules, and each of them
held for the plan, which had none of the rules now in the interface
specification. Every fault has been fixed in the specification and the plan.
Row DR2-7 was found by the testbench while it was being extended. Rows DR3-1
to DR3-7 come from a review of the two re-pipelining changes of the third
timing pass (the claim registered before the walk, and the registered lookup
before the receive decision), each reviewed against the requirements, the plan
and the RTL change alone. The lookup stage showed no fault of its own. Rows
DR4-1 to DR4-3 cover the queue manager and walk changes of the fourth timing
pass, row DR4-4 its link bypass, which replaced the priority search by flags
kept with the queue, and rows DR4-5 to DR4-7 its write-path changes, each
worked against its RTL change for the case that would break it. Rows DR5-1 to
DR5-5 cover the refill result register, the write hit and address flops, the
free-index search and the one-hot enqueue channel of the fifth timing pass in
the same way, and rows DR6-1 to DR6-10 the register copies, late selects and
split decisions of the sixth timing pass, which came after the RTL freeze with
the placed path report as their reason. Row DR6-11 covers the walk address
reset that the failing four-state reset run called for, row DR6-12 the egress
output register's load select that the timing after the clock tree called for,
and row DR6-13 the crossbar select flags that the routed timing called for. Rows DR7-1 and
DR7-2 cover the bank order by channel tails of commit 953390d, and row DR7-3
the order of the east pins that the tree stage of that RTL called for. Row
DR8-1 covers the engine take rule of commit ae15fb1 and its claim wait bound,
row DR8-2 the link updates that gather in one bank, which have no fix that fits
the block, and
row DR8-3 the walks' turn at a shared link bank. None of the three was reviewed
apart from the change itself. Rows DR9-1 to DR9-3 come from a review of the
shared link write pool of commit 9a8a5dd against the requirements, the plan and
the specification, which also found row DR9-3 in the specification as it
stands. The refill
changes of commit 5d3ffc9 (claims of a landed result, engines that read on or
are taken at their link data, second-head claims of a newer lane head) were
worked through same-channel pairs on both lanes, a claim beside an SOP of its
channel, two busy engines under a starved claim, an engine stopping while its
own channel is claimed, a skip beside an empty reply, channels out of range and
a core reset, and held in each case. Recounted by hand at SS, the claim path of
that change grows from the plan's 635 ps to about 780 ps, and the tail move
flags of commit 953390d add one gate to the store decision (about 830 ps), both
under 862 ps but not yet in a timing run. A row is closed only
when the test or run named in it passes.

Testbench runs are named by their ``+test=`` argument. The Murphi models run
under ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 13 5

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - From an empty buffer, one channel sends two segments per cycle. Banks 0
       and 1 take index 0, still lead the priority order in the next cycle, and
       their free indices are not refreshed yet, so index 0 of both is given out
       a second time. Data is overwritten and the list loops.
     - high
     - A bank chosen in the previous cycle is not eligible. Two read and two
       just chosen banks still leave four for two writers.
     - ``+test=collisions``, ``+test=workload`` (write figure)
     - closed: collisions and workload pass (write 2.000), commit 4df27d9
   * - DR-2
     - With ``egk_ready`` registered before use, a beat taken at one edge is
       still shown at the next and is taken twice. The safe registered
       handshake moves a beat every other cycle, 1.0 segment per cycle for the
       block against 1.7.
     - high
     - ``egk_ready`` drives the output register's load enable and the FIFO pop
       directly. It is the one input with logic before its register (about
       640 ps of 889).
     - ``+test=workload`` (read figure, ready high), ``+test=backpressure``,
       placed timing of ``egk_ready``
     - open: both runs pass (read 1.881); placed, ``eg0_ready`` misses by 61 ps and ``eg1_ready`` meets with 0.3 ps at commit 283ec54 (ideal clocks), not yet judged by sign-off
   * - DR-3
     - A channel holds P1 and P2 and both lanes claim it at one edge. One claim
       flag cannot mean both "P2 claimed by lane 1" and "P2 unclaimed", so
       either P2 leaves twice and P3 is lost, or the channel blocks.
     - high
     - Head and second head per channel, each with a valid bit. The second head
       is refilled from a next-packet pointer, claims take the two in lane
       order, and walks report no heads.
     - ``model/messages.m``, ``model/pipeline.m``, ``+test=collisions``
     - closed: both models pass, collisions passes, commit 4df27d9
   * - DR-4
     - A channel holds two 47-segment packets and both lanes request it at
       edge 0. Lane 1 finds its first segment only through packet 1's last
       link entry, read near edge 48, so ``eg1_valid`` rises near edge 54
       against the limit of 7.
     - medium
     - Second head per channel, a next-packet field in each packet's first
       link entry written at the next SOP through the bit mask, and a
       newest-packet register. A third claim waits a bounded time, 14 cycles
       since the engine rule of row DR8-1.
     - ``+test=latency`` (same-channel pairs and triples), ``+test=collisions``
     - closed: latency gives 7 for pairs and 10 for triples counted from the first presented cycle, RTL of commit ddc78b1 (6 and 8 at commit 4df27d9, before the claim stage)
   * - DR-5
     - A channel's only segment is read and freed while the tail register
       still names it. Another channel reuses it, and the first channel's next
       enqueue then writes the reused segment's link, joining the two lists.
     - high
     - The previous tail is linked only while its data has not been read
       (a tail-read flag per channel, set at the tail's data read), and an
       enqueue to an empty channel sets the head. The count falls and the
       segment is freed at the edge of its data read. The plan's test of a
       non-zero count was not enough: with both lanes on one channel the
       pipeline model found a freed tail linked while the count was above zero.
     - ``model/pipeline.m``, ``+test=collisions`` (drain to empty, refill while
       the last segment is reused)
     - closed: pipeline model and collisions pass with the tail-read flag, commit 4df27d9
   * - DR-6
     - 64 channels send 1,500-byte packets in 256-byte bursts. After four
       rounds each holds 24 to 32 segments, the threshold falls to 24, every
       channel is in XOFF and no packet has its EOP, so nothing can be claimed
       and reads stop. One 9,216-byte packet stops at the cap the same way.
     - high
     - An open packet of a channel in XOFF is released early and leaves
       cut-through, its walk waiting at the tail for each new segment. The
       condition is refined by DR2-3 and DR2-5.
     - ``+test=xoff_midpacket``, ``+test=flow_control`` (one 9,216-byte packet)
     - closed: xoff_midpacket passes (93 of 96 packets released early, every byte out), commit 4df27d9
   * - DR-7
     - A core reset in mid-packet loses segments 3 to 5 of a packet. Segment 6
       arrives without SOP on the cleared channel, is stored as a head and
       leaves as a packet with SOP and no error. A lost EOP followed by an SOP
       merges two packets the same way.
     - high
     - Framing state per channel, closed after reset. A segment without SOP on
       a closed channel is dropped and counted, and an SOP on an open channel
       first truncates the open packet.
     - ``+test=core_reset``, ``+test=full_drops`` (missing SOP, missing EOP)
     - closed: core_reset and full_drops pass, commit 4df27d9
   * - DR-8
     - Only banks 0 and 1 have room and hold 32 channel tails each. For 16
       cycles both lanes carry channels whose tails are in bank 0, so link SRAM
       0 gets two writes a cycle and retires one. Its queue would need 16
       entries against 8, and a link entry is lost.
     - high
     - An entry is reserved at the lookup in the predecessor's bank. With none
       left the segment is dropped (``DROP_LINK_QUEUE``) and its packet
       truncated.
     - ``+test=full_drops`` (worst link-queue pattern, ``LINK_QUEUE_PEAK`` and
       drops reported, every stored packet checked)
     - closed: full_drops passes with a peak of 8 and 9 drops in every bank, commit 4df27d9
   * - DR-9
     - Two configuration writes take the toggle from 0 to 1 and back to 0, and
       an APB reset then clears it to 0, which the core has already seen, so
       the core keeps the old value while reads show the default. Separately,
       a statistics read that meets the start of a core reset either returns
       stale data with no error or never completes.
     - high
     - The APB side keeps a synchronized copy of the core reset. A waiting
       access then ends with ``pslverr`` and a late acknowledge is discarded.
       The whole configuration is sent again after either reset ends.
     - ``+test=core_reset``, ``+test=apb_reset`` (even and odd write counts,
       access in the first cycle after), ``+test=apb``
     - closed: core_reset and apb_reset pass, commit 4df27d9
   * - DR-10
     - For 2-segment packets the next address leaves the link SRAM about
       330 ps into the cycle, so the read banks reach the allocator near 450 ps
       and bank selection ends near 950 ps against 837. Registering the address
       instead costs a cycle per packet, 1.25 segments per cycle.
     - high
     - The first link read is issued at the edge after the request from the
       queue manager's lookup, so every address is registered two edges before
       its data read. Read schedule and bank selection are decided together one
       cycle ahead. The workload's packet mix is stated.
     - ``+test=workload`` (read figure), placed timing of read schedule and
       bank selection
     - open: read figure 1.881 passes; bank selection misses placed timing by 519 ps at commit 283ec54 (runs/rtl_timing_pass2.rst)
   * - DR-11
     - With a write register in each bank, the bank choice must reach bank 0's
       channel in the cycle it is made, about 886 of 889 ps and negative after
       clock OCV. The bank clock gate's enable has no margin either, and the
       cell estimate behind the floorplan was low.
     - medium
     - The choice is registered with the data at the allocator (second ingress
       stage), and each SRAM takes its inputs through a 2:1 select on it in the
       next cycle. No bank write register. The floorplan uses the larger cell
       estimate.
     - Placed timing at SS of the allocator-to-SRAM paths and of each bank
       clock gate's enable
     - open: allocator-to-SRAM path misses placed timing by 104 ps at commit 283ec54 (runs/rtl_timing_pass2.rst); the gates' enables not yet timed with a clock tree
   * - DR2-1
     - Channel 5 is in XOFF, and its open packet is released early, claimed on
       lane 0 and walked up to its tail, which is sent. The next segment is
       dropped for lack of room. Truncation marks a tail that has already left,
       so stream 0 waits forever.
     - high
     - The walk sends one closing beat (EOP and error set, no data, bytes 0)
       and frees the lane.
     - ``+test=xoff_midpacket``, ``model/messages.m``
     - closed: flow_control passes its closing-beat case, commit 4df27d9
   * - DR2-2
     - With ``FC_SHIFT`` 3, 63 channels holding 28 segments of open packets
       enter XOFF in the same cycle and are all released. One notification was
       sent per release and only two fit in a cycle, so 61 packets are never
       notified and never requested.
     - high
     - A count per channel of released packets not yet notified. Up to two
       notifications per cycle are sent from the counts, round-robin over
       channels, so each released packet gets exactly one.
     - ``+test=xoff_midpacket`` (every notification checked),
       ``+test=flow_control``
     - closed: workload and xoff_midpacket pass with up to about 40 releases in one cycle, commit 4df27d9
   * - DR2-3
     - ``FC_CAP`` 32, ``FC_HYST`` 8. P1's EOP takes the channel to 32 segments
       and into XOFF with no open packet. P2's first 30 segments then arrive,
       but the channel does not enter XOFF again, so P2 is never released, and
       after P1 drains the count of 30 keeps XOFF set. P2 never ends.
     - high
     - Early release is a level condition checked in every cycle, so it also
       covers a packet whose SOP came after XOFF was set.
     - ``+test=flow_control``, ``+test=xoff_midpacket``
     - closed: flow_control passes its SOP-after-XOFF case, commit 4df27d9
   * - DR2-4
     - ``FC_SHIFT`` 3, ``FC_HYST`` 8, every channel at 32 segments. Two claimed
       channels drain to empty, which frees 64 segments and sets the threshold
       to 8 and the clear level to 0. An empty channel is never below 0, so
       both stay in XOFF and both lanes wait for segments that cannot come.
     - high
     - Threshold ``max(1, min(FC_CAP, free >> FC_SHIFT))`` and clear level
       ``max(1, threshold - FC_HYST)``, so an empty channel always leaves XOFF.
     - ``+test=flow_control``, ``+test=random``
     - closed: flow_control passes its empty-channel case, commit 4df27d9
   * - DR2-5
     - If every channel entering XOFF releases its open packet, one claimed
       packet in 20 may still lack 16 segments that arrive one per 32 cycles.
       Its lane waits about 500 cycles, and the two lanes average about 0.97
       segments per cycle against 1.7.
     - medium
     - An open packet is released early only when its channel is in XOFF and
       has reached ``FC_CAP``, or when no complete packet is unclaimed anywhere
       in the buffer.
     - ``+test=workload`` (read figure), ``+test=xoff_midpacket``
     - closed: workload passes with read 1.881, commit 4df27d9
   * - DR2-6
     - An SOP finds both heads valid and must write the next-packet field of
       the newest packet's first segment in bank 0, whose link queue is full,
       while its tail link goes to bank 3. Only the tail link had an entry, so
       the next-packet write is lost and the following packets of the channel
       cannot be claimed.
     - high
     - Such an SOP reserves an entry in both queues at the lookup (two if one
       bank), counting both lanes with lane 0 first. If either fails the
       segment is dropped as a link-queue drop and its packet truncated.
     - ``+test=full_drops`` (link-queue worst case with next-packet writes),
       ``model/pipeline.m``
     - closed: full_drops reaches the case on all eight banks and passes, commit 4df27d9
   * - DR2-7
     - A core reset of 8 ``clk`` cycles (7.1 ns, legal under the earlier
       four-cycle minimum) falls between two ``pclk`` edges. The APB side
       never sees it, so it does not resend the configuration, and the core
       keeps its defaults (XOFF stays clear with ``FC_SHIFT`` written to 15).
       Found by the testbench, once, in a run with many core resets.
     - medium
     - The interface specification requires ``rst_n`` for at least 16 ``clk``
       cycles, longer than one ``pclk`` period, so that one ``pclk`` edge always
       samples it. No RTL change.
     - ``+test=core_reset``, ``+test=flow_control`` with core resets of 16 cycles
     - open: the bench now uses 16-cycle core resets; no check fails on a shorter one yet
   * - DR3-1
     - With the claim registered, each walk keeps a copy of its channel's
       tail. The copy is loaded through the walk's take decision, which
       starts at the link SRAM output, and the 48:1 tail select: about
       675 ps against the link-follow loop's 510 ps, and no row of the
       plan's timing table named it.
     - medium
     - Rows for the claim, the first link read, back-to-back packets and the
       tail copy are in the plan's timing table. The RTL fix (two tail selects
       from flops, the late take decision only driving an 18-bit 2:1 select)
       is made, see DR4-1.
     - placed timing of the walk tail copies
     - open: the fix is not placed yet
   * - DR3-2
     - Three one-segment packets on one channel, a pair then a third
       request. The refill engine's first read after the pair asks for the
       same link entry as lane 1's walk, loses to it, and the third claim
       waits 3 cycles where it waited 2, so the plan's sentence that the
       refill keeps its timing was wrong.
     - low
     - The plan states the extra cycle. The bound, then 8 cycles and 14
       since row DR8-1, holds in this case (worst measured wait 6). Sharing
       one read between the walk and the refill is not done.
     - ``+test=latency`` (triples, refill probes), ``+test=collisions``
     - closed: both pass with the RTL of commit ddc78b1
   * - DR3-3
     - With stream 0 held by egress backpressure in a 30-segment packet, lane
       0's ready stays high for four more requests, while the specification
       said ready is low whenever the walk or output buffer is busy.
     - low
     - The interface specification states the registered ready rule (at most
       one unclaimed request, at most two requests and unstarted claims).
     - review probe; ``+test=backpressure``
     - closed: the specification states the rule
   * - DR3-4
     - Random run, seed 22: a packet left without EOP holds stream 1 at its
       tail (allowed for an open packet released early), and the bench's
       drain closes open channels only in phases with malformed packets, so
       both streams stay stuck. The fault is the bench's.
     - low
     - The bench's drain closes every open channel that the sender has
       finished, in every drain.
     - ``+test=random`` seeds 2 to 41
     - closed: seeds 2 to 41 pass (seed 22 failed before the fix), RTL of commit ddc78b1
   * - DR3-5
     - The specification asked for the extra ``next_packet`` link entry only
       when two heads are held, while the RTL also reserves it when a head is
       still being looked up after a claim, and needs that write. With a full
       queue in the newest packet's bank the two disagreed on the drop.
     - low
     - The interface specification states both cases, as the RTL does.
     - ``+test=full_drops``
     - closed: the specification follows the RTL
   * - DR3-6
     - The specification linked the previous tail "unless the channel is
       empty". When lane 1's walk reads the newer packet's tail before lane 0
       finishes the older packet, the channel is not empty, but the tail has
       been read and must not be linked (DR-5).
     - low
     - The interface specification links the tail unless it has been read.
     - ``model/pipeline.m``, ``+test=collisions``
     - closed: the specification follows the RTL
   * - DR3-7
     - The plan had the allocator prefer banks that hold few channel tails.
       The RTL orders banks by free count only.
     - low
     - The allocator orders banks by channel tails (commit 953390d), and an
       SOP behind a one-segment newest packet needs one link queue entry
       instead of two (commit 1af7547).
     - ``+test=smoke``, load part ``link_load`` (the tails pattern, 248 of 248 stored, and
       one-segment traffic without link-queue drops), ``+test=full_drops``
     - closed: link_load passes, and with load seeds 1 to 16 over 22,000
       cycles its traffic drops no segment on the link queue on the RTL of
       commit cf5fbc6. The same seeds drop 0 to 10 segments a seed on the RTL
       of commit 5683bc1, and on commit eb585c0 (tail order without the one
       entry rule) every seed drops, 1 to 14 in the twelve that ran to the end
   * - DR4-1
     - The walk takes a claim in a cycle in which a segment is stored on the
       claim's channel, or keeps its packet while a segment is stored on its
       own channel. The copy must hold the tail after that cycle's update,
       now that it is picked from two entries selected before the take
       decision is known.
     - medium
     - Both entries are selected from the state after the update, for the
       walk's channel register and the waiting claim's channel, and the take
       decision picks one.
     - RTL assertion that the copy equals the tail of the walk's channel, in
       every bench run
     - closed: ``make sim`` and ``+test=random`` seeds 2 to 17 pass, every
       log the same as with the RTL of ddc78b1
   * - DR4-2
     - With claims applied one update late, a channel with two heads is
       claimed at edge t and claimed again before t+1 (the third request of
       a triple, or a request right behind it). The second claim must see one
       head and take the second head, not the first again. An SOP in that
       cycle must not become a third head, and the early-release flag must
       not count the claimed packet as unclaimed.
     - high
     - Every lookup takes the held claims off: the claim lookup by a channel
       compare after its select, the other lookups and the update per
       channel.
     - RTL assertions (claim lookup and per-channel heads agree, no more held
       claims than heads, at most two heads), ``+test=latency``,
       ``+test=collisions``, ``+test=full_drops``
     - closed: all pass and every log is the same as with the RTL of ddc78b1.
       A probe build counted 656 claim lookups beside held claims of their
       channel in those runs, ``+test=workload`` and ``+test=random`` (seed
       1): 14 fired, 10 gave empty replies and the rest waited
   * - DR4-3
     - A refill engine counts every SOP of its channel as a packet to look
       up. An SOP that became a head while the engine runs would make it read
       one ``next_packet`` field too many, and from a packet already claimed.
     - medium
     - None needed: while the engine runs its channel has a packet without a
       known head, so no SOP there becomes a head (a claim does not change
       that, since it takes a head with its packet).
     - RTL assertion that no SOP on a running engine's channel becomes a head
     - closed: ``make sim`` passes. A probe build saw 30 cycles with an SOP on
       a running engine's channel in ``+test=latency`` and ``+test=random``
       (seed 1), 4 of them in the engine's first cycle and 10 in a data cycle
   * - DR4-4
     - A segment is freed and given out again while an old write of its
       link entry is still queued in its bank (a tail linked after its data
       read, or the ``next_packet`` field of a packet claimed meanwhile), so
       two writes of one index and field are queued and a read must return
       the newer one. With the bypass's hits taken from per-entry visibility
       flags, a push that fails to clear the flag of the older write (for
       example one retiring at the same edge, or an earlier slot of the same
       cycle) leaves two hits, and their data are ORed.
     - high
     - A push clears the flag of every queued entry, of the entry retiring
       at that edge and of every earlier slot of its cycle that has its
       index and field. The RTL asserts in every cycle that at most one
       entry hits and that the bypass equals the newest queued write.
     - ``+test=collisions`` (reused-link probes: a freed tail's link field
       queued twice in bank 3, the new write pushed at the edge where the old
       one retires, and a walk that reads the field between the two, each
       counted by ``make sim``, which fails the run if one is missing); the
       link bank unit bench (``make sim-unit``: both fields, two queued
       writes, a push at retirement, two to four pushes of one field in a
       cycle and a random phase, against a queue model); RTL assertions in
       every bench run
     - closed: on the RTL of commit c6f0ca3, ``make sim`` passes all twelve
       runs with collisions reaching 5 cycles queued twice, 1 push at
       retirement and 1 read between, sign-off's lock, design and bench
       checks pass, and ``make sim-unit`` passes with 9,433 reads between
       two writes. Collisions fails on a push that leaves the older write
       visible (``make sim-cases``), and the unit bench fails on that input
       and on an earlier slot of a cycle left visible
       (``make sim-unit-cases``). The twelve runs never queue a
       ``next_packet`` field twice or push one field twice in a cycle, which
       only the unit bench covers
   * - DR4-5
     - The ingress keeps its own count of each link write queue and registers
       the room limits one cycle early. If the copy drifted from the link
       store's count (a push counted by one side only, or a reset seen by one
       side only), a reservation could pass into a full queue and a link
       write would be lost, cutting the list.
     - high
     - Both counts follow the same registered pushes, one retirement per edge
       and the same reset. The RTL asserts in every cycle that the copy equals
       the link store's count and that the registered room flags equal the
       room computed from that count.
     - every bench run (assertions), ``+test=full_drops`` (full queues)
     - closed: every run passes with the RTL of commit 8d136e7
   * - DR4-6
     - Lane 1's kept outcome is now made from lane 0's fields as stored,
       without lane 0's framing and room tests. If it were used while lane 0
       is dropped (framing, link queue or no bank), lane 1 on the same
       channel would link to a segment that was never written.
     - high
     - The kept outcome is selected only when lane 0 is stored, and the
       dropped and bankless outcomes keep lane 0's drop view. The RTL asserts
       that lane 0's stored fields equal its decision and that lane 1's room
       test equals the combined reservation whenever lane 0 is stored.
     - every bench run (assertions), ``+test=collisions``,
       ``+test=full_drops``, ``+test=random`` seeds 2 to 13
     - open: every run passes with the RTL of commit 769cef6, but no run
       fills every bank, so the outcome without a bank is never used (a
       sign-off mutant in it survives)
   * - DR4-7
     - The ingress and the allocator bypass or mask with their own copies of
       the second-stage registers. A copy that synthesis merged with its
       output register would bring back the long wires, and a copy that
       disagreed after reset would bypass a decision that was never made.
     - low
     - Each copy has a reset, the ingress's store copy is held inverted and
       the allocator's valid copy resets high, so no copy equals its output
       register in form. The RTL asserts that the copies equal the outputs
       (data fields only with a valid store) from the first edge after reset.
     - every bench run (assertions), ``+test=core_reset``; flop names in the
       synthesized netlist
     - closed: every run passes with the RTL of commit 4171b5f, whose
       synthesized netlist holds the copies as separate flops
   * - DR5-1
     - The refill result waits one cycle in the queue manager's result
       register before it is written into its channel's heads, so in that
       cycle the head registers show one head too few. A claim that reads
       them takes the head that is already there and, seeing a packet
       without a head, starts an engine on the same ``next_packet`` field,
       so the result is written twice and one packet is sent twice. An SOP
       judged from them is sent to a ``next_packet`` field although the
       result completes the known heads, so no engine reads that field and
       the packet has no head until the next claim of the channel.
     - high
     - Claims of the channel wait while its result is in the register. The
       write-lane lookups and the update's head rule count the result as a
       head, and the update puts it ahead of that cycle's SOPs. An engine
       starts only after a claim, so never behind a waiting result.
     - RTL assertions (no result together with a claim or with two heads,
       no unknown head without an engine or a waiting result, no engine
       started behind a waiting result), ``+test=latency``,
       ``+test=collisions``, ``+test=full_drops``, ``+test=random``,
       ``model/pipeline.m``
     - closed: ``make sim`` and ``+test=random`` seeds 2, 3, 5, 7, 11, 19,
       23 and 29 pass with the RTL of commit f56297b, and ``make model``
       passes. A build without the claim wait, assertions left out, fails
       ``+test=latency``, ``+test=collisions``, ``+test=full_drops`` and
       ``+test=random`` (seed 1) with packets sent twice. A build with the
       old head rule fails the unknown-head assertion in ``+test=latency``
       and passes ``+test=random`` (seed 1), and with the assertions left
       out it passes ``+test=latency`` too, because the next claim's engine
       still finds the packet, so that half rests on the assertion. A probe build counted 1,388 waiting results
       and 1,302 claims held back by one in ``+test=latency``,
       ``+test=collisions``, ``+test=workload``, ``+test=full_drops`` and
       ``+test=random`` (seed 1), but only 9 SOPs on such a channel, one of
       which became the head behind the result. None of these builds is
       kept in the repository
   * - DR5-2
     - Each bank now takes its own two write hit flags from the allocator
       register instead of decoding the registered bank. When lane 0 is not
       stored, writer 1 takes the first pick. A flag set from the second pick
       in that case writes the segment into a bank that the queue manager
       never links, and the packet is sent with stale data. A flag merged by
       synthesis with ``enqueue_valid`` would bring back the shared flop. A
       flag placed in its bank channel must receive the late store decision
       across the die in the decision cycle, the case of DR-11.
     - high
     - Writer 1's flags follow the first pick when lane 0 is not stored, and
       the flags reset to 0. The RTL asserts that every flag equals the
       allocator register's valid flag and decoded bank. The plan keeps the
       flags near the allocator, so the wire to the bank falls in the write
       cycle.
     - every bench run (assertion), ``+test=smoke``, ``+test=collisions``,
       ``+test=full_drops``, ``+test=random``; flop names in the synthesized
       netlist; placed timing of the flags and the write select
     - open: ``make sim`` and ``+test=random`` seeds 2, 3, 5, 7 and 11 pass
       with the RTL of commit ba066ba, and its synthesized netlist holds the
       16 flags as separate flops, with the store decision at the flags at
       786 ps without wires. A build with writer 1's flags always on the
       second pick fails the assertion in ``+test=smoke`` and
       ``+test=random`` (seed 1), and with the assertions left out fails
       ``+test=smoke``, ``+test=collisions``, ``+test=full_drops`` and
       ``+test=random`` (seed 1) with wrong data at the egress. That build is
       not kept in the repository. Placed with the RTL of commit 7298c76 (make place, 4 threads, runs/rtl_timing_pass6.rst), the worst
       path into a write hit or data select flag is -31.3 ps, from the
       ingress's store copy
   * - DR5-3
     - Each bank's free index search is now a tree of 4-way merges (bits,
       nibbles, groups of 16, quarters), each taking the lowest and next
       non-empty part. A wrong lowest or second-lowest index hands out a
       segment that is still in use, so its data is overwritten and two
       lists are joined. The cases that break a merge are a lowest part with
       exactly one free segment (the second comes from the next part), a
       bank with one or no free segment, and a held allocation that is the
       lowest (the second is taken) or that is the lowest of its group while
       a lower group still has a free segment (the lowest is kept).
     - high
     - A part's second comes from the lowest part only when that part holds
       two, and from the next part otherwise. The held flag selects the
       second only when it equals its group's first and no lower group has
       a free segment. The RTL asserts in every cycle that the index equals a
       direct search of the masked bitmap.
     - every bench run (assertion), ``+test=collisions``,
       ``+test=full_drops``, ``+test=random``
     - closed: ``make sim`` and ``+test=random`` seeds 2, 3, 5, 7 and 11
       pass with the RTL of commit 4e86344. A stand-alone run of one free
       bank over 400,000 cycles, from full to empty, with the held segment
       the lowest in 113,017 of them, passes the assertion. Builds with the
       next part taken without the two-below term, with the held compare
       without the lower-group term or with the held group counted as a
       lower group, and with a part's two flag without the lowest part's
       pair each fail it. The stand-alone bench and those builds are not
       kept in the repository
   * - DR5-4
     - Each bank's SRAM address now comes from its own address flops in the
       allocator register, which copy the bank's free index in the decision
       cycle. A writer that stored into a bank at any index other than that
       bank's free index (writer 1 on the first pick when lane 0 is not
       stored, for example) would put the data in a segment that is not
       linked. The flops have no reset and follow the free index in every
       cycle, so a bank may use them only in a cycle in which it is written.
       A flop merged by synthesis with another one would bring back the
       shared path.
     - high
     - The picks are one-hot selects of the free indices, so the writer that
       stores into a bank takes that bank's free index in every case. The
       bank gates the copy with its write enable. The RTL asserts that the
       address of every bank with a write hit equals the hitting writer's
       index.
     - every bench run (assertion), ``+test=collisions``,
       ``+test=full_drops``, ``+test=random``; flop names in the synthesized
       netlist; placed timing of the address flops
     - open: ``make sim`` and ``+test=random`` seeds 2, 3, 5, 7 and 11 pass
       with the RTL of commit eb2a2f0, and its synthesized netlist holds the
       64 flops as ``u_data_store.gen_bank[b].u_bank.write_address[k]``,
       with their inputs at 81 ps without wires. A build with every bank's
       address taken from writer 0's pick fails ``+test=collisions``,
       ``+test=full_drops`` and ``+test=random`` (seed 1), with and without
       the new assertion, and passes ``+test=smoke``. That build is not kept
       in the repository. Placed with the RTL of commit 7298c76 (make place, 4 threads, runs/rtl_timing_pass6.rst), the data write
       class has +151.9 ps
   * - DR5-5
     - Every channel's update now takes its enqueue hits from a one-hot copy
       of the segment's channel in the second ingress stage. A copy loaded
       one stage early (from the lookup's capture register) applies each
       enqueue to the channel of the next segment, so the segment count,
       tail and heads of one channel move while the link store and the walks
       follow another. A copy merged by synthesis into the decode of
       ``segment_channel`` would bring back the 48-channel fanout. The packet
       count flags are now compares of the registered count offset by the
       held claims, and an offset off by one leaves a head unknown or starts
       a refill engine with every head known.
     - high
     - The copy is loaded from the same lookup-stage channel register as
       ``segment_channel`` in every cycle. The RTL asserts that every flag
       equals the decode of ``segment_channel`` from the first edge after
       reset, and the existing assertion checks the count flags against the
       count in every cycle.
     - every bench run (assertions), ``+test=workload``, ``+test=latency``,
       ``+test=collisions``, ``+test=full_drops``, ``+test=random``; flop
       names in the synthesized netlist
     - closed: ``make sim`` and ``+test=random`` seeds 2, 3, 5, 7 and 11 pass
       with the RTL of commit ddda65e, and its synthesized netlist holds the
       96 flags as separate flops. A build with the copy loaded from the
       capture register, its assertion left out, passes ``+test=smoke`` and
       fails ``+test=workload``, ``+test=latency``, ``+test=collisions``,
       ``+test=full_drops`` and ``+test=random`` (seed 1) on the queue
       manager's segment count and head assertions and the free bitmap's
       double free. A build whose flags take two held claims as one fails
       the count flag assertion in the same five runs. Neither build is kept
       in the repository
   * - DR6-1
     - Each free bank now takes its held flag and held index from flops of
       its own in the allocator register, instead of decoding
       ``write_valid``, ``write_bank`` and ``write_index``, which synthesis
       merges with ``enqueue_valid`` and ``enqueue_address``. The flag is
       set from the one-hot picks. When lane 0 is not stored, writer 1 takes
       the first pick, and a flag set from the second pick in that case
       clears the bitmap bit of a segment that is not written, while the
       written one stays free and is handed out again. The index copies the
       bank's free index. A copy merged by synthesis with ``write_address``
       would be placed in the data bank channel, far from the bitmap.
     - high
     - The flag is set when either writer stores and the bank is the first
       pick, or both store and it is the second pick. The writer that
       stores into a bank always takes that bank's free index, so the index
       flops copy it with no select. The flags reset low and the index
       copies reset high, which keeps them apart from ``write_address``. The
       RTL asserts that every flag equals the decode of the allocator
       register, and that a held bank's index equals its writer's index.
     - every bench run (assertions), ``+test=smoke``, ``+test=collisions``,
       ``+test=full_drops``, ``+test=random``; flop names in the
       synthesized netlist; placed timing of the free banks and the
       precedence
     - open: ``make sim`` and ``+test=random`` seeds 2, 3, 5, 7 and 11 pass
       with the RTL of commit a743565. The netlist synthesized from commit
       5897f30 (the same logic, without the link address assertion) holds the
       72 flops as ``u_write_allocator.gen_free[b].u_free_bank.held`` and
       ``held_index``, and no free bank register and no ``ahead`` bit starts at
       ``enqueue_valid`` or ``enqueue_address`` any more. Without wires, the
       worst slack into the free banks' index registers rises from 106.5 ps to
       162.9 ps and into ``ahead`` from 144.0 ps to 269.8 ps against the
       netlist of the frozen RTL, with the held flop as the new start of the
       latter. The copies give every bank its own bitmap clear decode, where
       the decode of ``write_index`` could be shared by all banks. Synthesized
       alone, the allocator has 2,075 more cells without buffers and ties than
       that of the frozen RTL. The block netlist of commit 5897f30 has 151,664
       such cells against 150,271. A build with writer 1's flag always on the
       second pick fails the new assertion in ``+test=smoke``,
       ``+test=collisions``, ``+test=full_drops`` and ``+test=random`` (seed
       1), and with that assertion left out fails the same four runs and
       ``+test=latency`` on the free bitmap and segment count assertions. That
       build is not kept in the repository. Placed with the RTL of commit 7298c76 (make place, 4 threads, runs/rtl_timing_pass6.rst), the
       worst path into a held flag is -22.3 ps and the bank selection class
       -30.2 ps (a read's freed bit into a bitmap)
   * - DR6-2
     - The link writes' segment address now comes from a copy of its own in
       the ingress instead of the lower bits of ``link_push_data``, which
       synthesis merged with ``enqueue_address`` beside the queue manager.
       Lane 1's address depends on whether lane 0 is stored (the second
       pick, or the first when lane 0 is not stored). A copy loaded from the
       wrong pick links the previous tail to a segment that holds other
       data, so a packet leaves with another packet's segments. A copy
       merged with ``enqueue_address`` or ``bypass_address`` would bring
       back the shared flop.
     - high
     - The copy is loaded with the same lane addresses as
       ``enqueue_address`` in every cycle and resets high, while
       ``enqueue_address`` has no reset and ``bypass_address`` resets low.
       The RTL asserts that the copy equals ``enqueue_address`` for every
       stored lane.
     - every bench run (assertion), ``+test=smoke``, ``+test=collisions``,
       ``+test=latency``, ``+test=random``; flop names in the synthesized
       netlist; placed timing of the link write queues
     - open: ``make sim`` and ``+test=random`` seeds 2, 3, 5, 7 and 11 pass
       with the RTL of commit a743565. The netlist synthesized from commit
       5897f30 holds the 22 address flops apart from the 22 of
       ``enqueue_address``, and no link write queue starts at
       ``enqueue_address`` any more. A build with lane 1's copy always taken
       from the second pick fails the new assertion in ``+test=smoke``,
       ``+test=collisions``, ``+test=full_drops`` and ``+test=random`` (seed
       1). With that assertion left out it fails ``+test=smoke``,
       ``+test=latency`` and ``+test=random`` (seed 1) with wrong data at the
       egress and ``+test=collisions`` on the segment count assertion, and
       passes ``+test=full_drops``. That build is not kept in the repository.
       Placed with the RTL of commit 7298c76 (make place, 4 threads, runs/rtl_timing_pass6.rst), no path from the
       copy is worse than -15 ps, and the worst into a link write queue is
       -26.6 ps, from ``link_push_bank``
   * - DR6-3
     - The allocator now takes each head's bank from flops and the two read
       issue flags late, and adds a read candidate back to a bank's count of
       eligible banks ahead of it only when its stream does not issue. When
       both heads name one bank, only one of them issues. If that bank were
       taken as unread because stream 0 does not issue, it would stay
       counted although stream 1 reads it, so the bank behind it would not
       be the first pick and no bank, or the wrong one, would be stored
       into. The second pick's valid flag now counts available banks from
       flops and has the same case. Writer 1's store flag is now registered
       once and ANDed with each bank's pick flag in the write cycle. A copy
       merged by synthesis with ``enqueue_valid`` or ``chosen_valid`` would
       bring back a shared flop, and a copy that shows a store right after
       reset would write a bank whose pick flag is set.
     - high
     - Stream 0's candidate counts as read when either stream issues and the
       heads share a bank, and stream 1's candidate is taken only where it
       differs from stream 0's. The RTL asserts in every cycle that both
       one-hot picks equal the plain find-first over the eligible banks and
       that the second valid flag equals their count of two or more. The
       store copy is held inverted with a reset to 0, and the pick flags
       reset to 0. The data selects use the pick flags without the store
       flag, since writer 0's hit and writer 1's pick never name one bank.
       The RTL asserts that the copy equals the allocator register from the
       first edge after a reset, that no bank has both data selects, and
       the existing check of every write hit against the register.
     - every bench run (assertions), ``+test=workload``, ``+test=latency``,
       ``+test=collisions``, ``+test=random``; flop names in the synthesized
       netlist; placed timing of the pick flags and the store copy
     - open: ``make sim`` and ``+test=random`` seeds 2, 3 and 4 pass with the
       RTL of commits 2776766 and 0bef4e1. A SAT proof in Yosys over every
       available mask, precedence matrix, pair of heads (one bank or none
       each) and pair of issue flags showed the new picks and valid flags
       equal to those of commit 51767d2. A build with stream 0's candidate
       read only on its own issue fails the pick assertion in
       ``+test=workload``, ``+test=latency``, ``+test=collisions``,
       ``+test=full_drops`` and ``+test=random`` (seed 1), and with the
       assertions left out fails ``+test=workload``, ``+test=latency``,
       ``+test=collisions`` and ``+test=random`` (seed 1) with wrong data at
       the egress. Neither the proof nor that build is kept in the
       repository. The synthesized netlist of 0bef4e1 holds
       ``u_write_allocator.write_no_store1`` and the eight pick flags as
       separate flops. Without wires, the worst path into a write hit or
       pick flag has 100.8 ps (85.7 ps into writer 1's hit flags at
       51767d2), and the store copy's path into the banks has 493.4 ps. The
       flags have not been placed with these changes alone. Placed with the RTL of commit 7298c76 (make place, 4 threads, runs/rtl_timing_pass6.rst), no
       path from ``fill_valid`` is worse than -15 ps, and the worst into a
       write hit or data select flag is -31.3 ps, from the ingress's store
       copy
   * - DR6-4
     - The claim decision now selects a copy of every channel's head count
       and a flag for the open packet not released early, both registered
       from the next state of the channel's update, instead of the head
       register and the framing state. A copy loaded from the registered
       state instead of the next state lags one update behind what the
       held-claim correction assumes. A claim in the cycle after a claim of
       the same channel then counts a head that is gone or misses one that
       was appended, and a claim after an EOP sees the packet as
       unreleased. A copy that synthesis merged into the head register
       would bring back the head register's fan-out.
     - high
     - Both load from ``heads_next``, ``open_next`` and ``early_next`` of
       the same update, so they show exactly what the channel registers and
       the framing state show after the edge. The head count copy resets
       to three, which keeps it apart from the head register. No claim is
       valid in the first cycle after reset and every packet count flag is
       low in it, so the reset value is never used. The RTL asserts that
       the copy equals the head register from the second cycle after reset
       and that the flag equals the ingress's framing state and the early
       release flag in every cycle.
     - every bench run (assertions), ``+test=latency``,
       ``+test=collisions``, ``+test=full_drops``, ``+test=flow_control``,
       ``+test=random``; flop names in the synthesized netlist
     - closed: ``make sim`` and ``+test=random`` seeds 2, 3, 5, 7 and 11
       pass with the RTL of commit 2c07d81, and its synthesized netlist
       holds the copies as ``u_queue_manager.claim_heads_copy`` and
       ``unreleased`` flops. A build with the copy loaded from the head
       register, its assertion left out, passes ``+test=smoke`` and
       ``+test=xoff_midpacket`` and fails the other ten runs of
       ``make sim`` on the existing assertion that a claim sees the heads
       of the update. That build is not kept in the repository. The
       sign-off mutant run on the same RTL leaves the release flag stuck
       at 0 (mutant 30) alive. We read this as no bench run requesting a
       channel whose only packet is open and not released early, so only
       the RTL assertion, which that run ignores, guards the case. The
       bench now requests channels whose newest packet is open in
       ``+test=collisions`` (bad input tb_open_packet_claim_channel1), and
       sign-off's mutant run on the merged RTL of commit f0e365e with that
       bench catches mutant 30. Placed with the RTL of commit 7298c76 (make place, 4 threads, runs/rtl_timing_pass6.rst), no path into
       ``claim_select`` or the request lanes' packet queues is worse than
       -15 ps
   * - DR6-5
     - The claim decision no longer gates the request lane's packet queue
       write or the next value of ``claim_select``, and the queue manager
       sends the claimed head whether or not the claim fires. The first
       free entry of the packet queue is loaded in every cycle. If that
       entry were counted from the queue before the walk's take, a cycle
       with a take and no claim would overwrite the entry that moves down
       into it. A head sent with an empty reply is not zero any more, so a
       walk that used it would read a stray list.
     - medium
     - The free entry is the count less the take, the same index the
       claim was written to before, and it is free after the edge whether
       or not a claim lands in it. The walk uses the head only for an entry
       that is not empty. ``claim_select`` loads the channel of the request
       that is first in the queue after a claim, and the claim only
       enables the load. Ready now picks one of two limits with the claim
       decision, and the RTL asserts in every cycle that it equals the
       former expression of the counts.
     - every bench run (assertions), ``+test=latency``,
       ``+test=backpressure``, ``+test=collisions``, ``+test=random``
     - closed: ``make sim`` and ``+test=random`` seeds 2, 3, 5, 7 and 11
       pass with the RTL of commit 2c07d81. No failing build was made for
       this row
   * - DR6-6
     - Every channel's update now takes its held claims from a copy of the
       held fire flag per group of eight channels, loaded with the fire
       flag and a compare of the claimed channel's upper bits with the
       group. A copy that took the wrong bits, or that synthesis merged
       into one flag, applies a claim to no channel or to the wrong one, or
       brings back the 48-channel fan-out.
     - high
     - Each copy loads only for claims of its own group, so no two copies
       have the same input. The claim lookup keeps the single flag. The RTL
       asserts in every cycle that every channel's claim hit equals the one
       made from the single flag.
     - every bench run (assertions), ``+test=workload``,
       ``+test=latency``, ``+test=random``; flop names in the synthesized
       netlist
     - closed: ``make sim`` and ``+test=random`` seeds 2, 3, 5, 7 and 11
       pass with the RTL of commit 2c07d81 (``make sim`` also with commit
       302d174 alone), and its synthesized netlist holds the 12 copies as
       ``u_queue_manager.held_fire_group`` flops. A build of commit 207ca05
       whose copies load for the next group up, this assertion left out,
       passes ``+test=smoke`` and fails the other eleven runs of
       ``make sim`` on the queue manager's segment count, claim head and
       refill engine assertions. That build is not kept in the repository.
       Placed with the RTL of commit 7298c76 (make place, 4 threads, runs/rtl_timing_pass6.rst), the group copies start the
       worst paths of the block, -34.0 ps into the second heads and -33.9 ps
       into the newest packets' first segments
   * - DR6-7
     - The notification mask for the next cycle is now made from each of
       the two prefixes, and the second pick's valid chooses between the
       masks at the last gate. Masks swapped between the two cases move the
       round-robin pointer past the wrong pick, so one channel is notified
       ahead of its turn.
     - medium
     - The mask for the second prefix is taken when the second pick is
       valid, as the registered positions after the last pick were before.
       The existing assertions compare the mask with the pointer and both
       picks with a reference round-robin search in every cycle.
     - every bench run (assertions), ``+test=workload``,
       ``+test=flow_control``, ``+test=random``
     - closed: ``make sim`` and ``+test=random`` seeds 2, 3, 5, 7 and 11
       pass with the RTL of commit 2c07d81. A build of commit 207ca05 with
       the two masks swapped fails every run of ``make sim`` on the
       assertion that the mask matches the pointer. That build is not kept
       in the repository. The sign-off mutant run on the same RTL leaves
       the wrap term of a mask stuck at 1 (mutant 22) alive. That mutant
       sends the pointer back to channel 0 after a pick at or above the
       pointer, which changes the notification order, so we read it as no
       bench check of that order beyond the RTL assertions, which that run
       ignores. The bench now checks that order after a pair picked above
       the pointer in ``+test=flow_control`` (bad input
       tb_notify_mask_wrap_channel40), and sign-off's mutant run on the
       merged RTL of commit f0e365e with that bench catches mutant 22.
       Placed with the RTL of commit 7298c76 (make place, 4 threads, runs/rtl_timing_pass6.rst), the worst path into ``upper``
       is -27.9 ps
   * - DR6-8
     - In RUN the walk now forms its link read request, address and first
       flag twice, once for a returning entry with eop set (the waiting
       claim's head, or no read) and once without (the entry's next
       pointer, or no read at the tail), and the entry's eop bit picks one
       of each pair. The bank select still comes from the shared selects.
       A pair built for the wrong case, or a first flag dropped in the eop
       case, sends a packet's first read as a follow read, so it loses its
       precedence over a refill and its address queue entry carries no SOP.
       A bank select that disagrees with the new address reads the wrong
       link SRAM.
     - high
     - Outside RUN the request, address and first flag use their own terms,
       which do not depend on the eop bit, and in RUN the two cases are the
       old selects with the eop bit fixed at 1 and at 0. The existing
       assertion checks in every cycle that the bank select equals the
       decode of the read address.
     - every bench run (assertion), ``+test=workload``, ``+test=latency``,
       ``+test=random``; wire-free timing of the synthesized netlist; placed
       timing of the link-follow loop
     - open: ``make sim`` and ``+test=random`` seeds 2, 3, 5, 7 and 11 pass
       with the RTL of commit c3da5ac. A build whose eop case keeps the old
       first flag instead of setting it for a new claim passes
       ``+test=smoke`` and fails ``+test=workload``, ``+test=latency`` and
       ``+test=random`` (seed 1) with first beats seen without SOP. That
       build is not kept in the repository. Wire-free at SS, the worst path through walk 0's
       first flag has +101.8 ps (+36.1 ps on the frozen RTL) and the block
       +53.8 ps with no failing endpoint (synthesis of commit c3da5ac). That
       netlist has 151,284 cells without buffers and ties, 1,013 more than a
       rerun of the frozen RTL's synthesis (150,271, as before). A build
       that split the first flag alone, which adds no logic of its own, gave
       151,664, so most of the rise comes from the remapping of the flat
       netlist rather than from the split. Placed with the RTL of commit 7298c76 (make place, 4 threads, runs/rtl_timing_pass6.rst), the
       link-follow loop has +9.4 ps
   * - DR6-9
     - The half select of each link bank's SRAM word now takes its own copy
       of read index bit 0, and ``read_index_q`` drives only the nine slot
       compares of the bypass. A copy that misses a read edge selects the
       wrong half of the word whenever two reads in a row differ in bit 0,
       and a copy merged by synthesis with ``read_index_q[0]`` brings back
       the 70-load net in front of the compares.
     - high
     - The copy is loaded from the read index at every edge, like
       ``read_index_q``, and resets high so that it stays a flop of its
       own. The RTL asserts that the copy equals ``read_index_q[0]`` from
       the second cycle after reset.
     - every bench run and ``make sim-unit`` (assertion); flop names in the
       synthesized netlist
     - open: ``make sim``, ``+test=random`` seeds 2, 3, 5, 7 and 11 and
       ``make sim-unit`` pass with the RTL of commit cb89086. A unit bench
       build whose copy is loaded from ``read_index_q[0]``, one read late,
       ends in UNIT FAIL with 5,601 errors with the assertions left out.
       That build is not kept in the repository. The synthesized netlist of
       commit c3da5ac holds the eight copies as
       ``u_link_store.gen_bank[b].u_bank.read_upper``. Placed with the RTL of commit 7298c76 (make place, 4 threads, runs/rtl_timing_pass6.rst), the
       worst path from a read index into a link SRAM read address is
       -30.5 ps
   * - DR6-10
     - The allocator's eligibility now takes the banks chosen in the
       previous cycle from an 8-bit mask register loaded with the held
       flags' next value, instead of copies of the register's valid flags
       and banks. Those copies reset high and had the same next value as
       the bank bits of the ingress's link address copy (DR6-2), so
       synthesis merged them and the eligibility's copy sat by the link
       banks (-54.6 ps into bank 3's held flag on the first placement of
       this pass). A mask that misses a bank lets a free index be given out
       twice (DR-1).
     - high
     - The mask resets high and the held flags low, so synthesis keeps them
       apart. It masks every bank in the first cycle after reset, when no
       segment can be decided yet, since a segment needs its capture and
       lookup stages first. The RTL asserts that every bit equals the
       decode of the allocator register from the first edge after a reset.
     - every bench run (assertion), ``+test=core_reset`` (traffic right
       after the reset), ``+test=collisions``; placed timing of the
       bank selection
     - closed: ``make sim`` passes with the RTL of commit 7298c76, and
       sign-off's bench, coverage and mutant checks pass on it (28 of 30,
       19 of 20 in control). Placed with the RTL of commit 7298c76 (make place, 4 threads, runs/rtl_timing_pass6.rst), no path from
       ``link_push_data`` reaches the allocator, the worst path into a held
       flag is -22.3 ps, and the block's worst slack is -34.0 ps
   * - DR6-11
     - The four-state reset run (``scripts/xprop_sim.sh``) hung after the
       first configuration write with every control output unknown. An
       idle walk keeps its address, which had no reset, and the read
       scheduler's head takes that address's bank even while its queue is
       empty. The allocator's find-first counts the read candidates first
       and adds back those that do not issue, which gives the right answer
       for any bank but turns unknown in simulation when the bank is
       unknown, and from there the unknown reached every control output.
     - medium
     - The walk's address register resets to 0. Silicon was not wrong, but a
       four-state run that cannot get past the first segment checks nothing
       after it. The reset is one AND term in front of 11 flops per walk.
     - ``scripts/xprop_sim.sh`` (passes), its bad input
       ``tests/cases/xprop_walk_address_without_reset.patch`` (fails with
       the run's new watchdog), every bench run
     - closed: the script passes on the RTL of commit 4d859b7 and fails on
       the bad input; ``signoff run --only lock,design,bench,mutants,coverage``
       passes on it (survivors 20, 21, 91, as before). Placed with that RTL
       (make place, 6 threads, runs/bank_channels.rst), the link-follow class
       is -23.9 ps and its worst path ends at a link SRAM read address, not at
       the walk's address register; the block's worst is -33.6 ps
   * - DR6-12
     - The egress output registers loaded behind a clock gate whose enable
       ``egk_ready`` drives. The tree builder clocks a gate ahead of its
       registers by the depth of the gate's own tree, 184 ps for the 272
       output registers of a stream, which spread along the east edge with
       their pins, so the ready input's 445 ps budget left -209.7 ps at the
       gate's enable after the tree (fifth full pass, the block's worst
       endpoint).
     - high
     - The output registers load through a select on ``out_load`` and take
       the ungated clock, as the review's fix for DR-2 describes. The ready
       input now reaches about 270 select inputs through a buffer tree. The
       FIFO entries keep their gates, whose enables come from flops.
     - ``+test=backpressure``, ``+test=workload``, every bench run;
       timing of the ready input after the tree
     - open: ``signoff run --only lock,design,bench,mutants,coverage`` on the
       RTL of commit 565ca1e passes (survivors 20, 21, 91, as before). With
       the flow of commit f1bc827 (runs/bank_channels.rst) the resizer ends
       placement at -60.1 ps at ``eg0_data[107]``, the worst endpoint after
       the tree is a link SRAM read address (-121.3 ps), and none of the five
       worst endpoints after global routing is an egress output register.
       The ready path is not yet met at placement
   * - DR6-13
     - The crossbar select flags of each stream sat in the egress stream,
       where their inputs come from, and each drove the 256 select gates
       beside its bank's output registers in the bank channel. After routing
       stream 0's flag for bank 2 reached them through 16 buffers, 700 ps
       after its clock (-277.5 ps at ``cross_beat[129]`` after global
       routing, -391.5 ps after routing, layout of commit f1bc827).
     - high
     - Each bank registers its own select flag for each stream: the bank's
       read hit of the stream, which it already decodes for its chip enable,
       is registered at the SRAM read edge and again at the bank register
       edge, the same edges at which the egress stream set its flag before.
       The flow places the two flags in the bank channel beside the clock
       gate. The data path and its AND-OR are unchanged. Worked case: a beat
       of stream 1 reads bank 5 at edge 2, so the flag of bank 5 for stream 1
       is set at edge 4 with the bank register and selects its data into the
       crossbar register at edge 5; an empty reply reads no bank and sets no
       flag, and the read scheduler issues at most one read a bank a cycle,
       so at most one flag of a bank is set.
     - every bench run, ``+test=latency``; timing of the crossbar stage
       after global routing and routing
     - open: the bench and ``signoff run --only
       lock,design,bench,mutants,coverage`` pass on the changed RTL
       (survivors 21 and 91 with the bench of commit ab6695a); the crossbar
       class is at +198.3 ps at placement (runs/closure_pass1.rst), and its
       routed timing is not yet judged
   * - DR7-1
     - After a core reset, with no reads and one segment every two cycles,
       channels 0 to 7 store one segment each (banks 0 to 7), then channel 0
       stores two more and channel 8 one. The eleventh segment goes to bank 0,
       which has lost its tail, instead of bank 2, so the bank rule after reset
       in the interface specification no longer holds. The probes of
       ``latency``, ``collisions`` and ``full_drops`` place segments by that
       rule, so the link coverage checks fail and the link-queue probes of
       ``full_drops`` never fill a queue (``LINK_QUEUE_PEAK`` 1 in every bank).
     - high
     - The interface specification states the tail order with its guard as
       the bank rule, with a placement after reset that a test can rely on,
       and the bench places its probe segments by a model of that order. The
       change lands only when these runs pass again.
     - ``+test=latency``, ``+test=collisions``, ``+test=full_drops`` (probes
       reached in every bank); a directed run of the eleven segments above
     - closed: the interface specification states the tail order with its
       guards and its timing, and the bench places its probes by a model of
       it. On the RTL of commit 083df5d ``latency``, ``collisions`` and
       ``full_drops`` pass with their probes reached in every bank, and
       ``latency`` stores the eleven segments with their banks typed in from
       the rule (0 to 7, then 0, 1 and 0). The bench checks that its plan
       agrees with those banks in every build, but the data bank writes are
       held to them only by the plan check of ``make sim``, which sign-off's
       bench build leaves out
   * - DR7-2
     - The exact fill of ``full_drops`` (no reads, 47 packets of 32 segments
       on both lanes, then one-segment packets on channel 47) no longer
       stores 2,048 segments. The tail order keeps bank 3 back until every
       other bank is under 16 free. At the
       1,901st stored segment the other banks have 15 free each and bank 3
       has 42. Only the free count decides from there, and bank 3, eligible
       every other cycle, takes every fourth segment, so the others fill
       first and the last segments find bank 3 alone. Five segments are
       dropped on ``DROP_NO_ROOM`` with bank 3 still holding 7 free, and
       the bench reports packet 540 of channel 47 as never notified.
     - high
     - Keep the banks within a bounded spread of free counts: a bank 16 or
       more below the most free bank goes behind every other, as a bank
       under 16 free does now, so no bank can enter the last 128 segments
       with a surplus that its every-other-cycle eligibility cannot use.
       ``full_drops`` and the no-room count of ``workload`` decide the bound.
     - ``+test=full_drops`` (``FREE_SEGMENTS`` 0 after the exact fill),
       ``+test=workload`` (no-room drops with room left)
     - closed: the bound is in the RTL of commit 083df5d and in the
       interface specification's bank rule, the bench's bank plan follows
       it, and ``full_drops`` opens with the exact fill at two a cycle
       again. On that RTL ``full_drops`` and ``full_fill`` pass (2,048
       segments stored, ``FREE_SEGMENTS`` 0), and the probes of ``latency``,
       ``collisions`` and ``full_drops`` reach every bank with the same cover
       counts. On the allocator before the bound both fail at cycle 1,182
       (packet 540 of channel 47 never notified), and the bad input
       ``tb_drift_guard_removed`` makes ``full_drops`` fail. ``link_load``
       stays clean on load seeds 1 to 16 over 22,000 cycles
   * - DR7-3
     - Both ``egk_ready`` pins lie at the south end of the east edge
       (y = 5.6 and 6.1 um), because the pin order starts with each stream's
       valid and ready, while the pop logic that they drive is placed near
       the middle of the egress strip. On the RTL of commit 083df5d the
       ready path crosses 250 um of wire before its buffer tree to the 256
       data registers even starts: -115.6 ps at placement and -187.1 ps
       after the tree, the block's worst endpoint.
     - high
     - The streams' control pins and the scheduler pins go in the middle of
       the egress data pins, so that the ready pin, the pop logic and the
       middle of the data registers meet and the tree spans half the edge
       each way.
     - Placed timing of the ready path, then its timing after the tree and
       after routing
     - open: with the new order (flow commit f2e47b1) the ready path is at
       -54.8 ps at placement and the block's placement at -101.7 ps and
       -37.8 ns (-118.9 ps and -162.0 ns before). The tree stage ends at
       -117.6 ps on the link-follow loop, so the ready path is no longer the
       worst endpoint, but its own slack after the tree and after routing
       is not yet known. After global routing (build B2) the worst setup
       path is the link-follow loop again (-143.8 ps); the ready path's own
       routed slack is not yet known
   * - DR8-1
     - Both receive lanes carry a one-segment packet every cycle on
       channels outside XOFF, and the scheduler requests every notified
       channel on both lanes. Lane 0's head needs a lookup while both
       engines run on other channels and lose link-bank grants, and lane
       1's newer claim of the same channel is skipped behind it. Lane 1's
       claim is made 9 or 10 cycles after its request became its head,
       against the specification's 8 (about one run in ten of 20,000
       cycles on the RTL of commit 083df5d).
     - medium
     - A head can need the third unclaimed packet of its channel, which is
       three chained lookups of two cycles each, and the walks' first reads
       take the link banks first, so 8 cycles cannot hold in every order of
       lost grants. An engine is now free whenever it is idle or in its
       link-data cycle, whatever its channel, and the older head takes it
       first (commit ae15fb1). The specification states 14 cycles, with the
       case argument in the plan (Claim wait bound), and the request lane
       asserts it.
     - ``+test=latency`` (its claim traffic, draw 23, checked at the ports
       against the latency plus 14 cycles), ``make sim``'s
       ``claim_traffic`` (draws 1 to 16), ``+test=request_rate``,
       ``make model`` (pipeline model with the engine take rule, older head
       first and a 14-cycle wait check; fault cases ``newerfirst`` and
       ``waitbound``)
     - open: the bound rests on the plan's case argument, which was worked
       through by hand; the pipeline model (commit ab69d76) checks the take
       rule and the 14 cycles only at 2 channels and 3 packets, where one
       channel at a time needs a lookup, so it reaches the older-head order
       but no engine taken from another channel, no claim waiting for an
       engine and no wait over 1 cycle. No run came near 14 cycles (longest
       wait 9)
   * - DR8-2
     - Link updates gather in one bank's write queue, which retires one a
       cycle. Near full, the bank rule's free-count guards send the tails of
       new channels into the one bank with room (``light_tails``, 24 light
       channels' tails in bank 0, then both lanes on them: 5 packets
       dropped with 599 segments free). With plenty of room, the first
       segments of the channels' newest packets gather in one bank, which
       the bank rule does not count (``next_packet_gather``: 3 of 20 SOPs
       dropped with more than 1,700 free). Both contradict the rule that
       two segments are stored every cycle while the buffer has room.
     - high
     - None, and none fits the block as specified. A bank order that puts a
       bank 8 tails above another behind every other bank (commit e39fd12)
       mended the first case but let the free counts drift apart in fills
       with no reads (the exact fill of ``full_drops`` lost segments), so it
       was taken out again (commit 993ddeb). A bank is chosen at most every
       other cycle and each stored segment later needs at most two link
       writes, so over any stretch in which a bank's writes never all
       retire, the writes that arrive exceed those retired by at most the
       channel tails and newest packets' first segments that lay in the bank
       when the stretch began, plus one. Up to 2 x ``CHANNELS`` + 1 writes
       (97 at 48 channels) can therefore wait for one bank. A scratch Murphi
       model of the write load needed exactly 2 x C + 1 entries at C = 2 to
       4, and one deferred link and next-packet register per channel in
       front of the queue still left a queue that grows with C. A cap on the
       writes owed to a bank does not remove the need, because near full the
       only banks with free segments can all be over the cap, and the
       allocator must then either place there, which builds the same load
       for the moment reads make room elsewhere, or drop with room. The
       link bank synthesized alone with a 97-entry queue is 4,747 um2 and
       40,963 cells against 427 um2 and 3,588 cells at 8 entries, so eight
       of them add about 34,600 um2 and 299,000 cells to a block of 43,794
       um2 and 168,740 cells, past the specification's ceiling of 310,000
       cells and the frozen core. The flops alone (2,857 a bank) would
       outnumber the rest of the block's. One write pool shared by all
       banks (commit 9a8a5dd, rows DR9-1 and DR9-2) stored every packet of
       both runs, but alone it is 10,683 um2, it takes the starting
       utilization from 48.4% to 56.0% of the frozen core, and its placement
       did not legalize, so it was taken out again (commit b15d1aa,
       runs/link_write_pool.rst). A mend therefore needs a decision on the
       requirements (more link write bandwidth per bank, more area, or a
       stated limit on how link writes may gather).
     - ``make sim``'s ``light_tails`` and ``next_packet_gather`` (48, 64
       and 96 channels)
     - open: both runs fail on the RTL as it stands and are listed misses
   * - DR8-3
     - Both lanes request one-segment packets of 16 channels that all lie in
       link bank 0. Both walks' first reads and the lookups' reads meet on
       that bank. Urgent lookups take it every other cycle, each of them
       passing the walks' turn, so walk 1 wins every cycle between and walk
       0's first read loses its bank 19 cycles in a row while its stream
       sits idle with a request waiting.
     - medium
     - The turn passes only when a walk reads the bank (commit 781517d).
       Urgent lookups take a bank in at most two cycles of three and the
       cycle between goes to a walk, so a walk's first read waits at most 5
       cycles, which the link store asserts and the specification's Latency
       section states.
     - ``+test=hot_link_bank``
     - open until ``+test=hot_link_bank`` passes in ``make sim``
   * - DR9-1
     - The shared link write pool of commit 9a8a5dd (2 x ``CHANNELS`` + 16
       entries, any bank's write port and every link reader reaching every
       entry) synthesized alone is 75,261 cells and 7,227 um2 with default
       mapping, and 97,395 cells and 10,683 um2 with the flow's script,
       against the 3,416 um2 of the eight queues it replaces. The block then
       starts at 56.0% utilization of a core fixed at 48%. Its sizing is not
       proved for all banks together: the write load model reaches 2 x C +
       8 at 2 channels and 13 at 3 channels and 3 banks, and if a pool full
       by 3 entries ever took a fourth push, two slots would share one entry
       and a link write would be lost without an error.
     - high
     - The pool was taken out (commit b15d1aa). No structure that stores
       about two link writes per channel, reachable by all eight write
       ports and all four readers, was found that fits the frozen core.
     - runs/link_write_pool.rst (synthesis, floorplan of build lay9,
       placement failed with DPL-0036)
     - closed: not adopted
   * - DR9-2
     - In the same pool, timed alone without wires at SS, a reader's
       registered address reaches its bypass data at 850 ps (311 ps of it
       one flop driving 323 loads) against about 240 ps for the link SRAM's
       output, so the link-follow loop grows by a few hundred picoseconds,
       and each bank's retire select reaches its register at 907 ps.
     - high
     - None needed once the pool was taken out. It would have needed the
       retired write registered before the SRAM port and a walk step that
       is repeated when it meets a waiting write.
     - runs/link_write_pool.rst
     - closed: not adopted
   * - DR9-3
     - After a core reset, one-segment packets on lane 0 every other cycle
       on channel n mod 8 fill all 2,048 segments, bank n mod 8 for the
       n-th. Sixteen requests of channel 3 free 16 segments, all in bank 3.
       Both lanes then send every cycle: bank 3 is eligible only every other
       cycle, so lane 1 is always dropped and lane 0 every other cycle, as
       ``DROP_NO_ROOM`` with ``FREE_SEGMENTS`` above 0, against the
       specification's sentence that two segments are stored every cycle
       while the buffer has room.
     - medium
     - The drop rule was right and the sentence was not. The specification
       (Receive and framing, Throughput) now says that two segments are
       stored every cycle while at least six banks have free segments,
       since two banks read and two chosen in the cycle before leave two of
       six eligible.
     - ``make sim``'s ``one_bank_room`` (room in bank 3 alone: 16 of 64
       segments stored, 48 dropped on ``DROP_NO_ROOM``), and
       ``+test=full_drops`` for the exact fill two a cycle
     - closed: ``one_bank_room`` passes on the RTL of commit 781517d
