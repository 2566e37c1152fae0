Link queue depth, and the tree and global routing of the RTL of commit 781517d
================================================================================

We sized the link write queue that review row DR8-2 would need, and took the
layout of the landed RTL (commit 781517d, build lay7) from its stitched
database through the clock tree and global routing.

Link queue depth
----------------

Over any stretch in which a bank's link writes never all retire, the writes
that arrive exceed those retired by at most the channel tails and newest
packets' first segments that lay in the bank when the stretch began, plus
one. A queue that never drops while the buffer has room therefore needs
2 x ``CHANNELS`` + 1 entries, 97 at 48 channels. To see what that costs, a
scratch copy of ``rtl/pb_link_bank.sv`` with ``DEPTH`` made a parameter and
its count widened to hold it was synthesized alone, with the flow's kit
settings (the generic, flop mapping and ABC steps of ``flow/synth.tcl`` at the
core period), once for each depth::

    read_slang --top pb_link_bank --ignore-assertions -G DEPTH=97 -G W=7 bank.sv
    synth -top pb_link_bank -flatten -noabc
    dfflibmap -liberty ...; abc -script $synth_abc_script -liberty ... -D 889

=========  ======  ==========  =====  ==============================
Depth      Cells   Area (um2)  Flops  Eight banks, added to the block
=========  ======  ==========  =====  ==============================
8 (RTL)    3,588   427         273    none
16         7,084   839         506    +28,000 cells, +3,300 um2
36         15,660  1,822       1,087  +97,000 cells, +11,200 um2
97         40,963  4,747       2,857  +299,000 cells, +34,600 um2
=========  ======  ==========  =====  ==============================

The block's synthesis of commit 781517d has 168,740 cells, 43,794 um2 with the
macros and 20,746 flops (build lay7). At 97 entries the block would pass the
specification's ceiling of 310,000 cells, and the queues' flops alone would
outnumber all of the block's flops today. A pointer-based queue would save
the shift multiplexers but not the flops or the compare of every entry in
the read bypass. No mend that holds in every case fits the block as
specified, so the two runs that show the drops (``light_tails`` and
``next_packet_gather``) stay listed misses.

A cap on the link writes owed to each bank, used in the bank order, would
keep the queue short while other banks have room. Near full, though, the only
banks with free segments can all be over the cap, and the allocator then has
to place there, which builds the same load for the moment reads make room in
other banks, or drop with room. This was reasoned through, not simulated.

Clock tree of the RTL of commit 781517d
---------------------------------------

``make cts THREADS=8`` on the stitched database of build lay7 took 95 minutes.
The tree spread the registers' clock by 63.1 ps at SS and 47.2 ps at FF on
the placement's estimate. Setup repair on 10% of the 6,149 failing endpoints
took the worst slack from -159.9 ps to -121.6 ps. The hold sweeps then needed
three rounds to meet the 10 ps margin at both corners. The resizer's summaries
of the three give 2,433, 4,026 and 196 insertions, and the stage report counts
11,118 cells named as hold buffers. Shift mode needed none after them.

=======================  ===============  ===============
Tree stage               Before repair    After repair
=======================  ===============  ===============
Setup at SS              -159.9 ps        -121.2 ps
Total negative slack     -285.5 ns        -127.9 ns
Hold at SS               -65.3 ps         +14.7 ps
Hold at FF               -55.4 ps         +10.0 ps
Standard cells           193,390          204,542
Hold buffers             0                11,118
SLVT share               2.8%             4.1%
=======================  ===============  ===============

