Closure pass 2: the clock tree and long nets on global-route parasitics
=======================================================================

The first closure pass (runs/closure_pass1.rst) reached -91.5 ps of setup at
SS after the clock tree and fell to -408.8 ps on global-route parasitics,
with a register spread of 200.9 ps there against 39.8 ps on the placement
estimate. This pass works on that step. It starts from the stitched
database of the first closure pass (the RTL and placement of commit
61f543e) and changes only the stages from the clock tree on. Every figure
here was read at the clock tree or at global routing. Nothing of this pass
was routed in detail.

Tree balanced on global routing
-------------------------------

The tree stage now routes the block globally right after the tree builder,
with the settings of the global-route stage, and balances the bank and
egress clock gates on global-route parasitics, routing each round's delay
buffers again incrementally. The tree's wires were estimated on M2 and M3,
where the first pass's guides had most of them. The balancing converged in
four rounds::

    round 0: u_data_store.gen_bank\[2\].u_bank.u_clock_gate 229 ps early (worst bank)
    round 3: every bank gate between 2.3 ps late and 16.5 ps early

The tree stage saves its database before repair (``6_2_cts_tree.odb``), so
that the tree can be read and routed again without the repair. A probe read
it, routed it globally with the stage's settings and reported the tree and
the slack again on global-route parasitics (before any repair).

===============================  ======================  ======================
Tree before repair, SS           first pass (probe)      this pass (probe 1)
===============================  ======================  ======================
Register spread                  200.9 ps                125.1 ps
Bank registers                   509.8 to 587.9 ps       559.3 to 610.3 ps
Queue manager                    590.4 to 710.7 ps       559.5 to 679.3 ps
Worst setup slack                -423.1 ps (repaired)    -390.9 ps
Total negative slack             not kept                -793 ns
===============================  ======================  ======================

The bank branches now arrive with the rest on average, but the spread is
still 125 ps: the latest registers (dequeue, queue manager, allocator, up
to 680 ps) sit on leaf nets that global routing laid on M2 and M3. The worst
path runs from the read scheduler (clocked at 679.5 ps) to a write select
in bank 1's channel (487.1 ps with the early derate), so 192 ps of the miss
is clock, and its last two gates are an AO21x1 and an AND2x2 that drive
14 and 34 fF at 139 and 150 ps of slew into a pin at 265 ps.

Resistance-aware global routing
-------------------------------

The guides of probe 1 show where the tree's wire lies. Global routing keeps
the clock nets above the leaves on the clock layers (M4 to M7), and treats
the leaf nets like signals, which its layer assignment keeps low. M2 and M3
have 46 and 36 ohm/um in the kit's figures, M6 and M7 about 12::

    guides of clock nets, um      M2      M3      M4     M5      M6      M7
    probe 1, leaf nets        12,986  22,268   2,138    210     203       0
    probe 1, other nets           14       7   5,602  7,643     659     360
    probe 3, leaf nets             2   1,121   3,338  8,135  12,030  13,107
    probe 3, other nets            3       3     181    517   5,926   7,455

OpenROAD's global router has a resistance-aware layer assignment
(``-resistance_aware``), which takes the clock nets and the nets with the
worst slack (``-critical_nets_percentage``) up to the layers with less
resistance. Probes 2 and 3 routed the same tree database with it:

=====================  =============  ==================  ====================
Same tree, SS          probe 1        probe 2             probe 3
=====================  =============  ==================  ====================
Router options         the stage's    resistance-aware    and 30% critical
Register spread        125.1 ps       100.6 ps            89.7 ps
Mean register clock    582.6 ps       533.5 ps            572.4 ps
Worst setup slack      -390.9 ps      -316.0 ps           -323.2 ps
Total negative slack   -793 ns        -539 ns             -434 ns
Worst hold, SS / FF    -92.9 / -94.2  -77.5 / -75.9       -97.0 / -119.6
Overflow               not reported   166                 181
=====================  =============  ==================  ====================

