Walk turns at a shared link bank, the tree stage's hold sweep and a router trial
================================================================================

A bench probe found that one walk could lose its link bank to the other walk
and the lookups for 19 cycles in a row, and the link store's turn rule was
changed. The tree stage of the RTL of commit 5b40385 was resumed from its tree
database, and B2's global-route database (RTL of commit 083df5d) was given to
the router to see how the back end behaves past global routing.

Walks' turn at a shared link bank
---------------------------------

A scratch search bench looked for traffic that makes a claim wait more than
14 cycles on the RTL of commit 083df5d, the engine rule before commit ae15fb1,
so that the bench would have a case that fails there and passes now. About 90
runs of the claim traffic with other generator settings, 850 runs of
pre-stored one-segment packets on 1 to 32 channels in chosen banks with both
lanes requesting, and an evolutionary search of about 16,000 simulations on the
old RTL found none. The longest wait was 10 cycles on the old RTL and 9 on
commit 060180b, so no test of the 14-cycle bound fails on the old RTL. But
with one-segment packets of 16 channels all in link bank 0 and both lanes
requesting them, stream 0 of commit 060180b sat idle with a request waiting. The link store's trace showed
both walks' first reads and both lookups asking bank 0. Urgent lookups took
the bank every other cycle, and the walks' turn flipped in each of those
cycles as well as in the cycles between, so walk 1 won every cycle that was
left and walk 0's first read lost 19 cycles in a row.

Commit 781517d passes the turn only when a walk reads the bank. An engine that
reads makes its next first try two or three cycles later, so urgent lookups
take a bank in at most two cycles of three and the cycle between goes to a
walk. A walk's first read now waits at most 5 cycles, which the link store
asserts and the specification's Latency section states.
``+test=hot_link_bank`` (``make sim`` only) stores one-segment packets of
16 channels in bank 0 by the bank plan and requests them back to back on both
lanes, draws 1 to 16, and holds each first beat to the claim traffic's
allowance.

=====================================  ==========================  ==============
Run                                    RTL of commit 060180b       RTL of 781517d
=====================================  ==========================  ==============
``hot_link_bank``, 16 channels         fails draws 3 and 8,        passes,
                                       longest delay 19 edges      longest 5
``hot_link_bank``, 24 channels         fails draw 8, longest 25    passes, 5
``hot_link_bank``, 8 channels          passes, longest 7           passes, 5
=====================================  ==========================  ==============

The bad input ``tests/cases/tb_walk_turn_passes_on_refill.patch`` restores
the old turn rule, and ``hot_link_bank`` fails on it in ``make sim-cases``.
On the bench and RTL of this landing ``make sim`` passes every run but the
listed misses ``light_tails`` and ``next_packet_gather``, with a read rate of
1.885 and a dequeue latency of 7 for every bank.

The landing's RTL was placed with ``make stitch THREADS=6`` (build lay7). The
worst setup path is the link-follow loop again, from link SRAM 7 into link
SRAM 0's read address.

=====================  ==================  ==================
Placement              RTL of 5b40385      RTL of 781517d
=====================  ==================  ==================
Setup at SS            -106.9 ps           -119.4 ps
Total negative slack   -58.8 ns            -75.7 ns
Estimate's overflow    630                 263
Instances              207,221             208,176
=====================  ==================  ==================

The two RTLs differ only in the turn flop's enable, so the difference most
likely comes from synthesis and placement noise. It was not traced.

Link write load
---------------

Review row DR8-2 needs a link write path that never drops while the buffer
has room. A bank is chosen at most every other cycle and each segment later
takes at most two link writes, so over any stretch in which a bank's writes
never all retire, those that arrive exceed those retired by at most the tails
and newest packets' first segments that lay in the bank at its start, plus
one. A scratch Murphi study (not kept) checked this and one candidate mend. Its
environment picks any banks that the two allocation rules allow, and leaves
out reads and buffer room. Scheme A is today's queue. Scheme R puts one
deferred link and one deferred next-packet field per channel in front of it.
A channel's write goes to its free register of that kind and otherwise to the
queue, and each bank retires either its queue head first (R1) or the oldest
write (R2).

======  =====  ========  ============================  ==========================
Scheme  Banks  Channels  Smallest queue with no        States
                         overflow
