Runs
====

One row per run of the flow on the design. Records of the runs that decided
something are beside this file.

=====================  ============  =============  =========  =======  ========  ======  ================================  ====================
Run                    Stage         WNS (ps)       TNS (ns)   Hold     Overflow  DRC     Area                              Record
=====================  ============  =============  =========  =======  ========  ======  ================================  ====================
Synthesis sweep        synthesis     not timed      not timed  not run  not run   no      136,287 cells at 48 channels      channel_sweep.rst
Trial placement        placement     -2,346         -17,618    not run  not run   no      core 252.4 x 353.4 um, 47.9%      trial_placement.rst
Clock tree trial       clock tree    -2,537         -21,546    -60.2    not run   no      161,479 cells, 64 channels        clock_tree_trial.rst
RTL timing pass 1      synthesis     -377 no wires  not given  not run  not run   no      136,238 cells                     rtl_timing_pass1.rst
Placement, 4df27d9     placement     -1,688         -9,543     not run  4,473     no      core 252.7 x 354.0 um, 47.9%      rtl_timing_pass2.rst
RTL timing pass 2      synthesis     -151 no wires  -43        not run  not run   no      156,365 cells                     rtl_timing_pass2.rst
Placement, 283ec54     placement     -1,051         -1,520     not run  7,237     no      core 257.8 x 361.0 um, 52.4%      rtl_timing_pass2.rst
Placement, 150 ps      placement     -868           -1,433     not run  3,828     no      core 257.8 x 361.0 um, 50.9%      rtl_timing_pass2.rst
Full pass 1            clock tree    -1,713         -9,888     -82.3    not run   no      147,312 cells, 19,697 um2         full_pass1.rst
Full pass 1            global route  not saved      not saved  not run  141       no      not saved                         full_pass1.rst
Full pass 2, 283ec54   clock tree    -925           -1,671     -39.7    not run   no      178,313 cells                     full_pass1.rst
Full pass 2, 283ec54   global route  -1,395         -2,939     -110.3   293       no      178,764 cells, 22,936 um2         full_pass1.rst
Full pass 2, 283ec54   detail route  not saved      not saved  not run  none      106k    stopped in iteration 1, 48 GB     full_pass1.rst
RTL timing pass 3      synthesis     -57 no wires   -3         not run  not run   no      160,351 cells                     rtl_timing_pass3.rst
Placement, claim       placement     -619           -1,252     not run  2,354     no      core 258.7 x 362.3 um, 51.1%      rtl_timing_pass3.rst
Placement, both        placement     -667           -1,431     not run  217       no      core 259.5 x 363.4 um, 50.9%      rtl_timing_pass3.rst
Full pass 3, ddc78b1   clock tree    -733           -1,814     -39.9    not run   no      182,316 cells, 23,450 um2         full_pass1.rst
Full pass 3, ddc78b1   global route  -1,014         -2,625     -92.0    0         no      182,499 cells, 23,481 um2         full_pass1.rst
Repair trial, ddc78b1  placement     -306           -764       not run  not run   no      setup repair on 20% of endpoints  rtl_timing_pass4.rst
RTL timing pass 4      synthesis     +7 no wires    0          not run  not run   no      168,038 cells                     rtl_timing_pass4.rst
Placement, c6f0ca3     placement     -542           -804       not run  2,678     no      core 262.0 x 366.9 um, 47.9%      rtl_timing_pass4.rst
Routed pass, ddc78b1   detail route  not timed      not timed  not run  none      95,032  first iteration, 45 GB            full_pass2.rst
Routed pass, ddc78b1   final         -1,179         -3,289     -93.3    none      95,032  182,499 cells, 23,481 um2         full_pass2.rst
Repair trial, c6f0ca3  placement     -143           -163       not run  2,556     no      pass cap 2,500, 50% of endpoints  rtl_timing_pass5.rst
Placement, 8183c49     placement     -391           -546       not run  4,027     no      core 261.9 x 366.7 um, 47.9%      rtl_timing_pass5.rst
Placement, cc99eb4     placement     -108           -86        not run  7,124     no      199,546 instances, 51.1%          rtl_timing_pass5.rst
Placement, 39336d1     placement     -65.6          -20        not run  1,632     no      197,436 instances, 51.3%          rtl_timing_pass5.rst
Full pass 3, c6f0ca3   clock tree    -591           -1,061     -34.0    not run   no      4,020 hold buffers                full_pass3.rst
Full pass 3, c6f0ca3   global route  -998           -1,807     -81.6    188       no      191,350 cells, 24,567 um2         full_pass3.rst
Full pass 3, c6f0ca3   detail route  not timed      not timed  not run  188       112496  first iteration, 45 GB            full_pass3.rst
Full pass 3, c6f0ca3   final         -1,093         -2,378     -92.1    188       112496  191,350 standard cells            full_pass3.rst
Placement, f0e365e     placement     -54.6          -6.0       not run  474       no      200,647 instances, 51.4%          rtl_timing_pass6.rst
Placement, 7298c76     placement     -34.0          -5.9       not run  1,231     no      203,949 instances, 51.9%          rtl_timing_pass6.rst
Full pass 4, c8fdd96   placement     -65.6          -20        not run  1,632     no      197,436 instances, 51.3%          full_pass4.rst
Full pass 4, c8fdd96   clock tree    -159           -128       -97.3    not run   no      3,931 hold buffers                full_pass4.rst
Full pass 4, c8fdd96   global route  -275           -359       -132.1   77        no      186,636 cells, 24,502 um2         full_pass4.rst
Full pass 4, c8fdd96   detail route  not timed      not timed  not run  77        100342  first iteration, 44.5 GB          full_pass4.rst
Full pass 4, c8fdd96   final         -382           -639       -145.8   77        100342  186,636 standard cells            full_pass4.rst
Full pass 5, 9824b7d   placement     -34.0          -5.9       not run  1,317     no      203,949 instances, 51.9%          full_pass5.rst
Full pass 5, 9824b7d   clock tree    -210           -94        -113.4   not run   no      4,059 hold buffers                full_pass5.rst
Full pass 5, 9824b7d   global route  -418           -475       -220.3   72        no      193,236 cells, 25,019 um2         full_pass5.rst
Full pass 5, 9824b7d   detail route  not timed      not timed  not run  72        93730   first iteration, 45.0 GB          full_pass5.rst
Full pass 5, 9824b7d   final         -471           -741       -217.1   72        93730   193,236 standard cells            full_pass5.rst
Gate feed trial        clock tree    -206           -96        -46.2    not run   no      spread 59.0 ps at SS              full_pass5.rst
Gate feed trial        global route  -433           -440       -247.2   48        no      spread 281.2 ps at SS             full_pass5.rst
Pass 5 rebuild         clock tree    -210           -94        -113.4   not run   no      spread 134.4 ps at SS             bank_channels.rst
Channels, f1bc827      placement     -45.1          -28        not run  311       no      205,966 instances, 52.4%          bank_channels.rst
Channels, f1bc827      clock tree    -121           -193       -46.6    not run   no      4,099 hold buffers, 74.0 ps       bank_channels.rst
Channels, f1bc827      global route  -279           -367       -69.1    0         no      195,207 cells, spread 106.6 ps    bank_channels.rst
Channels, f1bc827      detail route  not timed      not timed  not run  0         89,484  first iteration, 45.0 GB          bank_channels.rst
Channels, f1bc827      final         -407           -561       -72.6    0         89,484  195,207 cells, spread 115.0 ps    bank_channels.rst
Ready select trial     placement     -114.1         not kept   not run  not run   no      kept next words, repair log       bank_channels.rst
Late gate feed trial   clock tree    -121           -193       -50.2    not run   no      spread 76.9 ps, not kept          bank_channels.rst
Closure 1, 61f543e     placement     -80.2          -26        not run  2,851     no      204,775 instances, 52.6%          closure_pass1.rst
Closure 1, 61f543e     clock tree    -91.5          -108       +10.0    not run   no      12,866 hold buffers, 39.8 ps      closure_pass1.rst
Closure 1, 61f543e     global route  -408.8 first   -659       not run  175       no      before repair, stage unfinished   closure_pass1.rst
Closure 2 trial        clock tree    -102.7         -166       +10.0    not run   no      18,373 hold buffers, 93.0 ps      closure_pass2.rst
Closure 2 trial        global route  -218.1         -308       +7.8     169       no      19,692 hold buffers, 76.2 ps      closure_pass2.rst
Closure 2, 45eed2a     clock tree    -86.8          -118       +10.0    not run   no      12,453 hold buffers               closure_pass2.rst
Closure 2, 45eed2a     global route  -135.2         -225       not run  150       no      setup repair only, unfinished     closure_pass2.rst
Closure 2 probe 1      global route  -390.9 first   -793       -94.2    not kept  no      tree before repair, 125.1 ps      closure_pass2.rst
Closure 2 probe 3      global route  -323.2 first   -434       -119.6   181       no      resistance-aware, 89.7 ps         closure_pass2.rst
Closure 2 probe 5      global route  -259.9 first   -460       -78.5    143       no      tree on M6/M7, 66.9 ps            closure_pass2.rst
Closure 3 SLVT probe   global route  -197.4         -94        not run  not kept  no      trial's stage db, 15.6% SLVT      closure_pass3.rst
Closure 3, 203b8e5     global route  -129.7         -59        -41.6    150       no      203,383 cells, 15.6% SLVT         closure_pass3.rst
Closure 3, 203b8e5     detail route  not timed      not timed  not run  150       1497    13 iterations, unfinished         closure_pass3.rst
Closure 4 B, e1d48d3   placement     -80.2          -26        not run  2,737     no      204,775 instances, 52.6%          closure_pass4.rst
Closure 4 A, c19434a   placement     -84.8          -44        not run  1,738     no      205,047 instances, 52.6%          closure_pass4.rst
Closure 4 C, f96c856   placement     -71.1          -27        not run  1,513     no      205,048 instances, 52.6%          closure_pass4.rst
Closure 4 A, c19434a   clock tree    -108.8         -110       +10.0    not run   no      12,358 hold buffers, 89.3 ps      closure_pass4.rst
Closure 4 A, c19434a   global route  -118.9 repair  -91        not run  49        no      120 of 150 passes, unfinished     closure_pass4.rst
Closure 4 C, f96c856   clock tree    -87.0          -97        +10.0    not run   no      202,322 cells, 3.6% SLVT          closure_pass4.rst
Link queue, eb585c0    placement     -119.0         -83        not run  6,694     no      208,340 instances, 52.7%          link_queue_claims.rst
Link queue, cf5fbc6    placement     -118.7         -92        not run  not kept  no      168,482 cells after synthesis     link_queue_claims.rst
Closure 4 C, f96c856   global route  -157.4         -66        -48.6    54        no      203,187 cells, 16.0% SLVT         closure_pass4.rst
Link queue B, 083df5d  placement     -118.9         -162       not run  3,854     no      208,447 instances, 52.7%          link_queue_claims.rst
Link queue B, 083df5d  clock tree    -175.1 repair  -271       not run  not run   no      stopped in hold repair            link_queue_claims.rst
Link B2, f2e47b1       placement     -101.7         -38        not run  4,488     no      208,471 instances, 52.7%          link_queue_claims.rst
Link B2, f2e47b1       clock tree    -117.6         -91        +10.0    not run   no      10,134 hold buffers, 3.4% SLVT    link_queue_claims.rst
Link B2, f2e47b1       global route  -143.8 repair  -52        -30.4    711       no      204,753 cells, 14.9% SLVT         claim_waits_crossbar.rst
Crowding, e39fd12      placement     -106.4         -46        not run  6,000     no      209,417 instances, 52.8%          claim_waits_crossbar.rst
Crossbar, 35cc702      placement     -125.6         -60        not run  1,152     no      209,974 instances, 52.9%          claim_waits_crossbar.rst
Claims, 5b40385        placement     -106.9         -59        not run  630       no      207,221 instances, 52.7%          claim_waits_crossbar.rst
Claims, 5b40385        clock tree    -118.0 repair  -111       -30.4    not run   no      hold repair running at landing    claim_waits_crossbar.rst
Claims, 5b40385        clock tree    -117.7 repair  -188       -63.2    not run   no      resumed, stopped before hold      link_turn_route_trial.rst
Router trial, B2       detail route  not timed      not timed  not run  711       2,417   stopped after 10 iterations       link_turn_route_trial.rst
Turn, 781517d          placement     -119.4         -76        not run  263       no      208,176 instances, 52.8%          link_turn_route_trial.rst
Turn, 781517d          clock tree    -121.2 repair  -128       +10.0    not run   no      204,542 cells, 4.1% SLVT          queue_depth_tree_route.rst
Turn, 781517d          global route  -125.6 repair  -32        -62.7    3         no      205,340 cells, 16.8% SLVT         queue_depth_tree_route.rst
Turn, 781517d          detail route  not timed      not timed  not run  3         101     running at landing, iteration 19  queue_depth_tree_route.rst
Turn, 781517d          detail route  -181.0         -61        -65.8    3         2       30 iterations, 205,340 cells      queue_depth_tree_route.rst
Turn, 781517d          ECO           -119.5 repair  not saved  +10.0    not run   6.7M    router out of memory, stopped     queue_depth_tree_route.rst
Turn, 781517d          ECO, rerun    -119.5 repair  not saved  +10.0    not run   16,034  router stopped before it ended    queue_depth_tree_route.rst
Pool, 9a8a5dd          synthesis     not timed      not timed  not run  not run   no      235,685 cells, 50,889 um2         link_write_pool.rst
Pool, 9a8a5dd          placement     failed         failed     not run  not run   no      DPL-0036, 55.97% at floorplan     link_write_pool.rst
Rebuild, 781517d       placement     -119.4         -76        not run  278       no      208,176 instances, 52.8%          queue_depth_tree_route.rst
Rebuild, 781517d       clock tree    -121.2 repair  -128       +10.0    not run   no      204,542 cells, 4.1% SLVT          queue_depth_tree_route.rst
Rebuild, 781517d       global route  running        running    running  3         no      repair running at landing         queue_depth_tree_route.rst
=====================  ============  =============  =========  =======  ========  ======  ================================  ====================
