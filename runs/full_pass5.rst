Fifth full pass: make signoff on the RTL of the sixth timing pass
=================================================================

We ran ``make signoff THREADS=8`` on a clean clone of commit 9824b7d with an
empty build folder on a new machine, so every result was rebuilt from
committed files. The RTL is that of commit 7298c76 (the post-freeze changes of
runs/rtl_timing_pass6.rst), and the flow is that of the fourth pass
(runs/full_pass4.rst). The run started at 11:24 and the sign-off run at 15:06.
A CI dry run and the clock tree trials below ran beside it.

Stages
------

==================  ============  ==================================================
Stage               Ended         Result
==================  ============  ==================================================
Synthesis           11:32         168,219 cells (155,985 without buffers and ties),
                                  20,658 flops, all swapped to SDFH
Placement           12:10         -34.0 ps, TNS -5.9 ns, as in the sixth timing
                                  pass's run of the same RTL on 4 threads; routing
                                  estimate overflow 1,317
Scan stitching      12:43         16 chains of 1,369 or 1,370 flops
Clock tree          12:57         4,059 hold buffers, hold repair stopped at its
                                  limit (2% of the instances)
Global routing      13:37         overflow 72 (3 H, 7 V, ``-allow_congestion``),
                                  35.23% of the resource, 2,901,337 um, 27 min
Detailed routing    14:51         ``Number of violations = 93730`` after the first
                                  iteration, 60 min, peak 45,033 MB on 12 threads
Final               14:53         fill, extraction, SPEF for both corners
GDS and views       15:06         GDS, abstract and Liberty for both corners
==================  ============  ==================================================

Figures of the flow's own reports
---------------------------------

==============================  ===============  ===============  ===============
Figure                          Clock tree       Global route     Final
==============================  ===============  ===============  ===============
Setup, SS                       -209.7 ps        -418.4 ps        -471.3 ps
Setup TNS, SS                   -94 ns           -475 ns          -741 ns
Setup, FF                       +28.7 ps         -29.9 ps         -57.6 ps
Hold, SS                        -119.3 ps        -231.1 ps        -227.7 ps
Hold, FF                        -113.4 ps        -220.3 ps        -217.1 ps
Hold TNS, FF                    -19.6 ns         -48.5 ns         -48.4 ns
Standard cells                  193,076          193,236          193,236
Hold buffers                    4,059            4,059            4,059
Slew violations                 0                67               589
SLVT share                      2.4%             2.4%             2.4%
Register clock spread, SS       134.4 ps         276.5 ps         280.4 ps
==============================  ===============  ===============  ===============

The placement was 32 ps better than the fourth pass's, but the pass ends
89 ps worse at SS after routing (-471.3 against -382.2 ps), and hold is
worse by about 70 ps at both corners. The clock is the cause. The register
clock spread doubled from the tree to global routing (134.4 to 276.5 ps),
and the latest registers are again the bank output registers
(``bank_data``), which the tree report counts under other, at up to
706.9 ps against a mean of 480.2 ps. The worst hold paths are scan shift
paths into them (``segment_count[449]`` to ``bank_data[198]``, SI pin).
The worst setup endpoint after the tree is no longer in the RTL's classes:
it is the enable of egress stream 1's output clock gate
(``u_out_clock_gate/ENA``, -209.7 ps), whose clock pin is reached 184 ps
before the stream's output registers, so the egress ready path loses that
much against a register's D pin.

The router's table after its first iteration::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   4047      0   1985      0   1370      0    317
    Metal Spacing      507      0   2114      0   5422      0   2428      0    618
    Recheck              7      0   6017      0   4065      0   2096      0    857
    Short                0      3   5782    369   3449     95   4552    151   1149
    eolKeepOut           0      0  24225      0   6397      0   7844      0   1756

The pattern is the fourth pass's, with 7% fewer violations (93,730 against
100,342). The router's later iterations were not run
(``route_end_iteration`` 0 in ``flow/patuxent_pb/route.tcl``).

The picture of the routed block is ``runs/route_pass5.png``.

Bank 0's clock branch
---------------------

The clock stage's gate balancing prints how far each gate's registers arrive
ahead of the ungated ones. Every bank but bank 0 was within 16 ps; bank 0 was
late::

    round 0: u_data_store.gen_bank\[0\].u_bank.u_clock_gate -105.7 ps early
    round 0: u_data_store.gen_bank\[1\].u_bank.u_clock_gate -11.6 ps early

The balancing only adds delay buffers in front of early gates, so it leaves a
late branch as it is. A listing of the clock stage's database shows the tree
builder moving the gates: bank 0's gate stands at (96, 86) after placement and
at (77, 140), beside the clock root, after the tree, while its 256 registers
lie between x = 19 and 135 um with a median at (107.9, 38.7). We tried two
changes of ``flow/patuxent_pb/clock.tcl`` on copies of this pass's scan
database, each a clock stage on 4 threads:

=====================================  ===========  ===========  ===========  ===========
Clock stage                            Bank 0 late  Spread, SS   Setup, SS    Hold, SS
=====================================  ===========  ===========  ===========  ===========
As in the pass                         105.7 ps     134.4 ps     -209.7 ps    -119.3 ps
Gates moved to their registers'        105.7 ps     134.4 ps     -209.7 ps    -119.3 ps
median before the tree
The same, gates fixed (FIRM) while     186.7 ps     217.2 ps     -220.1 ps    -196.6 ps
the tree is built
Late gates fed from one buffer stage   19.7 ps      59.0 ps      -205.5 ps    -29.8 ps
higher a round                         early
=====================================  ===========  ===========  ===========  ===========

