Patuxent-PB floorplan
=====================

Patuxent-PB is one flat block of 265.356 x 369.900 um (98,155 um2). Its
eight data banks sit in two rows along the south and north edges, and the
spine between them carries the two 256-bit write buses from the receive pins
on the west edge and the read crossbar to the egress pins on the east edge.
The link SRAMs form a cluster in the middle of the spine, with the queue
manager and the walks beside them. The floorplan below is the one built and
routed at commit f1bc827 (RTL of commit 565ca1e), the latest routed layout.
The floorplan script has not changed since, so the outline, the SRAM places,
the pins and the keep-out are still what the flow builds. Placement, the power
grid, the clock tree and the crossbar select flags have changed, and where a
figure of that layout no longer describes the current flow, the section says
so. The block is not signed off, and its open items are listed at the end.

Unless a section names another run, the coordinates and counts come from
``scripts/floorplan_report.tcl`` on the final database of commit f1bc827
(``build/patuxent_pb/6_final.odb`` of that build). All coordinates are in um
from the die's southwest corner.

.. figure:: ../runs/route_channels.png
   :width: 60%

   The routed block of commit f1bc827, with the power grid and the fill
   hidden. North is up.

Outline
-------

The outline was fixed at the RTL freeze from the synthesis of the frozen
RTL (commit c8fdd96), and the flow takes it from the block settings, so
later netlists do not move it. We sized the core for the required 48%
utilization and 1.4 aspect ratio:

=================================  ==========================================  ==================
Item                               Derivation                                  Size
=================================  ==========================================  ==================
Cells at scan size                 Frozen netlist, flops swapped to ``SDFH``   20,580 um2
Tap cells                          Same netlist                                404 um2
SRAMs                              16 x 1,404.5 + 8 x 280.9 um2                24,719 um2
Core area at 48%                   (20,580 + 404 + 24,719) / 0.48              95,215 um2
Core                               sqrt(95,215 / 1.4), on sites and rows       261.036 x 365.580
Die                                Core and a 2.16 um margin (eight rows)      265.356 x 369.900
=================================  ==========================================  ==================

The core is 1.400 times as tall as wide. The tall shape suits this block,
because the west and east edges take the two receive lanes and the two
egress streams, over 1,100 pins between them. The target check
(``scripts/check_targets.sh``) measured 48.6% on the scan database of the
f1bc827 build, which holds the netlist at scan size with its taps and SRAMs
before any repair. With its repair buffers and clock tree the routed block
of that build is at 53.1% without fill.

Bank rows
---------

A bank is two ``fakeram_256x128`` SRAMs (16.72 x 84.0 um) with a 12.06 um
channel between them. Each SRAM brings its pins to one vertical edge on M4,
and the low SRAM of every bank is mirrored so that both pin edges face the
channel. Neighbouring banks abut at the SRAMs' backs, which have no pins.
The south row is flipped in y against the north row, so in both rows the
read data pins are at the spine end and the address pins at the die edge.

====  =====  ====================  ====================  ================
Bank  Row    Low SRAM, x           High SRAM, x          Orientation
====  =====  ====================  ====================  ================
0     south  2.160 to 18.880       30.942 to 47.662      ``MY``, ``R0``
1     south  47.682 to 64.402      76.464 to 93.184      ``MY``, ``R0``
2     south  113.238 to 129.958    142.020 to 158.740    ``MY``, ``R0``
3     south  158.760 to 175.480    187.542 to 204.262    ``MY``, ``R0``
4     north  2.160 to 18.880       30.942 to 47.662      ``R180``, ``MX``
5     north  47.682 to 64.402      76.464 to 93.184      ``R180``, ``MX``
6     north  93.204 to 109.924     121.986 to 138.706    ``R180``, ``MX``
7     north  138.726 to 155.446    167.508 to 184.228    ``R180``, ``MX``
====  =====  ====================  ====================  ================

