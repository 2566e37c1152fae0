Bank registers in their channels: clock spread, hold and the four-state run
===========================================================================

This pass followed the misses of the fifth full pass (runs/full_pass5.rst)
in the order of its closing list: the four-state simulation that timed out,
the run record, and the register clock spread after routing (280 ps), which
also set the hold misses. All runs were on a new machine (15 cores) from clean
clones, with build folders under /var/cache, at 8 threads unless noted.

Four-state run
--------------

``scripts/xprop_sim.sh`` did not hang in the simulator. A dump of the run
showed every control output turning unknown about 600 ns in, after the first
configuration write, so the first dequeue request waited forever for a ready
that stayed unknown::

    t=600000 rst_n=1 presetn=1 rdy0=1 rdy1=1 eg0v=0 pready=0 xoff=xxxx
    t=700000 rst_n=1 presetn=1 rdy0=x rdy1=x eg0v=x pready=0 xoff=xxxx

The first named signals to turn unknown were the write allocator's
``held_next`` and ``write_hit0_next``, fed by an unknown ``read_select``. An
idle walk keeps its address, which had no reset, and the read scheduler's
head takes that address's bank while its queue is empty. The allocator's
find-first counts the read candidates first and adds back those that do not
issue, which is right for any bank value but unknown in simulation for an
unknown one. The walk's address now resets to 0 (commit 4d859b7, review row
DR6-11), and the run passes::

    745 core and 78 APB samples, 4 notifications, 7 and 3 beats, 1 empty replies
    XPROP PASS: every control output known from the end of reset

The testbench got a watchdog at 5,000 ns that prints the unknown outputs, and
a bad input (``tests/cases/xprop_walk_address_without_reset.patch``) that
puts the old register back and fails with ``XPROP FAIL: the run did not end
within 5000 ns`` and 17 unknown outputs. The other bad input still fails as
before. Sign-off's bench, coverage and mutant checks pass on that RTL with the
same survivors (20, 21, 91), and ``signoff run --only
lock,design,bench,mutants,coverage --record`` wrote runs/signoff.csv, which
clears the record miss for the figures it holds.

Bank 0's late clock branch
--------------------------

A rebuild of the fifth pass up to the clock tree (commit 896357c, RTL of
7298c76) repeated its figures exactly (placement -34.0 ps, spread after the
tree 134.4 ps). A probe on that tree listed the sinks behind each bank's
clock gate. The placer had pulled the output registers toward the crossbar,
away from the bank channels that the plan puts them in:

====================  ==================  ====================  =================
Gate                  Registers, x (um)   Registers, y (um)     Gate after tree
====================  ==================  ====================  =================
Bank 0                20 to 136           15 to 266             (77, 140)
Bank 1                66 to 108           12 to 39              (88, 87)
Bank 6                110 to 123          253 to 345            (109, 237)
Egress stream 1 out   170 to 261          131 to 299            (172, 249)
====================  ==================  ====================  =================

