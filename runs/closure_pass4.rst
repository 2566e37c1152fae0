Closure pass 4: routing room at the link cluster and port buffers at their pins
=================================================================================

The third closure pass (runs/closure_pass3.rst) reached the router with 150
overflow left after global routing, most of it in about 30 gcells over the
lower east corner of link SRAM 3, and the router's first iteration left
89,804 violations. This pass changes the placement at that cause, and at a
second one that the hand-off record found (a port's buffer far from its
pin), and rebuilds the block from synthesis on a new machine. Every stage ran
through make (``make groute``) in three builds side by side:

======  ===========================================  =======  ==========================
Build   Flow                                         Threads  Reached
======  ===========================================  =======  ==========================
B       commit e1d48d3, as the third pass            6        tree stage, stopped
A       commit c19434a, soft blockages               8        global-route stage
C       commit f96c856, A and port buffers at pins   4 and 6  tree stage
======  ===========================================  =======  ==========================

B was a reference of the third pass's flow in the same session. It
reproduced the placement figures of that pass (204,775 instances, 52.6%,
-80.2 ps and -26 ns), though its routing estimate gave 2,737 overflow
against that record's 2,851, which was not looked into. It was stopped in
its tree stage's setup repair to give its cores to A and C.

Routing room at the link cluster
--------------------------------

