Link queue drops, claim waits and the scan shift database
=========================================================

Four faults were found on the frozen RTL and flow of commit 5683bc1. Each
has a testbench run or a bad input that fails before its change and passes
after it. The load parts ``link_load``, ``claim_wait`` and ``three_channels``
run at the end of ``smoke``, ``latency`` and ``collisions``, because sign-off's
bench takes at most 12 runs, and they were measured as runs of their own
before they were folded in. This record gives the runs. The RTL changes are in commits
953390d (bank order by channel tails), 5d3ffc9 (claims and refill engines),
1af7547 (one link queue entry for an SOP behind a one-segment packet), and
their RTL is that of commit cf5fbc6.

Segments dropped for the link queue
-----------------------------------

Every stored segment queues the link of its channel's tail in that tail's bank,
and each bank's queue of 8 entries retires one entry a cycle. The allocator
ordered the banks by free count only, so in the pattern of ``link_load`` (24
channels opening one packet each on lane 0 of every fourth cycle while eight
filler channels take the other slots) every opening segment landed in bank 0.
When the 24 channels then sent their second segments two a cycle, bank 0's
queue took two entries a cycle and retired one::

    link_load: tails pattern stored 238 of 248 segments, DROP_LINK_QUEUE 5, FREE_SEGMENTS 1810

The allocator now orders the banks by the number of channel tails they hold,
fewest first, then by free count. The same pattern stores all 248 segments
with no link-queue drop (FREE_SEGMENTS 1800).

That was not enough for one-segment packets at two a cycle on random channels
(the second phase of ``link_load``). An SOP on a channel with two unclaimed
packets needs the link of the previous tail and a next-packet write into the
newest packet's first segment, and for a one-segment packet both go into the
same entry's bank, so the queue load is about 0.5 entries a cycle in batches
of two to four. With the tail order alone every load seed dropped segments.
Commit 1af7547 leaves out the next-packet write in that case, because the
tail's own link entry already names the SOP with EOP set, and the refill takes
the next pointer from an entry with EOP set.

==================================  ====================  =====================
``link_load``, load seeds 1 to 16   Link-queue drops      Lowest FREE_SEGMENTS
over 22,000 cycles                  per seed              read
==================================  ====================  =====================
RTL of commit 5683bc1               0 to 10 (54 in all)   118
RTL of commit eb585c0 (tail order)  1 to 14, every seed   104
RTL of commit cf5fbc6 (both)        0 on every seed       104
==================================  ====================  =====================

On commit eb585c0 four seeds stopped at their first drop, so the range counts
the twelve that ran to the end. The drop guard stays. With free room confined
to one or two banks, tails still pile into one bank, and the worst link-queue
pattern of ``full_drops`` reaches ``LINK_QUEUE_PEAK`` 8 with nine drops in
every bank after the other banks have been filled.

The tail order lets the banks' free counts drift apart, which broke the exact
fill of the buffer at two segments a cycle (review row DR7-2). On the RTL of
commit cf5fbc6 the exact fill (``full_fill``, and ``full_drops`` when it fills
at two a cycle) stores 2,046 of 2,051 segments and never notifies packet 540
of channel 47; the RTL of commit 5683bc1 filled exactly. Commit 083df5d puts a
bank 16 or more free segments below another behind every other bank, as it
does a bank under 16 free, and asserts that with no reads since reset no bank
lies more than 18 below another. The bench's bank plan follows the new order,
and the probes of ``latency``, ``collisions`` and ``full_drops`` now fill every
bank and then read one bank free to steer tails into it, since the guard no
longer lets the free counts lie far apart. ``full_drops`` opens with the exact
fill at two a cycle again, so sign-off's bench runs include it:

=========================================  ======================  ======================
``make sim``, bench of this change         RTL of commit cf5fbc6   RTL of commit 083df5d
=========================================  ======================  ======================
``full_drops`` (exact fill)                fails at cycle 1,182    passes
``full_fill``                              2,046 of 2,051 beats    passes
Planned segments off the plan, latency     8,071                   0
Planned segments off the plan, collisions  2,236                   0
Planned segments off the plan, full_drops  150                     0
=========================================  ======================  ======================

The read rate of ``workload`` is 1.883 segments a cycle at 48 channels and
1.829 at 64 (``make sim64``) on the RTL of commit 083df5d, against 1.882 and
1.850 on the RTL of commit cf5fbc6 with the bench before this change.

Every one of the thirteen runs of ``make sim`` passes on the RTL of commit
083df5d. The bad input ``tb_drift_guard_removed`` (the guard taken out of the
allocator) makes ``full_drops`` fail. ``link_load`` drops nothing on load seeds
1 to 16 over 22,000 cycles with the guard (commit message of 083df5d).