Probe 3's settings are now the flow's for every global route: the one in
the tree stage that the balancing uses, and the stage's own. The tree's
wires are estimated on M6 and M7, where the resistance-aware route puts
them. The worst path of probe 3 runs from the ingress (``enqueue_valid[1]``)
into a walk engine's tail register, through a BUFx2 that drives 44.4 fF at
215 ps of slew, followed by an AO22x1 at 227 ps::

    1073.3  _178545_/Y (BUFx2), fanout 10, 44.4 fF, 214.6 ps slew
    1299.8  _178556_/Y (AO22x1)
    -323.2  slack (VIOLATED), launch clock 587.9 ps, capture 487.6 ps

Such nets are under the kit's slew limit of 320 ps, so electrical repair
left them, and the bounded setup repair works on the worst tenth of the
endpoints only. The global-route stage now repairs slew with the same limit
as placement (150 ps, set for that repair only).

The tree built for the resistance-aware route
---------------------------------------------

The tree stage then ran again from the same stitched database with the
tree's wires estimated on M6 and M7 and the balancing on the
resistance-aware route (``make cts THREADS=6``), with the commands of commit 45eed2a, whose two comment lines were written while it ran. The bank gates came out
132 to 265 ps early after the tree builder and within 5.5 ps late and
17.0 ps early after three rounds. No leaf driver was over 60 ps of clock
slew. Probe 5 routed its saved tree database with the flow's settings:

=========================  ==================  ==================
Tree before repair, SS     probe 3             probe 5
=========================  ==================  ==================
Tree estimated on          M2 and M3           M6 and M7
Balanced on                stage's route       resistance-aware
Register spread            89.7 ps             66.9 ps
Bank registers             528.8 to 576.7 ps   562.2 to 598.4 ps
Other regions, min/max     547.3 / 618.5 ps    531.5 / 595.8 ps
Worst setup slack          -323.2 ps           -259.9 ps
Total negative slack       -434 ns             -460 ns
Worst hold, SS / FF        -97.0 / -119.6 ps   -92.7 / -78.5 ps
Overflow                   181                 143
=========================  ==================  ==================

The bank registers are now about 30 ps later than the mean, since the
balancing saw the incremental route of its own delay buffers, and a full
route gives the main tree a little less delay. The worst path, from a write
queue entry of link bank 1 to the queue manager's refill address, carries
about 55 ps of that skew and an OR3x1 that drives 27.7 fF at 360 ps of slew,
over the kit's limit, which the stage's electrical repair fixes::

     558.4  u_link_store.gen_bank[1].u_bank.queue[100]/CLK
    1354.6  _176596_/Y (OR3x1), 27.7 fF, 360.0 ps slew
    1612.5  refill_read_address[16]/D
     477.7  capture clock (early), -259.9 slack

The stage then repaired the tree on the placement estimate, with the
tree's wires on M6 and M7, in 77 minutes (12:01 to 13:18 on six threads,
against 125 minutes for the first trial on eight): setup from -143.2 to
-86.8 ps at SS, worst again on the link-follow loop into link SRAM 4's read
address, and hold to +19.6 ps at SS and +10.0 ps at FF with 12,453 hold
buffers (18,373 in the first trial, 12,866 in the first pass). On that
estimate the register spread reads 106.8 ps, because the estimate rates the
main tree faster than global routing does, where the gated branches were
balanced.

Overflow east of the link cluster
---------------------------------

Probe 3's congestion report places 89 of its 116 congested places in one
30 um bin, and there in a strip 15 um wide under the south edge of link
SRAM 3 (x 120 to 135 um, y 140 to 150 um), mostly vertical. Link SRAM 3
blocks M1 to M4, faces the 10 um channel between link SRAMs 2 and 3 with
its pins, and carries the link grid's M5 straps at 1.35 um; the channel's
logic is at a density of 0.50, its south mouth at 0.52::

    channel       cells   density
    links 0 / 1   1,228   0.46
    links 2 / 3   1,147   0.50
    south mouth     407   0.52
    east of 3     1,740   0.49

A probe with 50 congestion iterations in place of 12 was stopped after 16
iterations to free its cores for the tree stage, so whether more iterations
clear this overflow is not known.

Global-route stage
------------------

The global-route stage ran on the tree of the first trial (estimated on M2
and M3, balanced on the route without resistance awareness, repaired after
the tree to -102.7 ps at SS on the placement estimate, hold met at both
corners with 18,373 hold buffers) with the resistance-aware route. The
hold buffers grew from the first pass's 12,866 because that tree stage
repaired hold with the tree's wires estimated on M2 and M3 everywhere, where
its register spread read 93.0 ps, against 39.8 ps in the first pass.

