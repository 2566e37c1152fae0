Claim waits, gathered link writes and the crossbar placement
=============================================================

Two faults were found on the RTL of commit 083df5d: segments were still
dropped for the link queue with room in the buffer, and claims still waited
more than 8 cycles when claims on several channels needed lookups. The claim
wait got a new engine rule and a bound of 14 cycles. The link-queue drops have
no fix, and both cases stay in the bench as listed misses. The global routing
of build B2 also showed where the congestion strip under the north bank row
comes from, and the crossbar registers are now placed by the flow.

Link writes gathered in one bank
--------------------------------

``light_tails`` (``make sim`` only) fills the buffer so that bank 0 holds the
only spare room, reads free room elsewhere, puts the tails of the 24 light
channels into bank 0 and then sends both lanes on those channels. Each segment
links behind a tail in bank 0, two a cycle, and the queue retires one.
``next_packet_gather`` gathers the first segments of 20 channels' newest
packets in bank 0 with plenty of room, then sends SOPs on those channels,
which cannot become heads and write next-packet fields in bank 0.

======================  ========  ========  ===================  ====
Run                     Channels  Stored    ``DROP_LINK_QUEUE``  Peak
======================  ========  ========  ===================  ====
``light_tails``         48        19 of 24  5                    8
``light_tails``         64, 96    19 of 24  5                    8
``next_packet_gather``  48        17 of 20  3                    8
``next_packet_gather``  64        18 of 22  4                    8
``next_packet_gather``  96        20 of 26  6                    8
======================  ========  ========  ===================  ====

In ``light_tails`` ``FREE_SEGMENTS`` reads 599 after the last phase, in
``next_packet_gather`` more than 1,700. The 48-channel rows come from ``make
sim`` on the merge of this landing, the others from ``make sim64`` with
``SIM64_CHANNELS`` 64 and 96 on the bench of commit 71a59e7.

Commit e39fd12 tried a bank order that puts a bank 8 or more tails above
another behind every other bank, ahead of the free-count guards. It mended
``light_tails`` (7, 9 and 13 light tails in bank 0 at 48, 64 and 96 channels,
all 24 stored, ``DROP_LINK_QUEUE`` unchanged, on the bench of commit 32c8471)
but let the free counts drift apart in fills with no reads. The RTL's drift
assertion stopped ``full_drops``, ``full_fill`` and ``xoff_midpacket``
("bank 1 has 181 free segments, 19 below bank 0"). Built without assertions,
the exact fill lost segments near full (channel 47's packet 451 never
notified), ``xoff_midpacket`` truncated a packet, and the claim traffic lost
packets for lack of room with well over 64 segments free in 9 of 120 draws at
48 channels and 18 of 48 at 64. The allocator of 083df5d passes all of these,
so commit 993ddeb took the rule out again. Near full the bank order cannot
keep both the free counts and the tails together, and it does not see the
next-packet writes at all, so the fix has to come from the link write path
(review row DR8-2).

Claims that waited more than 8 cycles
-------------------------------------

A scratch copy of the bench (one-segment packets on both lanes every cycle,
the scheduler requesting in the order of the notifications, 20,000 cycles) at
48 channels, seed 38, showed one claim skipped for 2 cycles behind the other
lane's older request, 3 more while both engines ran on other channels, and 4
for its own lookup with one lost grant, 9 cycles in all. An engine could be
taken only when no lane head named its channel and it would stop anyway, or
at its second lookup through a flag registered a cycle late.

Commit ae15fb1 frees an engine whenever it is idle or in its link-data cycle,
whatever its channel, and the older lane head takes it first. A head can need
the third unclaimed packet of its channel, three chained lookups of two cycles
each, and the walks' first link reads take the link banks first, so 8 cycles
cannot hold for every order of lost grants. The plan's case argument (Claim
wait bound) gives 14 cycles, which the specification now states and the
request lane asserts. The argument was worked by hand and is not in the
Murphi models, which keep the old rule.

================================================  ==============  ==============
Run                                               RTL e39fd12     RTL ae15fb1
================================================  ==============  ==============
Scratch claim load, 48 channels, seeds 1 to 48    9 in 2 seeds    longest 8
Scratch claim load, 16 seeds at 48, 64, 96        not run         none over 12
Claims over the 48 draws                          844,202         797,572
``make sim`` read rate, 48 channels               1.883 (083df5d  1.883
                                                  allocator)
================================================  ==============  ==============