The worst path is the link-follow loop, launched from link bank 7's
registered read index and ending at link SRAM 0's read address. Of its 897
ps, the bypass compare takes about 250 ps from the read index to the hit, and
the walk's next-address logic, the bank grant and three wire buffers take the
rest (timing of ``6_2_cts.odb`` on the placement's estimate).

Global routing of the RTL of commit 781517d
-------------------------------------------

``make groute THREADS=8`` took 43 minutes. Global routing ended its
congestion iterations with 3 overflows (2 on M4, 1 on M5), and the congestion
report written at the end of the stage lists 4 units of overflow in two
adjacent cells of the routing grid at about (129, 146) um. B2 (RTL of commit
083df5d, before the crossbar registers were fixed east of the spine) had
711, most of them on M6 over bank 6::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1240367        518871           41.83%             0 /  0 /  0
    M3             2475559       1441645           58.24%             0 /  0 /  0
    M4             2621673        769689           29.36%             2 /  0 /  2
    M5             2132543        895345           41.98%             0 /  1 /  1
    M6             2355979        597426           25.36%             0 /  0 /  0
    M7             1612492        352630           21.87%             0 /  0 /  0
    Total         12438613       4575606           36.79%             2 /  1 /  3

The stage's SLVT swaps on failing paths (23,726 and 1,169 instances) left
-134.4 ps on global-route parasitics, and its setup repair of 10% of the 1,134
failing endpoints ended at -120.6 ps. After the last incremental route the
stage report gives:

=======================  ==============
Global-route stage       RTL of 781517d
=======================  ==============
Setup at SS              -125.6 ps
Total negative slack     -32.4 ns
Hold at SS               -26.9 ps
Hold at FF               -62.7 ps
Standard cells           205,340
SLVT share               16.8%
Register clock spread    85.5 ps at SS
Overflow                 3 (4 at the end)
=======================  ==============

Hold is left to the ECO stage, as in the flow. The worst setup paths are again
the link-follow loop, into link bank 0's registered half select and link
SRAM 6's read address. The bank registers' clock arrives 476 to 525 ps at SS
against about 530 ps for the rest, which accounts for most of the spread.

Detailed routing of the RTL of commit 781517d
---------------------------------------------

``make route`` (the flow's 12 router threads) started from the global-route
database at once. The router peaked at 47.8 GB in its first iteration and ran
partly from swap. With 3 overflows left by global routing, its first
iteration ended at 76,615 violations in 26 minutes, against 72,493 in 73
minutes for B2 at 8 threads. Three hours in, the count was down to about a
hundred and falling slowly:

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          76,615      26
1          23,933      33
2          22,723      25
3          3,264       14
4          1,605       5
5          1,294       3
6          998         3
7          806         3
8          723         3
9          539         4
10         315         4
11         243         6
12         239         7
13         154         7
14         141         7
15         133         13
16         112         10
17         112         6
18         112         12
19         101         9
=========  ==========  =======

After iteration 5, 1,090 of the 1,294 violations lay on M2, M3 and M4, most of
them end-of-line keep-outs (549) and shorts (292). Iterations 16 to 18 all
ended at 112 and iteration 19 at 101, at 6 to 12 minutes each. The router was
still running at the landing, and it saves no database until it ends, so the
ECO and final stages, the GDS and sign-off have not run on this layout.

At that rate the router's default of 64 iterations would take some six hours
more for a few dozen violations, and nothing is saved before the router ends.

Routing to the end
------------------

With the router bounded at iteration 30 (``flow/patuxent_pb/route.tcl``),
``make route`` ran again from the same global-route database on its 12
threads. It repeated the first run's counts iteration by iteration, and went
on through the guide-tile and stubborn-tile iterations, which took one to six
minutes each:

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
19         101         9
20         78          4
21         38          1
22         30          1
23         30          3
24         29          1
25         29          3
26         29          1
27         3           6
28         3           0
29         2           2
30         2           0
=========  ==========  =======

The stage ended after 3 hours 37 minutes at a peak of 47.8 GB::

    [INFO DRT-0267] cpu time = 21:58:55, elapsed time = 03:35:35, memory = 37167.23 (MB), peak = 47781.28 (MB)
    Router violations: 2

Every net is routed, with 2,656 mm of wire (835 mm on M3, the most) and 2.64
million vias. The two violations left are one M3 spacing between
``u_queue_manager.tail_after[182]`` and VSS at (164.5, 110.1) um, and one M2
short between ``_138087_`` and ``u_queue_manager.tail_bytes_after[178]`` at
(159.2, 140.3) um, both in the queue manager beside the link cluster. This is
the first route of the block that has run to its end. The README's picture
(``runs/route_turn.png``) is this database drawn by
``scripts/layout_picture.tcl`` and scaled with ImageMagick
(``convert -resize 420x -colors 64``).

The scan shift simulation ran by hand on the global-route database, which
carries the shift-mode hold buffers of the tree and global-route stages
(``SCAN_DB=build/patuxent_pb/6_3_grt.odb scripts/scan_shift_sim.sh``), and
passed in about two minutes::

    scan flops 20746 in 16 chains
    SCAN-SHIFT PASS: 16 chains shift their pattern through

It has not run on a final database of this RTL, which ``make signoff`` uses.

Routed timing and the ECO stage
-------------------------------

``make eco THREADS=8`` then read the routed block with extracted parasitics
at both corners. Before any repair its stage report gives:

=======================  ==============
Routed, extracted        RTL of 781517d
=======================  ==============
Setup at SS              -181.0 ps
Total negative slack     -61.3 ns
Setup at FF              +146.4 ps
Hold at SS               -29.4 ps
Hold at FF               -65.8 ps
Hold TNS at FF           -2.3 ns
Standard cells           205,340
Slew and capacitance     none over the flow's limits
=======================  ==============

Setup is 55 ps worse than the global-route estimate. The worst path is no
longer the link-follow loop but the walk engine's copy of the tail, from
``enqueue_valid[0]`` to ``u_dequeue.gen_lane[1].u_walk_engine.tail[6]``:
993 ps of data path, of which two wire buffers in front of the endpoint take
102 ps, and a capture clock 67 ps earlier than the launch clock (474.8 against
542.0 ps). The ingress lookup (``u_ingress.looked_lane[39]``, -163.6 ps) and
link bank 0's half select (``read_upper``, -162.4 ps) follow. Hold repair
counted 3,100 endpoints below its 10 ps margin. The worst is a scan input at a
free bitmap register fed straight from a bank register whose clock arrives
114 ps earlier at FF.

Setup repair on the worst tenth of the 2,157 failing endpoints resized 2,390
cells (2,219 of them Vt swaps) and ended at -119.5 ps on the resizer's own
figures, which take the changed nets without parasitics (EST-0027) and so
flatter it. Four hold sweeps added 3,594 buffers and ended at +19.1 ps at SS
and +10.0 ps at FF on the same figures, and shift mode needed none. The SLVT
share rose to 17.6%.

The first run of the stage then failed in its router. It took up the wires
of 14,363 of the 17,980 nets on new, resized or moved cells, and its first
iteration counted 4,144,490 violations at 30% of the die and 6,674,294 at
60%, nearly all of them markers a few tens of nanometres long on M2 and M3,
until the kernel stopped it at 43 GB resident::

    Out of memory: Killed process 19332 (openroad.bin) total-vm:69571800kB, anon-rss:43448148kB

The stage had extracted its parasitics from the database that it then routed,
and extraction rewrites the routed wires in that database. A DEF written
from the routed database before and after ``extract_parasitics`` in one
session shows it:

====================  ==========  ================
Routed database       As routed   After extraction
====================  ==========  ================
DEF size              275 MB      126 MB
Wire segments (NEW)   5,232,524   512,010
Patches (RECT)        398,828     1,267
Via lines             2,796,258   1,083,814
====================  ==========  ================

The final stage already saves its database before extracting for the same
reason. The ECO stage now reads SPEF written by ``flow/extract.tcl`` in a
session of its own (``make`` builds it from the routed database), and saves
its database before the extraction for its closing report. It also keeps the
wires of a cell that was only swapped in place to another Vt flavour, since
the kit's flavours of a cell have the same pins and differ only in their
implant layers, which leaves the router the nets of new, resized and moved
cells.

The second run of the stage, with these changes, repeated the repairs and
their figures exactly. It took up the wires of 9,329 of the 12,946 nets on
new, resized or moved cells, and its router counted 10,194 violations at 20%
and 16,034 at 30% of its first iteration, at 47 GB resident with 7 GB in
swap. It was stopped before it finished, and the machine was then
replaced, so every database of build lay7, the routed one and its SPEF among
them, was lost. This layout therefore never reached an ECO or final database,
and neither the final stage, the GDS, the hand-off views nor sign-off ran on
it. The same RTL is being laid out again from synthesis as build lay8.

Rebuilt as build lay8
---------------------

The same RTL was laid out again from synthesis on the new machine, with the
same flow and 8 threads, so that the ECO and later stages can start from a
routed database once more. Every figure recorded for build lay7 was repeated
exactly, as the flow should repeat at a fixed thread count:

=======================  ============================  ============
Stage, build lay8        Figure                        Build lay7
=======================  ============================  ============
Floorplan, utilization   48.43%                        not recorded
Placement, setup at SS   -119.4 ps, -75.7 ns           same
Tree, before repair      -159.9 ps, spread 63.1 ps     same
Tree, after repair       -121.2 ps, -127.9 ns          same
Tree, hold at SS and FF  +14.7 ps, +10.0 ps            same
Tree, cells              204,542, 11,118 hold buffers  same
Global route, overflow   3 (2 on M4, 1 on M5)          same
=======================  ============================  ============

The tree stage took 130 minutes on this machine, against 95 before. Global
routing ended its congestion iterations with the same 3 overflows and the same
total demand (4,575,606) as build lay7, and its setup repair was still running
at this landing, so the global-route database of lay8 had not been written.