Its first start also repaired slew on global-route parasitics against the
placement stage's 150 ps. That repair routes the block globally again after
every buffer it inserts (``GlobalRouter::updateDirtyRoutes`` from
``Resizer::resizeToTargetSlew``, read from the running process with gdb),
and after 40 minutes it had not reported a single pass, so it was stopped.
The stage now repairs slew against 150 ps before it routes, with every
signal wire estimated on M2 and M3, the layers with the most resistance
(295 nets, 518 buffers, under a minute), and then against the kit's limit
with 20% margin on global-route parasitics as before (197 nets, 287
buffers)::

    Total  12438298  4713857  37.90%  7 / 8 / 169
    [INFO GRT-0303] Global routing runtime = 00:15:18
       0* | ... | -252.910 | -297754.5 | -410376.8 | 6444 | u_queue_manager.gen_channel\[22\].released_held\[1\]
     150* | ... | -191.553 | -279384.4 | -388629.4 | 6444 | u_link_store.gen_bank\[5\].u_bank.read_index_q\[0\]
     300* | ... | -221.898 | -274865.8 | -366511.0 | 6444 | u_data_store.gen_bank\[0\].u_bank.write_hit\[0\]

==============================  ==================  ==================
Global-route stage, SS          first closure pass  this trial
==============================  ==================  ==================
Overflow after the route        175                 169
Setup before its repair         -408.8 ps           -252.9 ps
Total before its repair         -659 ns             -410 ns
Best during the repair          -282.8 ps           -191.6 ps
==============================  ==================  ==================

As in the first pass, the setup repair gains in its first passes and then
gives part of it back while it takes the rest of its share one pass each.
It ended at -216.1 ps. Hold repair on global-route parasitics then took
about 30 minutes for 984 endpoints. The stage ran 80 minutes (12:46 to
14:06, eight threads) and ended at -218.1 ps and -308 ns of setup at SS,
hold +15.5 ps at SS and +7.8 ps at FF, 19,692 hold buffers, 20 slew misses,
3.8% SLVT and a register spread of 76.2 ps at SS and 84.1 ps at FF.

The same stage then ran on the second build's tree (estimated on M6 and M7,
balanced on the resistance-aware route), started by hand with the stage's
script on the repaired tree database::

    Total  12438300  4707213  37.84%  6 / 10 / 150
       0* | ... | -214.578 | -270417.8 | -298883.0 | 5953 | u_dequeue.gen_lane\[1\].u_walk_engine.tail_bytes\[3\]
     150* | ... | -142.396 | -250763.2 | -272651.4 | 5953 | refill_read_address\[12\]
     final| ... | -135.158 | -223258.8 | -225091.4 | 5653 | u_dequeue.gen_lane\[1\].u_walk_engine.tail_bytes\[3\]

==============================  ============  ===========  ============
Global-route stage, SS          first pass    first trial  second build
==============================  ============  ===========  ============
Overflow after the route        175           169          150
Setup before its repair         -408.8 ps     -252.9 ps    -214.6 ps
Total before its repair         -659 ns       -410 ns      -299 ns
Setup after its setup repair    -404.7 ps     -216.1 ps    -135.2 ps
Total after its setup repair    not kept      -304 ns      -225 ns
==============================  ============  ===========  ============

Its hold repair (2,096 endpoints) was still running when this record was
written, so the second build has no final stage figure.

Run times
---------

=================================  ==========================  ===========
Step                               Run                         Time
=================================  ==========================  ===========
Tree, balancing, leaf sizing       both builds, 8 and 6        28 and 30 min
Tree stage in all, with repair     first trial, 8 threads      125 min
Global route, resistance-aware     first trial, 8 threads      15 min
Probe: global route and reports    2 to 6 threads              18 to 40 min
=================================  ==========================  ===========

Not run
-------

Detailed routing, the ECO and final stages, the views and sign-off were not
run in this pass: the best setup at global routing, -135.2 ps, is three
times the 5% of the period at which the router may start, and 150 overflow
is left. A probe of the second build's tree with 50 congestion iterations
in place of 12 was still running when this record was written, so whether
more iterations clear the overflow under link SRAM 3 is not known.