The south row spans y = 2.160 to 86.160 and the north row y = 283.704 to
367.704. The south row has a 20.05 um gap between banks 1 and 2 (x = 93.18
to 113.24), which takes the south pins and the clock entry. The north row
ends at x = 184.23, 41.1 um west of the keep-out.

The channel holds the bank's write select, its 256 read output registers,
their clock gate, the gate's enable flop and the bank's two crossbar select
flags, one for each stream. Its width is set by wiring, not by cells. The
flow fixes the output registers and the gate in the channel before global
placement, each register in the free row nearest its SRAM's read data pin,
because the placer otherwise pulls the registers toward the crossbar and the
gated clock branch ends up far from its sinks. The select flags go in the
rows just above and below the gate, because each of them drives a select
gate beside every register of the bank. Registers and flags are released
again after global placement, so that timing repair can resize them and the
legalizer can move them by a few sites. The gates stay fixed. In the layout
of commit f1bc827 the select flags were still registered in the egress
streams (see Bank read path).

Spine
-----

The spine runs across the block from y = 86.16 to 283.70 (197.5 um). The
link cluster sits in its middle, above the south gap, at x = 76.46 to 130.02
and y = 146.33 to 223.58. It is two rows of four ``fakeregfile_128x64``
SRAMs (8.36 x 33.6 um) with a 10.06 um gap between the rows and a 10.05 um
channel between each pair of columns. The south row is flipped, so the read
pins of both rows face the gap, where the bypass and the walks' link-follow
logic sit.

Synthesis keeps the hierarchy only in the register names, so we locate the
units by their flops. The table gives where the middle 80% of each unit's
flops lie on the placement of commit f1bc827, which packed the spine to a
target density of 0.60.

==============  =====  ================  ================  =========================================
Unit            Flops  x, 10% to 90%     y, 10% to 90%     Where
==============  =====  ================  ================  =========================================
Bank output     2,048  20.9 to 177.5     9.3 to 360.3      The eight bank channels
Ingress         1,375  7.7 to 107.3      121.6 to 253.9    West half of the spine, by the receive pins
Allocator       2,329  34.0 to 215.7     79.0 to 259.1     Along the spine (free bitmaps per bank)
Data store        600  11.9 to 91.9      109.8 to 257.4    West spine (512 write data flops)
Link store      2,185  40.7 to 89.6      137.0 to 231.3    Write queues west of the link cluster
Dequeue           535  118.6 to 154.3    180.5 to 215.6    East of the link cluster
Queue manager   4,313  152.0 to 229.4    112.7 to 222.3    East half of the spine
Egress          5,050  185.2 to 255.0    233.4 to 289.8    Egress strip, below the keep-out
Flow control       96  110.8 to 133.7    84.4 to 125.7     Above the south gap
Registers         426  96.6 to 107.4     21.5 to 59.8      South gap, by the APB pins
==============  =====  ================  ================  =========================================

The data store's flops are mostly the segment data of the second ingress
stage (512 flops, which synthesis named under bank 0), with each bank's few
write control flops beside them. The egress strip is the part of the core
east of the bank rows, from x = 204.26 by the south row and from x = 184.23
by the north row, below the keep-out. It holds the FIFOs and the output
registers next to the east pins.

The crossbar registers sit just west of the strip, midway between the bank
rows, so that every bank has about the same distance to them. The flow fixes
each stream's 272 register bits there before global placement, in two columns
(stream 0 at x = 192.2 um, stream 1 at x = 202.2 um, y = 166.6 to 203.0 um),
in the order of their pins from north to south, and releases them afterwards.
Left to the placer, the egress logic of both streams gathered in the
north-east, and stream 1's crossbar register and its select trees sat in the
channels of banks 6 and 7. Over the SRAMs only M6 carries horizontal wires, so
global routing overflowed there (run record Claim waits and crossbar
placement, Congestion).

Global placement now targets a density of 0.50 and leaves one site of
padding right of every cell. The router's first iteration on the layout of
commit f1bc827 left nine tenths of its 89,484 violations in the packed
spine, mostly on M2, while rows along the bank rows stayed empty. The new
settings spread the spine logic over those rows (run record Closure pass 1,
Placement). The table above has not been made again on that placement.

