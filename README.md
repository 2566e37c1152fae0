# Patuxent-PB

Patuxent-PB is the Interlaken ingress packet buffer of a network processor: one
flat ASAP7 block at 1.125 GHz that stores up to two 32-byte segments per cycle
from the Interlaken receiver in a shared 64 KB buffer (eight banks of two
`fakeram_256x128` SRAMs), keeps a linked list of segments per channel (eight
`fakeregfile_128x64` link SRAMs), and hands whole packets to the scheduler on
two 256-bit egress streams, with per-channel XOFF back to the transmitter and
APB configuration and statistics. This repository holds its RTL, testbench,
models, constraints, flow scripts, sign-off configuration and run records.

![Routed block, bank channel pass](runs/route_channels.png)

The block is **not signed off**. The RTL is complete, passes its testbench
and was frozen at commit c8fdd96; the changes since then each have a report,
a review row or a failing test as their reason (runs/rtl_timing_pass6.rst,
runs/bank_channels.rst, runs/closure_pass1.rst, runs/link_queue_claims.rst).
The RTL of commit cf5fbc6 changes the bank order (fewest channel tails first),
the link queue entries of one-segment packets, and the claim and refill rules,
after segments were dropped for the link queue with the buffer nearly empty and
claims waited more than 8 cycles (runs/link_queue_claims.rst). That RTL has been
placed once, at -118.7 ps, and no later stage has run on it, so every routed,
sign-off and hand-off figure below comes from older RTL. The latest routed layout is
that of commit f1bc827 (RTL of commit 565ca1e), built through detailed
routing, fill, extraction, GDS and the hand-off views from a clean clone
(runs/bank_channels.rst). It misses setup by 407 ps at SS after one iteration
of the router, which left 89,484 violations. Sign-off on that layout was run
in parts (`signoff run --only`), not as one `make signoff`: structure,
equivalence, netlist simulation, RTL, grid, placement, crossings, macros,
parasitics, corners, power, exceptions, constraints and SDC pass, and port
skew passes; slack, electrical, clocks (clock slew on 12 pins) and IR drop
(3.0097% on VDD) are open; routing, DRC and LVS were not run on it and keep
the fifth pass's failures (runs/full_pass5.rst). The project's own scripts
(scan shift, four-state reset run, targets) pass on it.

The closure pass (runs/closure_pass1.rst) changes every cause that layout's
reports showed: the crossbar select flags are registered in the banks, the
spine is placed at a lower density with padding, the bank clock gates branch
off ahead of the root and are balanced, repair runs after the tree and after
global routing, an ECO stage repairs the routed block, the router runs to its
end, and the grid has denser M8 and M9 straps. After the tree it was at
-91.5 ps of setup at SS with hold met at both corners and a register spread
of 39.8 ps, but on global-route parasitics setup fell to -408.8 ps with 175
overflow left, so the router was not started. No sign-off figure of this
README comes from it.

The second closure pass (runs/closure_pass2.rst) balances the tree on a global
route made in the tree stage, and routes globally with the router's
resistance-aware layer assignment, which lifts the tree's leaf nets and the
critical nets from M2 and M3 to M5 to M7. On the same placement, the tree
before repair reads -259.9 ps of setup and a register spread of 66.9 ps on
global-route parasitics, against -390.9 ps and 125.1 ps with the first pass's
settings. Its global-route stage starts its setup repair at -214.6 ps with 150
overflow (the first pass: -408.8 ps, 175) and ends it at -135.2 ps, three
times the 5% of the period at which detailed routing may start, so the router
was not started.

The third closure pass (runs/closure_pass3.rst) swaps every LVT cell on the
worst path of each failing endpoint to SLVT before the setup repair at global
routing, and leaves hold to the ECO stage on extracted parasitics. On the same
tree its global-route stage ends at -129.7 ps and -58.7 ns of setup at SS
(-225 ns before) with 15.6% SLVT, in 52 minutes. After these three attempts
setup at global routing stays a listed miss, and the router was started on
that database. It converges, unlike the single iterations of the earlier
layouts: 89,804 violations after its first iteration, 8,191 after the
fourth and 1,497 after the 13th, three and a half hours after its start,
when this status was written.