======  =====  ========  ============================  ==========================
A       3      2, 3, 4   5, 7, 9 (2 x C + 1)           9,116 to 2,127,188
A       4      2, 3      5, 7                          28,470 and 1,624,161
R1      3, 4   2         4                             300,084 and 2,121,777
R2      3, 4   2         5                             150,733 and 1,047,510
======  =====  ========  ============================  ==========================

Larger sizes did not finish in 300 s. Input sequences built by hand and run
through the same models needed a queue of 2 x C - 2 under R2 at 4 banks and
C - 1 under R1, up to 8 channels, and under R1 one channel that puts a first
segment in a bank every other cycle keeps that bank's queue busy so that its
registers are never retired. Per-channel registers alone therefore do not
bound the queue, and no mend was started.

The tree stage's hold sweep
---------------------------

The tree stage of the RTL of commit 5b40385 (build lay6) had been stopped with
its hold repair showing -30.4 ps on ``u_ingress.segment_data[264]`` for more
than 5,000 iterations. That line is the worst endpoint of the resizer's first
sweep, which repairs each failing endpoint once, in order. The first sweep of
B2 covered 6,279 endpoints with 6,701 buffers, the second 1,789 with 3,291 and
the third 140 with 142, after which hold was met. The repair was converging.
On the tree database, before any repair, 2,837 endpoints fail hold at FF and
635 at SS (slack below zero, one path an endpoint; the resizer also counts
those within its 10 ps margin). They group as follows.

=======================================================  =======  =======
Endpoints                                                FF       SS
=======================================================  =======  =======
Scan-in pins of the egress strip's registers               1,715       56
Scan-in pins of the egress output registers (``eg*``)        349       54
Receive data registers (``u_ingress.segment_data``, D)       494      493
Scan-in pins elsewhere (link cluster, allocator, banks)      209       25
Other pins (SRAM inputs, other receive registers)             70        7
=======================================================  =======  =======

The receive registers fail because their port budget counts from the mean
clock arrival while the port registers reach up to 17 ps past it at SS. Most
of the rest are scan shift paths in the egress strip, whose FIFO entries sit
behind clock gates and are clocked later than the flops before them in their
chains. Stitching each chain's gated flops in runs, or the tree's gate
balance, would remove most of them, which the next layout can judge at the
tree stage.

The stage was resumed from its tree database (same commands as
``flow/cts.tcl`` after the tree is saved). Its setup repair reached -117.7 ps
after 883 iterations, in 88 minutes on a machine shared with the router
trial below, and was stopped there to leave the router the memory. No
tree-stage database of this RTL exists yet.

Router trial on B2
------------------

B2's global-route database (RTL of commit 083df5d, 711 overflow, -143.8 ps at
SS) was routed with ``flow/detail_route.tcl`` at 8 threads instead of the
flow's 12, to see how long the router takes and what it leaves on this
block. We normally route only with no overflow and timing nearly met, which
B2 does not have, so the result says little about the current RTL's
routability and is not a sign-off figure.

The router needed 47.3 GB at its peak, so with the rest of the machine in use
it ran partly from swap. Its first iterations are the slow ones.

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          72,493      73
1          20,717      67
2          19,306      38
3          3,287       19
4          2,649       5
5          2,501       3
6          2,482       3
7          2,437       4
8          2,424       4
9          2,417       10
=========  ==========  =======

After iteration 6, 1,571 of the 2,482 violations lay on M6 (986 shorts and
456 end-of-line keep-outs) and 602 on M5 and V5. M6 is the layer that carried
650 of B2's 711 global-route overflows, over bank 6, where the placer had put
stream 1's crossbar registers. The router's log gives layers, not places, so
that these violations lie in the same place is likely but was not checked.
The other layers held 309. From iteration 6 on the count fell by about ten
an iteration, and the run was stopped after iteration 9 (about four hours
after it started), so no routed database was saved, and the final stage,
the GDS and sign-off's routing, DRC and LVS checks did not run on it.

For the next layout this means the router needs about three and a half hours
at 8 threads, on a machine that also ran other jobs, to reach a few thousand
violations on this block, and that the
overflow left by global routing has to be gone before routing, since the
router does not clear it. The flow's router setting of 12 threads needs
about the same memory (45 GB after one iteration on the fourth closure
pass), so the machine can run nothing else beside it.