Two soft placement blockages, 5.4 um wide, keep global placement out of a
band below the south link row (y = 140.93 to 146.33) and a band along its
east side (x = 130.02 to 135.42). Nets from the south spine to the logic
east of the cluster turn at that corner, where the SRAMs leave only M5 to M7,
and with cells packed against the row's edges global routing overflowed
there. The resizer and the legalizer may still use the bands. On the
placement of the fourth closure pass the routing estimate fell from 2,737 to
1,738 overflow with them (run record Closure pass 4, Placement).

Every port buffer is held at its pin during global placement and released to
the legalizer afterwards, so that a port's long wire lies inside the block,
where repair reaches it. Without this, 71 ports had a pin more than 20 um
from their buffer, the XOFF slot outputs over 250 um (same record).

Pins
----

Every signal pin is on the edge of its interface. The receive and egress
pins alternate between the two lanes or streams bit by bit, so both lanes
share one stretch of the edge.

===============  ====  =====  =====  ====================  ==========
Interface        Pins  Edge   Layer  Span (um)             Mean pitch
===============  ====  =====  =====  ====================  ==========
Receive          542   west   M4     y = 88.33 to 275.00   0.345 um
Flow control     19    west   M4     y = 275.34 to 281.58  0.347 um
Scheduler        30    east   M4     y = 157.88 to 174.20  0.563 um
Egress           546   east   M4     y = 4.43 to 327.61    0.593 um
APB              83    south  M5     x = 97.16 to 109.74   0.153 um
Scan             33    south  M5     x = 94.28 to 112.14   0.558 um
Clock and reset  2     south  M5     x = 96.88 to 97.02    0.144 um
===============  ====  =====  =====  ====================  ==========

The streams' control pins (valid, ready, SOP, EOP, error, empty, channel and
bytes) and the scheduler pins sit in the middle of the egress data pins.
``egk_ready`` drives the load select of all 256 data registers of its stream
and the FIFO pop, and with its pin at the south end of the edge (the order up
to flow commit 083df5d) the placed ready path crossed 250 um of wire to the
stream's pop logic before its buffer tree, -115.6 ps at placement and -187.1 ps
after the tree on the RTL of commit 083df5d (runs/link_queue_claims.rst). From
the middle, the tree reaches both ends of the data pins over half the edge. The
span and pitch in the table are from the layout of commit f1bc827, with the
older order. The scan pins
bracket the south group, with ``scan_in`` at its west end and ``scan_out`` at
its east end. Signal routing uses M2 to M7, and M8 and M9 carry power only.

Keep-out
--------

The 40 x 40 um keep-out for the chip's process monitor is in the die's
northeast corner (x = 225.356 to 265.356, y = 329.900 to 369.900). It has no
rows, a placement blockage and routing blockages on M1 to M3, so it contains
no cell of the block. ``scripts/keepout_wires.py`` on the final DEF of the
same build found no signal wire of the block inside it on any layer. The
power grid of that layout does cross it, with straps and vias on M5 to M9
(112 on M5, 63 on M6, 17 on M7, 7 on M8 and 2 on M9, counted as routing
statements of the DEF). The current grid has its M8 and M9 straps at half
that pitch, and its wires in the keep-out have not been counted. The east
pins stop at y = 327.61, 2.3 um below it.

Power grid
----------

The grid is one VDD and VSS pair for the whole block, SRAMs included. The
flow builds it with these layers (``flow/patuxent_pb/pdn.tcl``):

=====================  =====================================  =============
Layer                  Shape                                  Pitch per net
=====================  =====================================  =============
M1                     Rails on the cell rows, 0.018 um wide  0.54 um
M2                     Rails on the cell rows, 0.018 um wide  0.54 um
M5                     Vertical straps, 0.12 um wide          5.4 um
M5 over link SRAMs     Vertical straps, 0.12 um wide          1.35 um
M6                     Horizontal straps, 0.288 um wide       5.4 um
M7                     Vertical straps, 0.544 um wide         10.8 um
M8                     Horizontal straps, 1.6 um wide         10.8 um
M9                     Vertical straps, 1.6 um wide           10.8 um
=====================  =====================================  =============