The fourth closure pass (runs/closure_pass4.rst) rebuilt the block from
synthesis and changes the placement at two causes. Soft placement blockages
keep a 5.4 um band below and east of the south link row free, where global
routing overflowed, and every port buffer is held at its pin during global
placement, where 71 ports had a buffer more than 20 um from the pin. At
placement the routing estimate falls from 2,737 to 1,513 overflow and the
worst slack from -80.2 to -71.1 ps. With the bands alone the tree stage ends
at -108.8 ps of setup at SS with hold met at both corners, and its global
route leaves 49 overflow (150 before), still at link SRAM 3's lower east
corner. Its setup repair at global routing was at -118.9 ps after 120 of its
150 passes when this status was written, and no stage after it has run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write rate | 2.0 segments per cycle | 2.000 in the workload; the exact fill of the buffer, 2,048 segments at two a cycle with no reads, stores every segment | testbench `+test=workload` and `+test=full_drops`, RTL of commit 083df5d |
| Read rate, uniform workload | at least 1.7 segments per cycle | 1.883 over the 48 channels of the reference instance; 1.829 with the bench built for 64 channels (`make sim64`), both on the RTL of commit 083df5d; 1.468 at 96 channels (`make sim64 SIM64_CHANNELS=96`, RTL of commit 5683bc1), where the specification states the lower rate | testbench `+test=workload` |
| Dequeue latency | at most 7 cycles, same for every bank | 7 for every bank, both lanes | testbench `+test=latency`, RTL of commit 083df5d |
| Testbench quality | mutants: 26 of 30 caught, 14 of 20 in control | 29 of 30 (96.7%), 19 of 20 in control (95%) on the draw of this RTL; survivors 21 (argued equivalent) and 91 (APB slave, allowed by the specification's rule); 19 (link SRAM 0's write enable stuck at 1), which survived on the RTL of commit cf5fbc6, is now caught | `signoff run --only lock,design,bench,mutants,coverage` in CI, RTL of commit 083df5d with the bench of this landing |
| Coverage | 90% of lines and branches | 99.0% of lines (1,979 of 1,999), 97.6% of branches (694 of 711) | the same run |
| Core clock | 889 ps at SS 0.63 V 100 C, 5% OCV | -407.0 ps at SS, -169.6 ps at TT and -43.6 ps at FF after routing with extracted parasitics (sign-off's slack check), commit f1bc827; -45.1 ps at placement with ideal clocks | runs/bank_channels.rst |
| Hold at FF | no violation | -72.6 ps after routing (scan shift paths into the bank output registers), with one capped sweep of 4,099 hold buffers and a register clock spread of 115.0 ps, commit f1bc827 (-217.1 ps and 280.4 ps on the fifth pass) | runs/bank_channels.rst |
| Size | about 155,000 cells without buffers and ties (the planned size, corrected after the trial synthesis), ceiling 310,000 | 155,880 without buffers and ties (168,260 in all) after synthesis at `CHANNELS` = 48, RTL of commit 565ca1e; sign-off's size check passes | `signoff run --only lock,size` on that netlist, runs/bank_channels.rst, runs/channel_sweep.rst |
| Outline | 1.4 times as tall as wide, 48% utilization | fixed at RTL freeze: core 261.036 x 365.580 um, die 265.356 x 369.900 um (98,155 um2), 47.9% from the frozen netlist | doc/plan.rst (RTL freeze) |
| Keep-out | 40 x 40 um, northeast, no cells, M1 to M3 blocked | placement and routing blockages in place, checked by `scripts/check_floorplan.tcl` and `scripts/check_targets.sh` | `make ci-flow`, runs/full_pass3.rst |
| Pin edges | receive and XOFF west, scheduler and egress east, APB and scan south | placed by `flow/patuxent_pb/floorplan.tcl`, checked | `make ci-flow` |
| SLVT share | at most 25% of cells | 1.58% of the routed standard cells, commit f1bc827 | `scripts/check_targets.sh`, runs/bank_channels.rst |
| Static IR drop | at most 3% per rail | VDD 3.0097% (21.1 mV) at link SRAM 1, VSS 2.74%, with the SRAM power at the specification's figures (an estimate), commit f1bc827; the grid of the closure pass gave 1.82% against 3.04% for the old grid on that layout in the project's own grid comparison, not a sign-off figure | sign-off's ir check, runs/bank_channels.rst; runs/power_grid.rst |
| Modes | functional and scan shift | both constrained; 15 chains of 1,369 or 1,370 `clk` flops and one chain of 110 `pclk` flops, each starting and ending outside the clock gates; chains shifted in simulation on the stitched database of the build of commit f1bc827, not on its routed netlist; `make signoff` now shifts the final database | `scripts/scan_shift_sim.sh`, runs/bank_channels.rst |
| Power | not specified; SRAMs at 5 mW and 2 mW for the drop | 279.7 mW at TT at the workload's activity: internal 143.2, switching 37.1, leakage 3.4 and 96.0 mW that sign-off adds for the SRAMs at the specification's figures; by part, clock network 16.8, registers 26.5, combinational cells 40.2 and SRAMs 196.3 mW (an estimate, typical-only SRAM views), commit f1bc827 | sign-off's power check, doc/floorplan.rst |

SRAM timing in every figure rests on the kit's typical-only views with a 10%
derate, so SRAM-bound slack is an estimate.

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
review table (`doc/design_review.rst`), the Murphi models of the queue and link
protocol for the current pipeline (`make model`), the complete RTL at
full size, frozen at commit c8fdd96 with the outline fixed and changed since
only for placed timing, a failing four-state run, the timing after the
clock tree and the routed crossbar select (design review rows DR6-1 to
DR6-13), placed within the
trial bound of about -45 ps (-34.0 ps, runs/rtl_timing_pass6.rst), the self-checking
testbench with its twelve runs, a 64-channel build of the workload and a unit
testbench of the link bank, coverage above 90%, the flow from synthesis to GDS
and hand-off views on the designed floorplan, and the project's own sign-off
checks, each shown failing on its bad input.

Open, each with its figure in `signoff/pending`:

- Routed timing. The routed layout of commit f1bc827 misses setup by 407 ps
  at SS. The closure pass has removed its two causes (an unrepaired weak
  gate in the ingress lookup, and the crossbar select, now registered in the
  banks) and is at -91.5 ps after the tree, on the link-follow loop across
  the link cluster, which the spread placement lengthened. At global routing
  the second closure pass reaches -135.2 ps after its setup repair
  (-214.6 ps before it), and the third, with SLVT on every failing path,
  -129.7 ps and -58.7 ns at the end of the stage. What is left is the
  link-follow loop into the link SRAMs' read address, wire-bound paths
  across the spine, and clock skew (a register spread of 71.1 ps at SS at
  global routing). Vt swaps and sizing remove little of the worst slack.
- Clock. After routing the register spread was 115.0 ps and 12 clock pins saw
  over 60 ps of slew at TT; the bank branches were 35 to 50 ps late. On
  global-route parasitics the tree of the second closure pass spreads 66.9 ps
  at SS, with the bank registers about 30 ps later than the mean; its routed
  figures are not yet known.
- Back end. The router of the third closure pass converges but had not
  ended (1,497 violations after 13 iterations, about 36 GB on 12 threads with
  a peak of 47.8 GB), so routing, DRC and LVS have not been judged on a
  finished route. 252 slew
  violations and one capacitance violation remain on that layout, and the
  static drop on VDD is 3.0097%; the new grid gives 1.82% in the project's own
  comparison (runs/power_grid.rst), not yet in sign-off. A clean
  `make signoff` does not fit in one session yet: on the fourth closure pass
  the tree stage took 166 minutes, most of it in setup and hold repair, and
  the router took over three and a half hours on the third
  (runs/closure_pass4.rst, Stage times).
- Hand-off. `make check-views` fails on its Liberty check: the models are
  11.5 to 13.3 ps optimistic at `eg1_data[7]` (runs/handoff_views.rst).
- Function. The exact fill of the buffer at two segments a cycle loses 5 of
  2,051 segments near full, because the tail order lets the banks' free counts
  drift apart (`full_fill`, review row DR7-2). `make sim` runs it and fails,
  and sign-off's bench check leaves it out. A bound on the drift fixes it but
  needs the bench's bank plan to follow. The 8-cycle limit on a claim's wait is
  asserted and held in every run, with 11 edges from acceptance to the first
  beat at most in `claim_wait`, but it is not proved for every order of lost
  link-bank grants. The Murphi models do not hold the new refill and
  one-entry rules (doc/model_checking.rst). The bad input
  `tb_link_queue_room_short_by_three` no longer makes its run fail on the RTL
  of commit cf5fbc6, since one-segment traffic no longer comes within three
  entries of a full link queue, and sign-off's mutant 19 survives
  (tb/README.rst).
- Testbench. Mutant 91 survives. It changes the ports only when an APB reset
  follows an `FC_CAP` write within two `pclk` edges after a resend, and the core
  then runs on the word from before that write until the defaults arrive. The
  specification allows this (Resets alone: while `presetn` is asserted the core
  may run on the configuration from before a write that completed in the last 3
  `pclk` cycles before edge A+2), so no check can separate the mutant there
  (tb/README.rst, mutant 91 across an APB reset). With both resets overlapping,
  the RTL takes the configuration from before the APB reset when the core reset
  ends within three `clk` edges of the APB reset's clearing of the toggle, which
  the same rule allows. The bench's model is stricter there and allows only the
  defaults, so its overlapping-reset case places the end of the core reset
  outside that window (tb/README.rst, Overlapping resets).

## Own sign-off checks

After `signoff run`, `make signoff` runs the project's own checks, each on the
data named here:

| Check | Reads | What it requires |
|---|---|---|
| `scripts/scan_shift_sim.sh` | the final database (`6_final.odb`), from which the hand-off netlist is written, and the stitch report | a pattern shifted through each of the 16 scan chains in Icarus with the kit's cell models arrives intact after as many edges as the chain has flops |
| `scripts/xprop_sim.sh` | the RTL | every control output known from the end of reset, four-state in Icarus, through both resets, idle cycles and light traffic |
| `scripts/check_targets.sh` | the final database, the scan database (the netlist at scan size with taps and macros, before any repair) and a fresh latency run of the bench | outline, keep-out, pin edges and SLVT share on the final database, the starting utilization on the scan database, one latency of at most 7 for every bank |

Hold repair in shift mode, design repair and the ECO's rerouting all change
chain nets after stitching, which is why the scan shift reads the final
database. `make check-signoff-cases` runs each of
them on its bad input in `tests/cases/` and expects it to fail.

## Using the repository

The test command, run by CI, is

    make ci

It runs `signoff` on the function (lock, design, bench, mutants, coverage) and the link bank's
unit testbench with its bad input (`make sim-unit sim-unit-cases`), synthesizes and
places the block through global placement with the constraint, macro and supply
checks and the floorplan and scan target check (each check also shown failing on
a bad input from `tests/cases/`), and runs `signoff run --early` on the placed
database. It takes about 20 minutes on 15 cores. Other targets:

| Target | What it does |
|---|---|
| `make sim` | Builds the testbench with Verilator and runs its twelve runs and `full_fill`, the exact fill alone, which sign-off leaves out since `full_drops` opens with it |
| `make sim64` | Builds the testbench for 64 channels and runs the workload |
| `make sim-unit` | Builds and runs the link bank's unit testbench; `make sim-unit-cases` runs it on its bad input |
| `make model` | Runs the two Murphi models (needs rumur), outside CI |
| `make synth`, `floorplan`, `pdn`, `scan`, `gplace`, `place`, `stitch`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `views` | The flow stage by stage; each stage reruns when the content of its inputs changes. Detailed routing runs on 12 threads whatever `THREADS` says, since its result depends on the count, and needs about 45 GB. `eco` repairs slew, capacitance, setup and hold on the routed block with extracted parasitics and routes the changed nets again |
| `make handoff` | Builds every hand-off view into `build/patuxent_pb/views`: the GDS (the two SRAMs are empty cells, since the kit ships no layout for them), the LEF abstract, Liberty models at SS, FF and TT, the netlist with and without supply pins, SPEF for each corner and the SDC of both modes |
| `make check-views` | Reads each view back in a fresh OpenROAD, OpenSTA or KLayout and compares it with the final database and the final stage's report (about 15 minutes); it fails at present on the Liberty check at `eg1_data[7]` (runs/handoff_views.rst) |
| `make check-views-cases` | Runs each read-back check on its bad inputs in `tests/cases/` and expects it to fail |
| `make signoff` | Rebuilds everything to GDS and runs the full sign-off (hours) |

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus, KLayout,
the ASAP7 kit in `$FLOW_HOME/platforms/asap7`, and rumur for `make model`.
`build/` holds every generated file and can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `patuxent_pb.sv` is the top |
| `sim/` | Simulation models of the two kit SRAMs |
| `tb/` | Self-checking testbench and reference model |
| `model/` | Murphi models of the queue and link protocol |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow: one file per stage, block settings in `flow/patuxent_pb/` |
| `scripts/` | Stage stamps, the floorplan and scan target check, the own sign-off checks |
| `signoff/` | Sign-off configuration; the limits file is the specification's and is locked |
| `doc/` | Specification, plan, review table, model-checking results |
| `runs/` | Run table, run records and the layout picture |
| `tests/cases/` | Bad inputs that the project's own checks must reject |