``link_load`` also gains a part that fills one link queue on legal traffic.
After 256 one-segment packets, one in each bank in turn, channel 0's 32
packets are read, which leaves bank 0 32 segments ahead, so the guard puts it
first and 14 channels' tails land there. Seven pairs of SOPs on those channels
then put two entries a cycle into bank 0's queue, which reaches 8 with no drop
(``STORED_SEGMENTS`` 284, ``DROP_LINK_QUEUE`` 0, ``LINK_QUEUE_PEAK`` 8 on the RTL
of commit 083df5d). With it, ``tb_link_queue_room_short_by_three`` makes
``smoke`` fail again (281 of 284 stored), and a new bad input,
``tb_link_write_enable_stuck_bank0``, holds link SRAM 0's write enable at 1 as
sign-off's surviving mutant 19 did. The last entry of the full queue is then
written back over a reused index, and ``smoke`` fails at segment 104 of the
160-segment packet that reuses it (tb/README.rst gives the argument).

Claims that waited more than 8 cycles
-------------------------------------

The queue manager held every claim of a channel while a refill engine ran on
it or its result waited, and one refill round found at most two heads. With
three or more requests outstanding on one channel across both lanes a claim
waited for two rounds. ``claim_wait`` (120 packets on one channel, both lanes
requesting in 20% of cycles) stops on the RTL of commit 5683bc1 at::

    pb_request_lane.sv:173 ... gen_lane[1]: claim waited more than 8 cycles

Commit 5d3ffc9 lets a claim take a refill result in the cycle it lands and
keeps the engine reading while claims use up the heads, and a newer lane head
takes the second head instead of waiting behind the other lane's queued
request. ``claim_wait`` passes on 100 request draws with a longest wait of 11
edges from acceptance to the first beat's launch, and the third claim of a
triple in ``latency`` launches 10 cycles after it is presented (11 before).
The 8-cycle bound is asserted in the RTL and was not exceeded in any run, but
it is not proved: with the link banks' refill grants lost in the worst order,
the argument in the change allows more than 8 cycles.

The queue manager's check that a claim sees the same appends as the update
fired on legal traffic (``three_channels``: three channels, both lanes 60%
loaded, 30% EOP)::

    lane 1: appends seen by the claim differ from the update's

in a cycle in which the claim was held and its view unused. The check now
covers the claims whose view starts an engine. ``three_channels`` passes on 32
draws, and a copy whose claim view ignores a waiting result fires the check
on 4 of 4 draws.

Scan shift on the final database
--------------------------------

``scripts/scan_shift_sim.sh`` read the stitched database unless told
otherwise, and ``make signoff`` named no other, so the netlist handed off was
never shifted. The script now reads ``6_final.odb``. The bad input
``tests/cases/scan_shift_final_only.tcl`` swaps two chain inputs in the final
database only. It was run on the stitched database of the old-RTL build of
this session standing in for a final one (no final database exists on this
machine): the new script fails it (``SCAN-SHIFT FAIL: 2 of 16 chains do not
shift``) and the script of commit 5683bc1 passes it.

Layout
------

The block was placed with the RTL of commit cf5fbc6 (``make cts THREADS=8``,
stopped after placement to free the cores for the checks) and with the RTL of
commit 083df5d (``make groute THREADS=8`` on flow commit 083df5d, build B):

=====================  ==============  ==============  ==============
Placement              5683bc1 (C)     cf5fbc6         083df5d (B)
=====================  ==============  ==============  ==============
Cells after synthesis  165,391         168,482         169,551
Worst setup slack      -71.1 ps        -118.7 ps       -118.9 ps
Total negative slack   -27.2 ns        -91.7 ns        -162.0 ns
Routing overflow       1,513           not kept        3,854
=====================  ==============  ==============  ==============

