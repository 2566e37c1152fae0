Third full pass: make signoff from a clean checkout
===================================================

We ran ``make signoff THREADS=8`` on a clean clone of commit 04ab27e (RTL of
commit c6f0ca3, the fourth timing pass) with an empty build folder, so every
result was rebuilt from committed files: synthesis, floorplan, grid, scan,
placement, stitching, clock tree, global and detailed routing, fill,
extraction, GDS, the abstract and both Liberty views, then ``signoff run
signoff/patuxent_pb.toml`` and the project's own scripts. It ran beside the
placements of the fifth timing pass (runs/rtl_timing_pass5.rst), so its
stage times are longer than on an idle machine. This placement had no setup
repair, since the flow of 04ab27e did not yet have it, so its timing is that
of a netlist 542 ps short of the clock before the tree.

Stages
------

==================  ============  ==================================================
Stage               Ended         Result
==================  ============  ==================================================
Synthesis           18:15         168,038 cells, 20,150 flops, all swapped to SDFH
Placement           19:20         -542.2 ps, TNS -804 ns, as in the fourth pass
Scan stitching      19:22         16 chains
Clock tree          19:37         ``Inserted 4020 hold buffers``, hold repair stopped
                                  at its limit (2% of the instances)
Global routing      21:24         overflow 188 (6 H, 7 V, ``-allow_congestion``),
                                  36.74% of the resource, 3,095,610 um
Detailed routing    22:57         ``Number of violations = 112496`` after the first
                                  iteration, 71 min, peak 45,102 MB on 12 threads
Final               23:06         fill, extraction, SPEF for both corners
GDS and views       23:10         GDS 340 MB, abstract and Liberty for both corners
==================  ============  ==================================================

Figures of the flow's own reports
---------------------------------

==============================  ===============  ===============  ===============
Figure                          Clock tree       Global route     Final
==============================  ===============  ===============  ===============
Setup, SS                       -590.5 ps        -998.2 ps        -1,092.8 ps
Setup TNS, SS                   -1,061 ns        -1,807 ns        -2,378 ns
Setup, FF                       +70.0 ps         -250.3 ps        -323.6 ps
Hold, SS                        -28.1 ps         -68.5 ps         -80.6 ps
Hold, FF                        -34.0 ps         -81.6 ps         -92.1 ps
Hold TNS, FF                    -11.0 ns         -26.8 ns         -32.3 ns
Standard cells                  191,070          191,350          191,350
Hold buffers                    4,020            4,020            4,020
Slew violations                 0                13               446
Capacitance violations          0                0                0
SLVT share                      0.7%             0.7%             0.7%
==============================  ===============  ===============  ===============

Register clock latency at SS after routing (``reports/final_tree.txt``) runs
from 426.9 to 570.8 ps, a spread of 143.9 ps against the plan's 30 ps. The
queue manager's registers come latest (mean 486.9 ps, up to 549.1 ps) and the
egress strip's earliest (mean 443.8 ps).

The router's table after its first iteration::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   4629      0   2589      0   1978      0    410
    Metal Spacing      575      0   2399      0   6626      0   3063      0    684
    Recheck             10      0   6617      0   4964      0   2964      0   1096
    Short                0      4   7017    513   4624    127   5418    202   1336
    eolKeepOut           0      0  26208      0   8137      0  10776      0   2285

The first routed pass (runs/full_pass2.rst) left 95,032 violations with no
global-routing overflow. This netlist left 188 overflowed edges after global
routing and 112,496 violations, again most of them end-of-line keep-outs
(26,208 on M2) and shorts on M2 to M4. In the first pass the violations lay
in the dense middle of the cell area, away from the macros.

Sign-off run
------------

``make signoff`` then started ``signoff run signoff/patuxent_pb.toml`` at
23:10. Its results in the order they were printed:

============  =======  ==============================================================
Check         Result   Figure or reason
============  =======  ==============================================================
lock          pass     the locked limits are unchanged
design        pass     14 of 14
bench         pass     16 of 16 (the twelve runs on the RTL and the bench of 04ab27e)
antenna       n/a      the kit has no antenna rules
size          fail     153,800 cells, buffers and ties aside, against a ceiling of
                       150,000 (the frozen RTL has 150,270, see signoff/pending)
structure     pass     7 of 7
coverage      pass     3 of 3
equiv         pass     6 of 6
placement     pass     4 of 4
mutants       pass     survivors 20, 31 and 91 (control)
gatesim       pass     24 of 24
grid          pass     7 of 7
drc           open     3 of 22 items pass; M4 bends 2,235, M4 spacings 2,059 and
                       1,809, M5 spacing 448, then M6, M3 and M2 items of under 100
rtl           pass     6 of 6
lvs           fail     4,414 shorts (VDD to VSS among them) in the traced metal, from
                       the router's unresolved shorts; the SRAMs are black boxes
crossings     pass     7 of 7
electrical    open     slew over 320 ps on 446 pins at SS, 90 at TT, 56 at FF, both
                       modes, worst 628 ps; no capacitance miss
parasitics    pass     3 of 3
slack         open     setup -1,092.8 ps at SS (9,124 of 43,638 endpoints, TNS
                       -2,378 ns), -603.5 at TT, -323.6 at FF; hold -80.6 ps at SS,
                       -88.2 at TT, -92.1 at FF (1,936 endpoints), the same in shift
corners       pass     11 of 11
============  =======  ==============================================================

Sign-off's slack equals the flow's final report at SS and FF to 0.1 ps. The
worst setup path runs from a link bank's read index register to a queue
manager head, the refill path that the fifth timing pass registered. The
worst hold path is a scan shift path between two bank output registers.

The clock, power and IR-drop checks had not ended when this record was
written, and the project's own scripts run after them, so their results and
the verdict are not part of this record.

The project's own scripts were run by hand on the routed block of the
second pass (runs/full_pass2.rst) while this pass ran: ``scan_shift_sim.sh``
shifted its pattern through all 16 chains, ``xprop_sim.sh`` found every
control output known from the end of reset, and ``check_targets.sh`` failed
on the utilization of the final database (51.5%) until it was changed to
judge the starting utilization on the scan database (48.1%, pass), the
figure that the requirements give.