Over an SRAM only M5 to M7 are free, with 6 to 10 tracks a gcell. The nets
that overflowed run from the south part of the spine to the logic east of the
cluster, and the placer had packed cells against the lower and east edges of
the south link row, so they found neither room beside the SRAM on M2 to M4
nor free tracks over it. The floorplan now makes two soft placement
blockages, 5.4 um wide, one below the south link row (x 76.46 to 135.42 um,
y 140.93 to 146.33 um) and one along its east side (x 130.02 to 135.42 um,
up to the row's top at y 179.93 um). They are made after the taps, so no row
loses its tap. Global placement keeps out of them, and the resizer and the
legalizer may use them. Measured on the database after global placement
(cell area inside each band, taps included):

=====================  ==============  ==============
Band                   B, no blockage  A, blockages
=====================  ==============  ==============
Below the south row    40.8%           0.8%
East of the south row  33.2%           2.9%
=====================  ==============  ==============

Port buffers at their pins
--------------------------

On the layout of commit f1bc827 the buffer of ``eg1_data[7]`` sat 194 ps of
wire from its pin, whose net was left with 625 ps of slew, and that port
missed its output budget (runs/handoff_views.rst). The placer treats a port
buffer like any other cell and pulls it toward its logic. On A's global
placement 71 ports had a pin more than 20 um from the far end of their net,
``fc_slot[1]`` 255 um and ``eg0_data[255]`` 125 um, and receive inputs up to
87 um. Global placement now holds each of the 1,198 port buffers at its pin
(FIRM) while it runs and then releases it to the legalizer, so that the long
wire lies between the buffer and the logic, where repair sizes and buffers
it. On C's global placement three ports are left beyond 20 um, the unbuffered
``clk``, ``pclk`` and ``scan_en``, whose trees are built later.

Placement
---------

================================  ============  ============  ============
Placement stage, ideal clocks     B             A             C
================================  ============  ============  ============
Global placement, before repair   -935.7 ps     -987.7 ps     -846.5 ps
Worst setup slack                 -80.2 ps      -84.8 ps      -71.1 ps
Total negative slack              -26.1 ns      -44.0 ns      -27.2 ns
Instances                         204,775       205,047       205,048
Utilization                       52.60%        52.63%        52.62%
Route estimate, overflow          2,737         1,738         1,513
Worst input slack                 790.3 ps      803.3 ps      751.0 ps
Worst output slack                131.8 ps      149.7 ps      137.7 ps
================================  ============  ============  ============

The route estimate is the placement stage's own global route with every
layer reduced by a quarter, which overflows far more than the stage's real
global route. Its overflow moved by layer as follows (B, A, C): M4 907, 467,
550; M6 973, 729, 560; M5 299, 206, 100; M3 207, 164, 61. The blockages took
a third off the estimate, and the port buffers a little more. A's placement
is slower on the link-follow loop (-81.6 ps into link SRAM 4's read address,
its second worst endpoint, where B's worst are the write allocator's free
banks at -80.2 ps), which fits logic pushed out of the bands around the
cluster. C's placement, with the same bands, is the best of the three on both
figures.

Clock tree stage
----------------

================================  ============  ============  ============
Tree before repair, SS            B             A             C
================================  ============  ============  ============
Worst setup slack                 -143.2 ps     -182.8 ps     -147.5 ps
Total negative slack              -176 ns       -227 ns       -187 ns
Hold at FF                        -56.4 ps      -49.7 ps      -54.3 ps
Register spread at SS             106.8 ps      89.3 ps       73.7 ps
Register spread at FF             56.7 ps       52.7 ps       57.4 ps
================================  ============  ============  ============

A's tree stage ended at -108.8 ps and -109.7 ns of setup at SS, with hold
met at both corners (+13.9 ps SS, +10.0 ps FF, also in the shift mode),
12,358 hold buffers, 3.4% SLVT, 202,665 cells and no slew or capacitance
miss. The second pass's tree stage, on the placement that B reproduces,
ended at -86.8 ps and -118 ns. The worst endpoints are the write allocator's
free banks (-108.8 ps), the egress stream's ``beat_error`` (-105.3 ps) and a
walk engine's ``tail_bytes`` (-98.8 ps). The bank registers' mean clock
arrival before repair is 502.6 ps at SS against 474.4 to 483.1 ps for most
other regions, and the allocator's earliest register is at 427.0 ps, so the
spread of 89.3 ps comes mostly from the allocator and the egress strip.

Global-route stage
------------------

A's global route left 49 overflow after its congestion iterations, against
150 in the third pass, in 23 minutes::

    M2   1 / 0 / 1     M3   0 / 3 / 10    M4   2 / 0 / 4
    M5   0 / 3 / 18    M6   1 / 1 / 7     M7   0 / 2 / 9
    Total              4 / 9 / 49

The bands took two thirds of the overflow away, but not its place. The
congestion report puts 26 of its 34 regions on vertical tracks, nearly all
within x = 127.1 to 135.1 um and y = 144.8 to 147.6 um, which is where the
band below the row meets the band along its east side, at link SRAM 3's
lower east corner. With no cells there, what is left is through traffic
climbing past the corner, so the next step is more vertical room along the
east side of the row rather than a lower density below it. The stage's own
congestion report, written again after its electrical repair, held 37
regions with 52 overflow.

The two SLVT rounds swapped 23,870 and 1,283 cells, and the bounded setup
repair then started at -171.8 ps with 2,602 failing endpoints (third pass:
-201.4 ps, 1,927). After 120 of its 150 passes it was at -118.9 ps (third
pass: -117.4 ps at the end of the repair). The stage had not ended when this
record was written, so its end figures, hold and SLVT share are not given
here. B was stopped before this stage, and C was in its tree stage's setup
repair.

Stage times
-----------

A clean ``make signoff`` must end within one session. The stage times of A
(eight threads, beside two other builds):

==================================  ==========
Stage                               Time
==================================  ==========
Synthesis                           7 min
Floorplan, grid and scan            1 min
Global placement                    3 min
Placement and its reports           56 min
Scan stitching                      2 min
Tree stage                          166 min
Global-route stage                  over 60 min, not ended
==================================  ==========

The placement stage saves its database after 22 minutes, and its reports
take the other 34, most of them in the routing estimate. The tree stage is
the longest. Its tree took 38 minutes, and the setup repair after it about
an hour and a half (B reached the 300-pass bound in about 30 minutes and
then gave each of the 462 endpoints of its share one more pass in about as
long again). Hold repair placed 12,358 buffers in about 45 minutes. The
third pass's tree stage took 77 minutes on a machine running one build. With
the global-route stage at 52 minutes and the router at over three and a half
hours (runs/closure_pass3.rst), a clean ``make signoff`` does not fit in one
session, and the router and the tree stage's repair are where its time must
come down.

Not run
-------

The router, the ECO and final stages, the views and sign-off did not run on
this pass. A's global-route stage was in its setup repair, and C's tree
stage in its own, when this record was written, so the setup that the bands
leave at the end of global routing is not known. The cells placed in the bands by the resizer and the legalizer
were not counted after the placement stage. The port buffers' effect on the
port timing and slew is known only at placement, where the worst input and
output slack are both met with ideal clocks in all three builds.

Build C, tree stage
-------------------

C was rebuilt from a clean clone of commit 5683bc1 (the flow of commit
f96c856) in a later session, with ``make groute THREADS=6`` on a machine
that ran other builds beside it. It repeated C's placement exactly (-71.1 ps,
-27.2 ns, 205,048 instances) and its tree before repair (-147.5 ps). Its tree
stage, 139 minutes from stitch to database, ends at -87.0 ps and -96.8 ns of
setup at SS, with hold met at both corners (+11.3 ps at SS and +10.0 ps at FF
in the functional mode report) after 12,059 hold buffers, 3.6% SLVT and 202,322 cells. That is
21.8 ps better than A's -108.8 ps, so the port buffers held at their pins also
help after the tree. Its global route leaves 54 overflow (A: 49), so holding
the port buffers at their pins neither helps nor hurts the corner of link
SRAM 3. Its global-route stage ended after 83 minutes at -157.4 ps and
-66.2 ns of setup at SS with 16.0% SLVT and 203,187 cells, worst at the read
scheduler's address queue of stream 0 (``queue[3][14]``), the walk engine's tail
bytes and the link read registers, with hold left to the ECO stage (-48.6 ps at
SS and -86.1 ps at FF on global-route parasitics). That is worse than the
third pass's -129.7 ps, so holding the port buffers at their pins gains at
placement and after the tree but not at global routing, and C was not
routed.