The tree builder of this OpenROAD build moves each clock gate that is not
fixed to the middle of its output net (OpenROAD's change "Cts clone gaters"),
so bank 0's gate sat next to the root while its tree spanned 116 x 251 um. The clock path of its latest register runs from the root east
to (170, 171), back to (103, 59) by bank 0, north again to the gate at
(77, 140), and south once more to the leaf at (24, 53). With the global
router's wires the nets of that path carry 500 um of M5 to M7 above the gate
and 330 um below it, and the leaf nets are routed on M2 and M3 (47 and 62 um
for a leaf of 17 registers), not on the M5 and M6 that the tree's estimate
assumes. The probe's global route put that register at 705.4 ps against a
median of 469.8 ps.

The flow now fixes each bank's 256 output registers and its clock gate in
the bank channel before global placement (``flow/patuxent_pb/bank_registers.tcl``),
each register in the free row nearest its SRAM's read data pin, one column on
each side of the channel, and the gate in the middle. The first run held the
registers fixed to the end: timing repair then upsized them to ``SDFHx2`` and
``SDFHx4``, and the legalizer failed on 927 overlaps with the channel's tap
cells (``DPL-0033``). The registers are now fixed only while global placement
runs, so repair can resize them and the legalizer moves them by a few sites.
The gates stay fixed. After the tree each bank's registers lie within 8 x 37
um with the gate at their middle.

Two more changes went into the same run. The egress output register loads
through a select instead of behind a clock gate (commit 565ca1e, review row
DR6-12), since the gate's enable, which ``egk_ready`` drives, was the worst
endpoint after the tree (-209.7 ps) with the gate clocked 184 ps before its
registers. And the scan stitch starts and ends every chain on a flop outside
the clock gates, since the chain ends are port registers in shift mode and
the fifth pass's port skew miss (175.7 ps) was at ``bank_data[76]``. The
chains now end on ungated flops (``segment_count``, free bitmaps, statistics).

Results
-------

The "before" column is the fifth full pass; its rebuild on this machine
repeated it up to the tree. The "after" run is commit f1bc827 (RTL of
565ca1e).

===========================  ===================  =================
Figure                       Before               After
===========================  ===================  =================
Placement, worst setup       -34.0 ps             -45.1 ps
Placement, TNS               -5.9 ns              -28.3 ns
Placed instances             203,949              205,966
Routing estimate overflow    1,317                311
Tree: setup at SS            -209.7 ps            -121.3 ps
Tree: setup at FF            +28.7 ps             +53.8 ps
Tree: hold at SS, FF         -119.3, -113.4 ps    -35.4, -46.6 ps
Tree: register spread, SS    134.4 ps             74.0 ps
Hold buffers (capped)        4,059                4,099
Global route: overflow       72                   0
Global route: setup, SS      -418.4 ps            -279.4 ps
Global route: TNS, SS        -475 ns              -367 ns
Global route: hold SS, FF    -231.1, -220.3 ps    -52.1, -69.1 ps
Global route: spread, SS     276.5 ps             106.6 ps
Global route: slew misses    67                   1
===========================  ===================  =================

After the tree the bank branches are now 34 to 50 ps late rather than early
(``round 0: u_data_store.gen_bank\[4\].u_bank.u_clock_gate -49.6 ps early``),
and the gate balancing only delays early gates, so the spread is set by them.
The worst setup endpoint after the tree is a link SRAM read address
(-121.3 ps). After global routing the worst paths are the ingress lookup
into ``u_ingress.looked_lane`` (-279.4 ps, an ``AO32x1`` driving 23.9 fF at
a slew of 307 ps) and the crossbar: stream 0's ``bank_select[2]`` reaches
the 256 select gates beside bank 2's registers through 16 buffers and
arrives 700 ps after its clock (-277.5 ps at ``cross_beat[129]``). With the
registers in the channels the crossbar select now travels to the banks, and
the crossbar class that had +171.8 ps at placement is among the worst after
global routing. Placement lost 11 ps, mostly in the bank selection and
link-follow classes (-44.2 and -42.4 ps).

With the banks now late, feeding each late gate from the input net of the
buffer that drives it, one stage higher a round (the trial of the fifth pass
in the other direction), was tried on this run's scan database (clock stage
on 3 threads). Each move made the bank later, not earlier, because the
buffers higher in the tree stand far from the channels and the longer wire
to the gate costs more than the stage saves::

    round 0: u_data_store.gen_bank\[0\].u_bank.u_clock_gate -37.9 ps early
    round 0: u_data_store.gen_bank\[0\].u_bank.u_clock_gate moves up to net20094
    round 1: u_data_store.gen_bank\[0\].u_bank.u_clock_gate -57.6 ps early

The spread after the tree was 76.9 ps against 74.0, so the change was not
kept and its global route was stopped.

A trial that formed the egress output register's next value for both values
of the ready input and let the ready input pick between two kept words
(``(* keep *)``) placed worse: the resizer ended at -114.1 ps at
``eg0_data[54]``, against -60.1 ps at ``eg0_data[107]`` for the load select.
It was not kept.

Detailed routing and final
--------------------------

The same run went on with ``make handoff THREADS=8`` (detailed routing on its
fixed 12 threads, one iteration as in the fifth pass, then fill, extraction,
GDS, abstract and both Liberty views). Detailed routing took 42 minutes with a
peak of 45,023 MB and left ``Router violations: 89484`` (93,730 in the fifth
pass), again mostly M2 end-of-line keep-outs (24,984) and shorts (5,948 on
M2, 3,295 on M3, 3,327 on M4). Every net was routed.