Moved but not fixed, the gates were put back where the tree builder wanted
them, and the result was identical to the pass. Fixed at the median, bank 0's
branch came out later still, so the lateness is not the gate's distance from
its registers but the depth that the tree builder gives the gated tree. The
third trial keeps the tree builder's gate positions and, in each of the three
balancing rounds, feeds a gate whose registers arrive more than half a delay
buffer late from the input net of the buffer that drives it::

    round 0: u_data_store.gen_bank\[0\].u_bank.u_clock_gate moves up to clknet_1_1_0_clock_root_net
    round 1: u_data_store.gen_bank\[0\].u_bank.u_clock_gate -34.5 ps early
    round 1: u_data_store.gen_bank\[0\].u_bank.u_clock_gate moves up to clknet_0_clock_root_net
    round 2: u_data_store.gen_bank\[0\].u_bank.u_clock_gate 19.7 ps early

Bank 0 came within 20 ps in two rounds. Moving it changed the loads of the
upper tree, and in the last round six other bank gates, then 18 to 37 ps
late, moved up as well. Register clock spread after the tree fell from 134.4
to 59.0 ps at SS and the worst hold from -119.3 to -29.8 ps at SS and from
-113.4 to -46.2 ps at FF, with the same capped 4,059 hold buffers. Setup
barely moved (-205.5 ps), since the egress gate's enable sets it.

Global routing of that trial (4 threads) took the gain away: register clock
spread 281.2 ps at SS (276.5 in the pass), setup -433.2 ps at SS and hold
-219.0 ps at SS and -247.2 ps at FF (-231.1 and -220.3 in the pass), overflow
48. The tree's wire estimate on M5 and M6 does not hold for the routed clock
nets under the gates, so balancing against that estimate does not last. The
change was not committed. The next step is to read the routed clock nets of
bank 0's branch (layers and lengths) against the estimate before any further
balancing.

Sign-off run
------------

``make signoff`` started ``signoff run signoff/patuxent_pb.toml`` at 15:06.
Its results in the order they were printed:

============  =======  ==============================================================
Check         Result   Figure or reason
============  =======  ==============================================================
rebuilt       n/a      no rebuilt view is listed
frozen        n/a      the configuration freezes nothing
lock          pass     2 of 2
design        pass     14 of 14
antenna       n/a      the kit has no antenna rules
bench         pass     16 of 16
size          open     155,985 cells, buffers and ties aside, against 150,000
structure     pass     7 of 7
equiv         pass     6 of 6
coverage      pass     3 of 3
mutants       pass     survivors 20, 21 and 91 (control), as in tb/README.rst
gatesim       pass     24 of 24
grid          pass     7 of 7
lvs           open     3,947 shorts, VDD to VSS among them, in the traced metal
placement     pass     4 of 4
drc           open     3 of 22 items pass on 200 of 999 windows; M4 bends 1,899,
                       M4 spacings 1,660 and 1,460, M5 spacing 352
rtl           pass     6 of 6, 2,189 s
power         pass     4 of 4 (SRAM power from the stated figures, an estimate)
crossings     pass     7 of 7
macros        pass     11 of 11
electrical    open     slew over 320 ps on 589 pins at SS, 121 at TT, 78 at FF,
                       worst 677 ps
parasitics    pass     3 of 3
slack         open     setup -471.3 ps at SS (6,982 of 44,654 endpoints), -206.9
                       at TT, -57.6 at FF; hold -227.7 at SS, -222.5 at TT,
                       -217.2 at FF (1,410 endpoints), the same in shift
corners       pass     11 of 11
ir            fail     VDD 3.009% (21.1 mV) at link SRAM 1 against 3%, not on the
                       pending list then
exceptions    pass     3 of 3
constrained   pass     19 of 19
clocks        open     port skew 175.7 ps at SS against 44.5 ps (``bank_data``),
                       clock slew 99.3 ps at TT on 13 pins
sdc           pass     23 of 23
routing       fail     41 of 45 rule items fail on the router's unresolved
                       violations (corner spacing on M2 to M5 among them), 13,110 s
faults        n/a      no fault is listed
record        error    runs/signoff.csv has no row for the block yet
============  =======  ==============================================================

The last line::

    SIGNOFF FAIL patuxent_pb (not signed off): 20 passed; failed: routing, ir, record;
    open: size, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults

Sign-off's slack equals the flow's final report at SS and FF (-471.3 and
-57.6 ps of setup, -227.7 and -217.1 ps of hold). The worst setup path runs
from the ingress's registered lookup channel to ``u_ingress.looked_lane``,
and at TT and FF from egress stream 1's bank select to its crossbar register.
The worst hold path is the scan shift path from ``segment_count[449]`` into
``bank_data[198]``.

What was not run
----------------

The verdict line came at 18:45, after 13,110 s of the routing check. The
project's own scripts then ran and ``make signoff`` ended at 19:04 with
exit 2. ``scan_shift_sim.sh`` shifted its pattern through all 16 chains
(``SCAN-SHIFT PASS``) of the stitched database (``6_1_stitch.odb``, the
script's default at the time, not the routed netlist), ``check_targets.sh`` passed every target (aspect
ratio 1.400, starting utilization 48.6%, keep-out, 1,255 of 1,255 pins on
their edge, SLVT 2.39%, dequeue latency 7 for every bank and lane), and
``xprop_sim.sh`` failed with ``XPROP FAIL: simulation stopped with status
124``, its time-out, which has not been looked into yet. The ir, routing,
record and xprop misses have rows on the pending list since. The
record check needs a run with ``--record`` whose row is committed in
runs/signoff.csv, which has not been done.
