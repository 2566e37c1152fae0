A shared link write pool, and why it does not fit the frozen outline
=====================================================================

Review row DR8-2 asks for a link write path that never drops a segment while
the buffer has room. The per-bank queue that would do it needs 2 x
``CHANNELS`` + 2 entries in every bank, which was already shown to take the
block past the specification's cell ceiling. We tried the next cheaper
structure, one write pool that all eight link SRAMs share, because the writes
that wait in all banks together stay far below eight times the worst of one
bank. The pool works in simulation, but it does not fit the core that was fixed
at RTL freeze, so it was taken out again and the RTL is that of commit 781517d.

The pool
--------

Commit 9a8a5dd replaced the eight 8-entry queues (``pb_link_bank``), their
reservation in the ingress and the link-queue drop by ``pb_link_pool``, 2 x
``CHANNELS`` + 16 entries (112 at 48 channels). A write took any free entry,
each bank wrote its lowest waiting entry at every edge, a new write dropped a
waiting write of the same field, and each of the four link readers compared its
registered address with every entry. ``0x10C`` read 0 and ``0x128`` showed the
most writes that had waited at once. Commit c404843 brought the bench, the
unit testbench of the link store, the bad-input cases and the Murphi models to
that specification.

Function
--------

On the pool RTL every run of ``make sim`` passed at 48 channels (19 runs,
``link_gather`` included), and ``next_packet_gather``, ``light_tails`` and
``link_gather`` passed at 64 and 96 channels. The two runs that drop segments
on the RTL of commit 781517d stored every packet.

======================  ========  ===========================  ==================
Run                     Channels  RTL of commit 781517d        Pool, commit 9a8a5dd
======================  ========  ===========================  ==================
``light_tails``         48        19 of 24 stored, 5 dropped   24 of 24, peak 13
``next_packet_gather``  48        17 of 20 stored, 3 dropped   20 of 20, peak 13
``next_packet_gather``  96        20 of 26 stored, 6 dropped   26 of 26, peak 16
``link_gather``         48        not run                      48 of 48, peak 73
``link_gather``         96        not run                      96 of 96, peak 145
Workload, read rate     48        1.885                        1.885
Dequeue latency         48        7                            7
======================  ========  ===========================  ==================

``link_gather`` puts the tails and newest packets' first segments of every
channel in bank 0 near full, makes room elsewhere and then sends SOPs of those
channels on both lanes, four writes a cycle into a bank that writes one. Its
peak of 3 x ``CHANNELS`` / 2 + 1 waiting writes is the worst found by
construction. The unit testbench of the link store and its nine bad inputs,
and seven bad inputs of the bench, each failed as required on that RTL.

Size
----

``make synth`` of the pool RTL, and the flow's synthesis steps run on
``pb_link_pool`` alone (a copy of ``flow/synth.tcl`` with the module as its
top), gave:

==========================================  ================  ================
Synthesis                                   RTL of 781517d    Pool, 9a8a5dd
==========================================  ================  ================
Block, cells                                168,740           235,685
Block, area with macros                     43,794 um2        50,889 um2
Block, flops                                20,746            22,182
``pb_link_pool`` alone, cells               not present       97,395
``pb_link_pool`` alone, area                not present       10,683 um2
Eight ``pb_link_bank`` (earlier record)     3,416 um2         not present
==========================================  ================  ================

Of the pool's 10,683 um2 about 2,900 um2 are the eight retire selects (the
module without them gave 7,765 um2) and about 1,200 um2 the read comparisons
(9,479 um2 without them). Sign-off's size check passed on the block netlist
(235,660 cells against the specification's ceiling of 310,000).

The floorplan stage of build lay9 (pool RTL, 8 threads) reported a starting
utilization of 55.97% with 28,289.5 um2 of cells at scan size, against 48.43%
and 21,089.5 um2 for build lay8 (RTL of commit 781517d, same flow). The
project holds the starting utilization within 2 points of the specification's
48% (``scripts/check_floorplan.tcl`` in CI), so the pool RTL fails CI. The
placement stage then failed::

    final |    +14.4% |   17723 |   44610 |         21356 |         0
    [INFO DPL-0034] Detailed placement failed on the following 27 instances:
    [ERROR DPL-0036] Detailed placement failed.

The resizer had found 21,547 slew violations and inserted 44,610 buffers
(area +14.4%), where the same stage of lay8 found 9,282 and inserted 20,686
(+8.3%), and 27 of its wire buffers found no legal site.

Timing and sizing
-----------------

A review of the pool worked its paths and size through the plan. A synthesis
of the module alone, timed without wires at SS, gave 850 ps from a reader's
registered address to its bypass data, 311 ps of it one flop driving 323
loads, against about 240 ps for the link SRAM's output, so the link-follow
loop would grow by a few hundred picoseconds. The retire select reached its
register at 907 ps, -35 ps before any wire. Both would need a further
pipeline stage and a replayed walk step to close.

The pool's size rests on how many writes can wait at once. A bank's waiting
writes never exceed what it was owed when it last had none waiting, plus two,
at most 2 x ``CHANNELS`` + 2, which the review confirmed step by step. For all
banks together there is no proof. The Murphi write load model
(``model/link_load.m`` of commit c404843, with the RTL's timing and any bank
choice the two allocation rules allow) gives the most writes waiting or
entering at one edge as 12 at 2 channels with 4, 5 and 6 banks (2 x C + 8)
and 13 at 3 channels with 3 banks. A scratch search that was not kept, with a
coarser rule for the newest packet that can only undercount, reached 15 at 3
channels and 4 banks, a size the model could not finish in 300 s. The total
thus grows by about three writes per channel in these small cases, and if that
held at 48 channels the pool would be short, while the worst pattern built by
hand at full size reached only 73.

Outcome
-------

The guarantee that review row DR8-2 asks for needs storage for roughly two to
three link writes per channel, reachable by every bank's write port and by
every link read. The cheapest such structure tried costs about 10,700 um2 and
takes the block from 48.4% to 56.0% starting utilization in a core that the
specification fixed at 48% at RTL freeze, and its placement does not legalize.
No cheaper structure was found that keeps a link read inside the cycle. Commit
b15d1aa takes the pool out again and restores the RTL, bench and models of
commit 781517d. The review row stays open on the same decision as before: more
link write bandwidth per bank, more area, or a stated limit on how link writes
may gather.

Not run: the tree stage or any later stage on the pool RTL, sign-off beyond its
design and size checks, and ``make sim-cases`` for the twelve bench cases that
the pool change did not touch.