The core's M5 straps cross the data SRAMs and reach their M4 supply rails
through vias. A link SRAM is only 8.4 um wide, so the core's M5 straps
cross it only once or twice for each net. Each link SRAM therefore has a
grid of its own with four times as many M5 straps, connected to its M4
supply pins and to M6.
The M9 straps are the block's supply pins.

The layout of commit f1bc827 was built with the older grid, which had the M8
and M9 straps at 21.6 um and no grid over the link SRAMs. Its M9 straps are
12 for VDD and 12 for VSS, each running the full core height (y = 2.151 to
367.749), and sign-off's grid check found both nets fed and every pin and
shape connected. The current grid has about twice as many M9 straps.

No layout with the current grid has been routed, so sign-off has not judged
its drop. The project's own grid comparison built both grids on the routed
database of commit f1bc827 and solved them with a flat input activity of 0.2
and the SRAMs at the specification's power (run record Power grid over the
link cluster, Trials). Its figures compare the grids and are estimates, not
sign-off figures. For the older grid it comes within 0.2 mV of sign-off's
21.1 mV.

===================================  ===============
Grid, on the layout of f1bc827       Worst VDD drop
===================================  ===============
Older grid, as built                 21.3 mV (3.04%)
Current grid                         12.7 mV (1.82%)
===================================  ===============

Sign-off's drop figures and the block's supply connections are covered in
the integration notes (Patuxent-PB integration notes, Supplies).

Clock
-----

``clk`` enters at the south gap (x = 97.0) and runs north through two
``BUFx12f`` trunk buffers to a ``BUFx16f`` root at (97.0, 142.3), 4 um below
the link cluster. The eight bank clock gates branch off at the root's input,
ahead of the root. Each is fed through a chain of ``BUFx12f`` buffers, about
one per 60 um, that runs along the spine and then along its bank channel
(three to five buffers over 149 to 280 um, run record Closure pass 1, Bank
clock branches). The tree builder then builds the tree below the root and
below each clock gate (the eight bank gates and the 16 egress FIFO gates).
``pclk`` has a small tree of its own in the south gap, where the APB
registers are placed.

The tree builder does not balance the gated subtrees against the rest. So
the flow routes the block globally right after the tree, with the settings
of the global-route stage, and puts ``BUFx4`` delay buffers in front of
every gate whose registers arrive early, as many in each round as fit in the
difference, for up to five rounds. A bank gate starts early because it
branches off ahead of the root, so its branch can be delayed to the rest. The arrivals come from global-route parasitics because the placement
estimate does not know on which layers the router lays the tree. The router
weighs each layer's resistance for the clock nets and the worst 30% of the
signal nets, which lifts the leaf nets from M2 and M3 to M5 to M7, and the
tree's wires are estimated on M6 and M7 to match (run record Closure pass 2,
Resistance-aware global routing). Each SRAM clock pin gets its own leaf
buffer, a copy of the nearest leaf that drives ungated registers, so the
SRAMs sit on the register tree without a gate. Last, every leaf that drives
a register clock pin at more than 60 ps of slew at the slow corner takes the
next larger buffer.

No layout with this tree has been routed. Its figures so far come from the
tree stage of commit 45eed2a on the placement of commit 61f543e, and from
the global-route stage of the third closure pass on that tree. None of them
is a sign-off figure.

==============================================  ============================  =======================
Figure, at SS unless noted                      Value                         Run record
==============================================  ============================  =======================
Bank gates after the tree builder               132 to 265 ps early           Closure pass 2
Bank gates after balancing                      5.5 ps late to 17.0 ps early  Closure pass 2
Leaf drivers over 60 ps of clock slew           none                          Closure pass 2
Register spread on global route, before repair  66.9 ps                       Closure pass 2, probe 5
Register spread at the end of global routing    71.1 ps, 56.0 ps at FF        Closure pass 3
==============================================  ============================  =======================