On cf5fbc6 the worst paths are the link-follow loop again (link SRAM 6 to the
read address of link SRAM 4, -86.8 ps on the path report's estimate) and,
new, the allocator's tail compare flags (``tails_lagging``). On B the worst
classes are the read pick into the free bitmaps (-118.9 ps, from stream 0's
``beat_read`` in the egress strip to bank 3's bitmap, eleven buffers of wire),
the queue manager's notification picks (-115.1 ps, from the pending counts to
the round-robin mask), the ready inputs of the egress streams (-115.6 ps), the
link-follow loop (-90.6 ps) and the first link read (-88.8 ps). A placement
of the RTL of commit eb585c0 (without the one-entry rule) gave -119.0 ps and
6,694 overflow in the routing estimate.

B's tree stage ended its setup repair at -175.1 ps (-187.1 ps before it), at
the data registers of egress stream 1, with a register spread of 58.1 ps at
SS. The ready path explains it::

    input external delay      445.0  922.5 v  (clock at the mean arrival, 477.5)
    eg1_ready (in)              3.0  925.5 v
    input65/Y (BUFx5)          23.0  948.5 v
    wire21064..21061 (BUFx16) 187.1 1135.6 v
    _238138_/Y (NOR2x2)        47.1 1182.7 ^  ... 1420.2 at eg1_data[8]/D
    clock at eg1_data[8]          404.9, slack -187.1

Both ready pins were at the south end of the east edge (y = 5.6 and 6.1 um),
because the pin order began with each stream's valid and ready. The pop
logic that they drive lay at about (158, 233) um in B and (226, 129) um in C,
so the wire ran 250 um in B and 130 um in C before the buffer tree to the 256
data registers even began. After the tree and before its repair, C's worst
input path had +112.4 ps of slack and B's -187.1 ps. The floorplan now puts the streams' control pins and the
scheduler pins in the middle of the egress data pins (flow commit f2e47b1).
B was stopped in its hold repair, and the block was placed again from
synthesis with that pin order (build B2, ``make groute THREADS=8``).

With the new pin order (B2) the placement of the same RTL ends at -101.7 ps
and -37.8 ns (B: -118.9 ps and -162.0 ns). The ready path is at -54.8 ps
(-115.6 ps), the read pick into the free bitmaps has left the worst classes
(B's -118.9 ps path now starts a class at +202.7 ps), and the worst paths are
the link-follow loop into link SRAM 0's read address (-103.2 ps at the end of
repair, -74.3 ps between link SRAMs in the class report), the first link read
(-68.6 ps) and the queue manager's notification picks (-70.3 ps).

==========================  ==============  ==============
Placement, RTL 083df5d      B               B2
==========================  ==============  ==============
Worst setup slack           -118.9 ps       -101.7 ps
Total negative slack        -162.0 ns       -37.8 ns
Ready path (eg1_ready)      -115.6 ps       -54.8 ps
Routing overflow estimate   3,854           4,488
Instances                   208,447         208,471
==========================  ==============  ==============

.. figure:: place_link_queue.png

   B2 after placement (``reports/place.png`` of the place stage, scaled down),
   with the north bank row at the top and the keep-out in the northeast corner.

The routing estimate of both B and B2 is worse than C's (1,513). The
congestion reports of a rerun of the same estimate on each placement, summed
over 40 um squares (3,823 for B and 4,537 for B2 in all, against the stage's
3,854 and 4,488), put 3,518 and 4,065 in one strip under the north bank row
(x = 80 to 160 um, y = 280 to 320 um), where C had almost
none (C's overflow lay below and east of the south link row, 1,466 of 1,551
at x = 120 to 160 um). The strip holds 3,204 cells in B2 against 1,905 in C:
about 1,300 AO22, NOR2 and OR cells (672 NOR2x1 against 43 in C), about 1,000
buffers and 430 taps. The named nets in its overflow are mostly the egress
crossbar's data. The ends of the nets that overflow most in B2 lie at
x = 110 to 140 um and y = 260 to 317 um, around the south end of bank 6's
channel (its ``read_pending`` register is at (113, 262) um), with wire buffers
inside the channel, so the crossing into bank 6's channel is where the
estimate overflows. Which logic crowds there, and why the RTL change moved
it, was not traced.

B2's tree stage (``make groute THREADS=8``) reads -163.9 ps and -186.4 ns of setup at SS before its repair, worst
at the link write queue of bank 2 (B: -187.1 ps and -365.5 ns, at the egress
data registers), with a register clock spread of 51.6 ps at SS and 37.9 ps at
FF. Its setup repair ends at -118.2 ps, on the link-follow loop into link SRAM
0's read address, with -89.7 ns over 3,199 failing endpoints and 3.6% SLVT
(B: -175.1 ps and -271.2 ns when it was stopped). Hold repair then met
hold in both modes with 10,134 buffers (functional +10.0 ps after four sweeps
from -67.6 ps, shift +12.3 ps at SS and +10.0 ps at FF), and the stage ends
in 117 minutes from the stitched database:

==========================  ==============  ==============
End of tree stage           C (5683bc1)     B2 (083df5d)
==========================  ==============  ==============
Setup at SS                 -87.0 ps        -117.6 ps
Total negative slack        -96.8 ns        -91.4 ns
Hold at SS / FF             +11.3 / +10.0   +12.3 / +10.0
Hold buffers                12,059          10,134
SLVT share                  3.6%            3.4%
Standard cells              202,322         203,817
==========================  ==============  ==============

The worst endpoints are link SRAM 0's read address bits. The make run went on
into global routing, which had not ended when this record was written, so
B2's global route, routing and sign-off are not yet known.

A trial of the router on C's global route (old RTL, four threads instead of
the flow's twelve) held 20.7 GB after 10% of its first iteration (6.5
minutes) and 32.3 GB after 20% (17.4 minutes), so most of its memory does not
scale with threads. It was stopped to leave memory for B's tree stage.

What was not run
----------------

No layout of the RTL of commit 083df5d has reached global routing, so its
timing after the tree, its routing and its sign-off are not known, and every
routed figure of the README still comes from older RTL. The Murphi models now
hold the refill and one-entry rules (doc/model_checking.rst), but not the
second-head claims of a newer lane head or an engine shared between channels,
and five of their 18 fault cases do not show their error. The 8-cycle claim
bound is asserted, not proved. ``make check-signoff-cases`` was not run as a
whole, since no final database exists.