============================  ==================  ==================
Final, extracted              Fifth pass          This run
============================  ==================  ==================
Setup, SS                     -471.3 ps           -407.0 ps
Setup TNS, SS                 -741 ns             -561 ns
Setup, FF                     -57.6 ps            -43.6 ps
Hold, SS                      -227.7 ps           -56.2 ps
Hold, FF                      -217.1 ps           -72.6 ps
Hold TNS, FF                  -48.4 ns            -33.3 ns
Register clock spread, SS     280.4 ps            115.0 ps
Slew violations               589                 252
Capacitance violations        0                   1
Standard cells                193,236             195,207
============================  ==================  ==================

The worst setup paths are the same two as after global routing, the ingress
lookup into ``u_ingress.looked_lane[40]`` (-407.0 ps) and stream 0's crossbar
select into ``cross_beat`` (-391.5 ps). The worst hold paths at both corners
are scan shift paths from the free bitmaps into the bank output registers'
scan inputs (``bank_data[607]/SI``, -72.6 ps at FF), which the capped hold
repair left, since those registers are now the latest of the tree by about
50 ps. The picture of the routed block is ``runs/route_channels.png``.

Sign-off on the routed block
----------------------------

``make signoff`` was not run end to end, since the routing check alone took
3.6 hours on the fifth pass. Sign-off ran in two parts on commit f1bc827's
layout (``signoff run --only``, each with its own ``--out``):

============  =======  ==============================================================
Check         Result   Figure or reason
============  =======  ==============================================================
structure     pass     7 of 7
equiv         pass     6 of 6 (compared with ``scan_en`` = 0)
gatesim       pass     24 of 24
rtl           pass     6 of 6, 649 s
size          open     155,880 cells, buffers and ties aside, against 150,000
grid          pass     7 of 7
placement     pass     4 of 4
crossings     pass     7 of 7
macros        pass     11 of 11
electrical    open     slew over 320 ps on 252 pins at SS, 28 at TT, 19 at FF, worst
                       405 ps; one capacitance miss (28.1 fF against 23.0 fF)
parasitics    pass     3 of 3
slack         open     setup -407.0 ps at SS (7,145 endpoints), -169.6 at TT, -43.6 at
                       FF; output setup -32.8 ps at ``eg1_data[7]``; hold -56.2 at
                       SS, -67.5 at TT, -72.6 at FF (1,914 endpoints), the same in
                       shift
corners       pass     11 of 11
exceptions    pass     3 of 3
constrained   pass     19 of 19
clocks        open     14 of 16: port skew passes (175.7 ps on the fifth pass); clock
                       slew 123.9 ps at TT against 60 ps on 12 pins, bank 0's
                       ``read_pending`` among them
sdc           pass     23 of 23
power         pass     4 of 4, 279.7 mW (SRAM power from the stated figures, an
                       estimate)
ir            open     VDD 3.0097% (21.1 mV) at link SRAM 1 against 3%, as on the
                       fifth pass (an estimate)
============  =======  ==============================================================

Sign-off's slack equals the flow's final report at SS and FF. The own scripts
ran by hand on the same build: ``SCAN-SHIFT PASS: 16 chains shift their
pattern through``, on the stitched database (``6_1_stitch.odb``, the script's
default at the time, so not on the routed netlist), ``XPROP PASS``, and ``TARGETS PASS`` (SLVT 1.58%, dequeue
latency 7 at every bank and lane, keep-out, 1,255 of 1,255 pins on their
edge).

What was not run
----------------

Routing, DRC and LVS were not run on this layout, so their pending rows keep
the fifth pass's figures with this run's router count beside them. Lock,
design, bench, coverage and mutants ran on the RTL of commit 565ca1e and pass
(survivors 20, 21 and 91, as before).
The layout part printed ``SIGNOFF PARTIAL patuxent_pb (not signed off): 10
passed; open: size, ir, slack, clocks, electrical`` after 4,588 s and, run
with ``--record``, wrote its 12 figures to runs/signoff.csv beside the bench
figures. The power grid was not changed, so the IR drop is unchanged.