The layout of commit f1bc827 has the older tree. Its bank gates hung on
leaves of the main tree, and the balancing added one delay buffer a round on
the placement estimate. The FIFO gates came out about 40 ps early and were
delayed, but the bank branches came out 34 to 50 ps late, which added delay
cannot correct. The flow's final report of that layout, with extracted
parasitics, gives these insertion delays from the ``clk`` pin:

======  ==========  ==========  ==========  ===============
Corner  Minimum     Mean        Maximum     Register spread
======  ==========  ==========  ==========  ===============
SS      456.7 ps    489.6 ps    571.7 ps    115.0 ps
FF      294.0 ps    321.7 ps    398.5 ps    104.4 ps
======  ==========  ==========  ==========  ===============

The plan's target for the spread is 30 ps. On that layout the late bank
branches set the spread. Sign-off's clock check on that layout also finds a clock slew of
123.9 ps at TT on 12 pins against 60 ps, from before the leaves were sized.

Bank read path
--------------

A read takes the same register stages in every bank. The SRAM is read at
edge 4, the bank's output register in its channel captures at edge 5, and
the crossbar register of the stream in the egress strip captures at edge 6.
The stream's select flag for the bank is registered twice, at the SRAM read
edge and with the output register. Since commit 5a4baac the bank does this
beside its output register. The RTL of the layout of commit f1bc827 did it
in the egress stream, at the same edges.

The table gives, for each bank and stream, the dequeue latency and the
routed setup slack at SS of the two read path stages of that bank. The
latency is from the testbench's latency run (``make sim
SIM_TESTS=latency``) at commit 95054a3, whose RTL is that of commit 565ca1e,
counted in edges from the accepted request to the launch of the first beat.
The run passed and printed its table of banks and lanes, the lane being the
stream.
The slack is from ``scripts/bank_read_slack.tcl`` on the final database of
commit f1bc827 with sign-off's SS parasitics and the functional mode's
constraints, the inputs of sign-off's slack check. It is the worst slack of
the paths from the bank's SRAMs to its output register, and of the paths
from that register to the stream's crossbar register.

====  =====  =========  =========  ==================  ==================  ==================
Bank  Row    Latency,   Latency,   SRAM to bank        Bank register to    Bank register to
             stream 0   stream 1   register, both      crossbar, stream 0  crossbar, stream 1
                                   (estimate)
====  =====  =========  =========  ==================  ==================  ==================
0     south  7          7          601.6 ps            -92.1 ps            -18.8 ps
1     south  7          7          604.2 ps            -45.6 ps            4.7 ps
2     south  7          7          627.1 ps            4.1 ps              55.7 ps
3     south  7          7          624.0 ps            -37.6 ps            35.3 ps
4     north  7          7          560.8 ps            172.5 ps            292.9 ps
5     north  7          7          557.4 ps            281.1 ps            326.6 ps
6     north  7          7          537.9 ps            335.5 ps            425.3 ps
7     north  7          7          545.0 ps            297.1 ps            404.9 ps
====  =====  =========  =========  ==================  ==================  ==================