The bench now checks each first beat against the latency plus 14 cycles
(``latency``, draw 23, and ``make sim``'s ``claim_traffic``, draws 1 to 16).
On the RTL of 083df5d draw 23 put a first beat two edges past the old bound of
8 cycles, at edge 1,330 of its traffic. No run on that RTL went past 14 cycles,
so the bench's check at 14 does not fail on it.

The engine rule costs request rate with one-segment packets, because a
claim's lookup now usually starts from the head that its walk reads first and
loses that try. ``request_rate`` (``make sim``) measures:

=======================  ================  ================
Order                    RTL 584cae0       This landing
=======================  ================  ================
One channel              0.500             0.500
2, 4, 6, 12 in turn      1.000             1.000
3 in turn                0.801             0.669
8 and 16 in turn         0.667             0.667
8 at random, seeds 1-4   0.853 to 0.879    0.725 to 0.733
=======================  ================  ================

The workload's read rate stays at 1.883 segments per cycle and the latency at
7 cycles for every bank (``make sim`` on the merge of this landing).

Congestion
----------

Build B2 (RTL 083df5d, flow f2e47b1) was taken on from its tree-stage
database with ``make groute THREADS=8`` (66 minutes):

==========================  =================
Global route, build B2      After repair
==========================  =================
Overflow                    711 (M6 507, M4 135)
Worst setup slack, SS       -143.8 ps
Total negative slack, SS    -52.2 ns
Hold, SS and FF             -9.9 ps, -30.4 ps (left to the ECO stage)
SLVT share                  14.9%
Cells                       204,753
==========================  =================

Of the 711 overflow, 650 is horizontal and all of it lies in x = 100 to 140 um,
y = 280 to 320 um, over bank 6's two SRAMs and its channel at the south end of
the north row. B2's placement estimate had 4,537 of its overflow in the same
place. The cells there are the crossbar's select trees (NOR2, AO22 and OR5
cells driving ``crossbar_data`` of egress stream 1, about 1,560 of them), and
stream 1's crossbar register sat at x = 124 to 159 um, y = 254 to 298 um, with
its FIFO at x = 154 to 195 um. Global placement had pulled both streams'
egress logic into the north-east, so the select trees of stream 1 ended in the
channels of banks 6 and 7, where only M6 carries horizontal wires over the
SRAMs.

Flow commit 35cc702 fixes each stream's crossbar register east of the spine,
midway between the rows, before global placement (two columns a stream at
x = 192.2 and 202.2 um, y = 166.6 to 203.0 um, released after global
placement). On one netlist (RTL e39fd12) the two placements compare as
follows:

============================  =================  =================
Placement, RTL e39fd12        Placer's choice    Registers fixed
============================  =================  =================
Routing estimate overflow     6,000              1,152
Worst setup slack             -106.4 ps          -125.6 ps
Total negative slack          -46.3 ns           -59.7 ns
Crossbar class                +126.5 ps          +257.9 ps
Link-follow class             -106.4 ps          -90.5 ps
Outputs class                 +38.5 ps           +115.0 ps
============================  =================  =================

With the estimate script of the earlier records (25% layer adjustment) the
fixed placement has 1,239 overflow spread around the link cluster and the
south gap, none above 153 in a 20 um square, against B2's 4,537. The worst
path of the fixed placement is the link-follow loop into link SRAM 0's read
address, as in the others; the queue manager and bank selection classes lost
about 25 ps each.

The RTL of this landing (commit 5b40385 for every stage input) was laid out
from synthesis with the fixed registers (``make groute THREADS=8``, build
lay6):

============================  =================  =================
Placement                     B2, RTL 083df5d    This landing
============================  =================  =================
Cells after synthesis         169,551            168,182
Instances                     208,471            207,221
Worst setup slack             -101.7 ps          -106.9 ps
Total negative slack          -37.8 ns           -58.8 ns
Routing estimate overflow     4,488              630
Link-follow class             -74.3 ps           -62.5 ps
Queue manager class           not kept           -85.9 ps
Crossbar class                not kept           +267.4 ps
============================  =================  =================

The worst endpoint is the link-follow loop into link SRAM 1's read address.
With the estimate script of the earlier records the placement has 694
overflow, now mostly in and above the south gap (x = 100 to 140 um, y = 0 to
80 um, 412 of it), where the APB, scan and clock pins enter between banks 1
and 2, and no longer over the north row. That place is not yet traced.
Synthesis took 6 minutes, placement 25 minutes with its routing estimate, and
scan stitching 15 minutes (20,746 flops swapped to ``SDFH``). The picture is
``runs/place_crossbar_fixed.png``.

Its tree stage (from 08:22) built the tree in 23 minutes with a register
spread of 57.5 ps at SS and 32.6 ps at FF, and its setup repair ended at
-118.0 ps and -110.6 ns (endpoint total) at SS, on the link-follow loop into
link SRAM 0's read address (B2: -117.6 ps and -91.4 ns). Hold stood at
-63.2 ps at SS and -48.9 ps at FF before its repair (6,235 endpoints).
Its hold repair reached -30.4 ps at SS by its 490th iteration, on the second
ingress stage's data register ``segment_data[264]``, and stayed there for
more than 5,000 iterations while the total fell from -21.0 to -12.7 ns with
2,994 buffers. That endpoint was not traced. The stage was still running at
landing, so it has no saved database yet.

.. image:: place_crossbar_fixed.png

What was not run
----------------

The layout of this landing's RTL has figures up to placement and scan
stitching; its tree stage was running at landing. Detailed routing, ECO,
sign-off and the hand-off views were not run. The claim wait bound was not
model-checked and its worst cases were not reproduced in simulation. The
scratch stimuli of the claim runs were not kept.
