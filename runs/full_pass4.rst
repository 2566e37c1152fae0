Fourth full pass: make signoff on the frozen RTL
================================================

We ran ``make signoff THREADS=8`` on a clean clone of commit 51767d2 (the
frozen RTL of commit c8fdd96, the fixed outline and the setup repair at
placement) with an empty build folder, so every result was rebuilt from
committed files. It ran beside the placements and simulations of the sixth
timing pass (runs/rtl_timing_pass6.rst), so its stage times are those of a
loaded machine. This is the first full pass whose placement had the setup
repair, and the first on the frozen RTL.

Stages
------

==================  ============  ==================================================
Stage               Ended         Result
==================  ============  ==================================================
Synthesis           01:42         162,361 cells (150,271 without buffers and ties),
                                  20,410 flops, all swapped to SDFH
Placement           03:14         -65.6 ps, TNS -20.0 ns, as in the fifth pass;
                                  routing estimate overflow 1,632
Scan stitching      03:18         16 chains of 1,353 or 1,354 flops
Clock tree          03:50         3,931 hold buffers, hold repair stopped at its
                                  limit (2% of the instances)
Global routing      04:38         overflow 77 (4 H, 7 V, ``-allow_congestion``),
                                  35.01% of the resource, 2,901,250 um, 34 min
Detailed routing    06:01         ``Number of violations = 100342`` after the first
                                  iteration, 68 min, peak 44,508 MB on 12 threads
Final               06:13         fill, extraction, SPEF for both corners
GDS                 06:14         GDS 321 MB
==================  ============  ==================================================

The placement repeated the fifth pass's run of the same RTL and settings on
4 threads exactly (-65.6 ps, -20,012.6 ps of TNS), here on 8 threads.
Global routing took 34 minutes against 82 in the third pass, with 77
overflowed edges against 188.

Figures of the flow's own reports
---------------------------------

==============================  ===============  ===============  ===============
Figure                          Clock tree       Global route     Final
==============================  ===============  ===============  ===============
Setup, SS                       -159.0 ps        -275.2 ps        -382.2 ps
Setup TNS, SS                   -128 ns          -359 ns          -639 ns
Setup, FF                       +86.6 ps         +75.4 ps         +69.2 ps
Hold, SS                        -100.5 ps        -141.9 ps        -160.8 ps
Hold, FF                        -97.3 ps         -132.1 ps        -145.8 ps
Hold TNS, FF                    -17.8 ns         -31.3 ns         -34.9 ns
Standard cells                  186,529          186,636          186,636
Hold buffers                    3,931            3,931            3,931
Slew violations                 3                10               217
Capacitance violations          0                0                0
SLVT share                      2.5%             2.5%             2.5%
Register clock spread, SS       135.2 ps         182.1 ps         206.6 ps
==============================  ===============  ===============  ===============

Against the third pass, which was placed 542 ps short, setup after routing
went from -1,092.8 to -382.2 ps at SS and is met at FF. The worst setup
endpoints after routing are a walk engine's tail byte count (-382.2 ps) and
the allocator's precedence bits (-376.4 ps). Hold got worse, from -92.1 to
-145.8 ps at FF. Every worst hold endpoint is the scan input of a bank
output register (``bank_data``), whose clock behind the bank's clock gate
arrives about 190 ps after that of the register before it in the chain
(451.0 against 260.6 ps at FF on the worst path, from
``u_write_allocator.free_index[55]``). The one capped hold sweep after the
tree stopped at 3,931 buffers. The clock spread is the cause to work on,
not more hold buffers.

Register clock latency at SS after the tree (``reports/cts_tree.txt``) runs
from 416.9 to 552.1 ps, a spread of 135.2 ps against the plan's 30 ps, and
182.1 ps with the global routes' parasitics. The latest registers are in the
group that the report calls other (up to 552.1 ps after the tree). A listing
of every register's clock arrival on the tree's database (slow corner,
placement parasitics) has 252 registers later than 500 ps, and every one of
them is a bit of ``bank_data[255:0]``, the output register of bank 0,
which synthesis names after its top-level net, so the report's regions miss
it. These registers are clocked behind the bank's clock gate, and the tree builder
did not balance that gated branch against the free ones. The same registers
take the worst hold misses below.

The router's table after its first iteration::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   4494      0   2249      0   1548      0    338
    Metal Spacing      592   2290      0   5885      0   2497      0    569
    Recheck              5   5852      0   4062      0   2250      0    871
    Short                0   6411    433   3810     91   4636    163   1113
    eolKeepOut           0  26688      0   7134      0   8535      0   1795

As in the third pass, most violations are end-of-line keep-outs on M2 and
shorts on M2 to M4 after the first iteration; the router's later iterations,
which work on violations only, were not run (``route_end_iteration`` 0 in
``flow/patuxent_pb/route.tcl``).

The picture of the routed block is ``runs/route_pass4.png``.

Sign-off run
------------

``make signoff`` went on to the hand-off views and started ``signoff run
signoff/patuxent_pb.toml`` at about 06:21. By 07:13 it had printed:

============  =======  ==============================================================
Check         Result   Figure or reason
============  =======  ==============================================================
frozen        n/a      the configuration freezes nothing
rebuilt       n/a      no rebuilt view is listed
lock          pass     the locked limits are unchanged
design        pass     14 of 14
antenna       n/a      the kit has no antenna rules
bench         pass     16 of 16
size          open     150,270 cells, buffers and ties aside, against the ceiling of
                       150,000, on the pending list
structure     pass     7 of 7
coverage      pass     3 of 3
equiv         pass     6 of 6
gatesim       pass     24 of 24
mutants       pass     2 of 2
rtl           pass     6 of 6, 1,653 s
============  =======  ==============================================================

The layout, timing, power and IR-drop checks, the verdict and the project's
own scripts after them had not ended when this record was written, so the
verdict of this pass is not part of it. Since every stage is stamped by the content of its inputs, a
``make signoff`` on a clean checkout of commit 51767d2 with this build folder
goes straight to the sign-off run.