Every bank has a latency of 7 edges on both streams, the specification's
limit. The SRAM stage has over 500 ps to spare in every bank. Its figures
rest on the SRAMs' typical-only views (clock to output 240 ps with the 10%
derate), so they are estimates. The crossbar stage misses in banks 0, 1 and
3. A path report on the same inputs (``report_checks`` from bank 0's
registers to stream 0's crossbar register) shows both halves of the
problem. Bank 0's register is clocked 146 ps after the crossbar register,
because its gated branch is late, and the data passes the first crossbar
gates beside the bank and then five repeaters (about 310 ps) on its way to
the egress strip. The crossbar register's own worst path is its select from
``bank_select``, which misses by 391.5 ps in the flow's final report.

The current flow changes both causes. The select flags are registered in the
banks and fixed beside the clock gate, which took the crossbar class from
+171.8 to +198.3 ps at placement with ideal clocks (run record Closure
pass 1, Crossbar select), and the bank gates branch off ahead of the root
(see Clock). The table has not been made again, since no layout of the
current flow has been routed.

To regenerate the table on a new layout, run the latency bench and the
script (it reads ``SLACK_DB``, ``SLACK_SPEF`` and ``SLACK_SDC`` if given)::

    make sim SIM_TESTS=latency
    openroad -no_init -no_splash -threads 2 -exit scripts/bank_read_slack.tcl

The script stops with ``BANK SLACK FAIL`` if a loaded net has no
parasitics, if a bank does not have exactly 256 output registers behind its
SRAMs or 256 crossbar bits per stream, or if a path group is empty. Its
worst slack of the block (-407.0 ps) equals sign-off's SS setup figure for
the same layout.

Power
-----

Sign-off's power check (``signoff run --only`` on the layout of commit
f1bc827) gives 279.7 mW at TT for the block. It takes the activity from a
zero-delay simulation of the routed netlist running the testbench's
workload (``+test=workload``, ``clk`` at 0.889 ns and ``pclk`` at 10 ns),
and sets the toggle rate and high time of every pin from it. All 673,377
pins were annotated. The activity is averaged over the whole run (12.69 us,
14,277 ``clk`` cycles), which includes reset, the ramp and the drain. The
bench writes in cycles 125 to 9,288 and reads in cycles 1,123 to 12,123, so
the sustained part of the workload runs hotter than this average. Glitch
power is not included, since the run has no cell delays.

=====================================  ==========
Part                                   Power
=====================================  ==========
Clock network (buffers and gates)      16.8 mW
Registers                              26.5 mW
Combinational cells                    40.2 mW
SRAMs                                  196.3 mW
Total                                  279.7 mW
=====================================  ==========

By kind, the check reports internal, switching and leakage power over every
cell and SRAM from their Liberty views, and adds the specification's SRAM
power (5 mW per data SRAM and 2 mW per link SRAM) on top. Its per-instance
table gives the share of the SRAMs and of the standard cells.

=============================  ===========  ==============  ===========
Kind                           All          Standard cells  SRAMs
=============================  ===========  ==============  ===========
Internal                       143.2 mW     46.1 mW         97.1 mW
Switching                      37.1 mW      37.0 mW         0.1 mW
Leakage                        3.4 mW       0.3 mW          3.1 mW
Specification's SRAM power     96.0 mW                      96.0 mW
Total                          279.7 mW     83.4 mW         196.3 mW
=============================  ===========  ==============  ===========

The standard cells draw 83.4 mW against the plan's estimate of 50 mW. The
SRAM figures rest on the kit's abstract views and on the stated figures, so
the SRAM power and the total are estimates. The layout had 1.58% SLVT cells
in the target check. The current flow swaps the failing paths to SLVT before
the setup repair at global routing (15.6% of the cells at the end of that
stage, run record Closure pass 3, Global-route stage) and builds another
clock tree, and no power figure exists for it.

Status
------

The layout of commit f1bc827 is not signed off. Sign-off ran on it in parts
(``signoff run --only``), not as one ``make signoff``, and its pending list
still holds setup and hold, clock slew and spread, electrical, IR drop, and
routing, DRC and LVS (the last three were not run on this layout and keep the
fifth full pass's failures). The misses that touch the floorplan are the
crossbar stage above, the late bank branches of the clock, the scan shift
hold paths into the bank output registers (-72.6 ps at FF), and the static
drop on VDD of 3.0097% at link SRAM 1 against the specification's 3%.

The current flow acts on each of them: the select flags sit in the banks,
the bank gates branch off ahead of the root, hold is repaired in the shift
mode as well, and the grid is denser. None of these has been judged on a
routed layout. The third closure pass took the current flow through global
routing, with setup at -129.7 ps at SS at the end of that stage, and started
the router, which had not ended when its record was written (run record
Closure pass 3).
