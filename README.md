# Patuxent-PB

Patuxent-PB is the Interlaken ingress packet buffer of a network processor: one
flat ASAP7 block at 1.125 GHz that stores up to two 32-byte segments per cycle
from the Interlaken receiver in a shared 64 KB buffer (eight banks of two
`fakeram_256x128` SRAMs), keeps a linked list of segments per channel (eight
`fakeregfile_128x64` link SRAMs), and hands whole packets to the scheduler on
two 256-bit egress streams, with per-channel XOFF back to the transmitter and
APB configuration and statistics. This repository holds its RTL, testbench,
models, constraints, flow scripts, sign-off configuration and run records.

![Routed block of the current RTL, before the ECO stage](runs/route_turn.png)

The block is **not signed off**. The RTL was frozen at commit c8fdd96, and
every change since has a run record, a review row or a failing test as its
reason. It passes its testbench apart from two listed misses, `light_tails`
and `next_packet_gather`, in which segments are dropped for the link queue
with room in the buffer. A queue that holds every such case needs 2 x
`CHANNELS` + 1 entries in each bank, which would take the block past the
specification's cell ceiling. One write pool shared by the banks stored every
packet of both runs, but alone it is 10,683 um2, it takes the starting
utilization of the frozen core from 48.4% to 56.0%, and its placement did not
legalize, so it was taken out again. No mend fits the block as specified
(review row DR8-2, runs/link_write_pool.rst). A claim waits at most 14 cycles
(commit ae15fb1) and a walk's first link read at most 5 (commit 781517d).

The layout of the current RTL (commit 781517d, build lay7) is the first whose
detailed routing ran to its end: 2 router violations after 30 iterations,
every net routed, in 3 hours 37 minutes. With extracted parasitics the routed
block misses setup by 181.0 ps at SS (-61.3 ns) and hold by 65.8 ps at FF,
before the ECO stage. The first run of the ECO stage failed in its router,
because it had extracted parasitics from the database that it then routed and
extraction rewrites the routed wires. The stage now reads SPEF extracted in a
session of its own. Its second run was stopped before it finished, and the
machine was then replaced, which lost every database of build lay7
(runs/queue_depth_tree_route.rst). The same RTL is being laid out again as
build lay8. Its placement and tree stages repeated lay7's figures exactly, and
its global routing was still repairing at this landing, with the same 3
overflows. No final database,
GDS or sign-off of the current RTL exists. Setup has missed the clock after placement
in every layout and stays a listed miss after three different attempts
(runs/closure_pass1.rst to runs/closure_pass4.rst).

The last finished layout is therefore still the one of commit f1bc827 (RTL of
commit 565ca1e), routed with one iteration of the router
(runs/bank_channels.rst). It carries neither the claim-wait mend nor the
walks' turn rule, nor any mend of the link-queue drops, and the sign-off and
hand-off figures below come from it. Sign-off on it was run in parts (`signoff
run --only`): structure, equivalence, netlist simulation, RTL, grid,
placement, crossings, macros, parasitics, corners, power, exceptions,
constraints, SDC and port skew pass; slack, electrical, clocks and IR drop
fail; routing, DRC and LVS were not run on it (runs/full_pass5.rst gives them
for the layout before).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write rate | 2.0 segments per cycle, writes never stall | 2.000 in the workload; the exact fill of the buffer, 2,048 segments at two a cycle with no reads, stores every segment; **missed** where link updates gather in one bank: 5 of 24 packets dropped with 599 segments free (`light_tails`), 3 of 20 SOPs with more than 1,700 free (`next_packet_gather`) | testbench `+test=workload` and `+test=full_drops`; `make sim` for the misses; RTL of this landing (runs/claim_waits_crossbar.rst) |
| Read rate, uniform workload | at least 1.7 segments per cycle | 1.885 over the 48 channels of the reference instance; 1.829 with the bench built for 64 channels (`make sim64`), both on the RTL of this landing; 1.468 at 96 channels (`make sim64 SIM64_CHANNELS=96`, RTL of commit 5683bc1), where the specification states the lower rate | testbench `+test=workload` |
| Dequeue latency | at most 7 cycles, same for every bank | 7 for every bank, both lanes | testbench `+test=latency`, RTL of this landing |
| Testbench quality | mutants: 26 of 30 caught, 14 of 20 in control | 29 of 30 (96.7%), 19 of 20 in control (95%) on the draw of this RTL; survivors 21 (argued equivalent) and 91 (APB slave, allowed by the specification's rule) | `signoff run --only lock,design,bench,mutants,coverage` in CI, RTL and bench of this landing |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | the same run |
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

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`),
the review table (`doc/design_review.rst`), the Murphi models of the queue and
link protocol for the current RTL (`make model`), the complete RTL at full
size, the self-checking testbench with its twelve runs, a 64-channel build of
the workload and a unit testbench of the link bank, coverage above 90%, the
flow from synthesis to GDS and hand-off views on the designed floorplan, and
the project's own sign-off checks, each shown failing on its bad input.

Open, each with its figure in `signoff/pending`:

- Timing. Setup misses at every stage after placement. What limits it is the
  link-follow loop into the link SRAMs' read address, the read pick and
  free-bitmap paths between the egress strip and the allocator, the queue
  manager's notification picks, and clock skew (a register spread of 71.1 ps
  at SS at global routing on the third closure pass). Vt swaps and sizing
  remove little of the worst slack.
- Back end. The current RTL's route ran to its end with 2 router violations
  (runs/queue_depth_tree_route.rst), but its databases were lost with the
  machine before the ECO stage ended, and the layout is being rebuilt (build
  lay8), so routing, DRC and LVS are not judged on a finished route. The
  router needs about 45 GB at 12 threads, and a clean `make signoff` takes well over eight hours: the tree stage
  takes about 95 minutes and global routing 43 on 8 threads, the router 3
  hours 37 minutes, and the ECO stage's repairs about 40 minutes before its
  router. On the layout of commit f1bc827, 252 slew violations and one
  capacitance violation remain and the static drop on VDD is 3.0097%; the
  newer grid gives 1.82% in the project's own comparison
  (runs/power_grid.rst), not yet in sign-off.
- Clock. After routing the layout of commit f1bc827 spread its registers'
  clock by 115.0 ps and 12 clock pins saw over 60 ps of slew at TT. The tree
  of the later passes spreads 66.9 ps at SS on global-route parasitics, and
  its routed figures are not known.
- Hand-off. `make check-views` fails on its Liberty check: the models are
  11.5 to 13.3 ps optimistic at `eg1_data[7]` (runs/handoff_views.rst).
- Function. Segments are dropped for the link queue with room in the buffer
  (`make sim`'s `light_tails`, 5 of 24 packets with 599 segments free, and
  `next_packet_gather`, 3 of 20 SOPs with more than 1,700 free), against the
  rule that writes never stall (review row DR8-2). Up to 2 x `CHANNELS` + 1
  link writes can wait for one bank, against its 8 queue entries. The link
  bank alone with a queue that deep is 4,747 um2 and 40,963 cells against 427
  um2 and 3,588 cells today (runs/queue_depth_tree_route.rst). A write pool
  shared by the banks needs about two entries per channel, and at 112 entries
  it is 10,683 um2, which takes the frozen core to 56.0% starting utilization
  and did not place (runs/link_write_pool.rst). A mend needs a decision on the
  requirements. The 14-cycle
  limit on a claim's wait is asserted and held in every run (longest wait
  seen 9, and 10 on the RTL before the engine rule in a search of about
  17,000 simulations, runs/link_turn_route_trial.rst), but it rests on the
  plan's case argument. The pipeline model has the engine rule and checks
  the 14 cycles, but with three packets it
  reaches one lookup at a time and no wait over 1 cycle. Four of the 20 fault
  cases of the Murphi models do not show their error, three of them because
  the models' three segments cannot reach a next-packet write behind a
  two-segment newest packet, and one (`lookupbypass`) shows another error
  first at 4 threads (doc/model_checking.rst). The RTL's
  placement of the eleven segments of review row DR7-1 is checked only by
  `make sim`'s plan check, which sign-off's bench build leaves out.
- Testbench. Mutant 91 survives. It changes the ports only when an APB reset
  follows an `FC_CAP` write within two `pclk` edges after a resend, and the
  specification allows the outcome (Resets alone: while `presetn` is asserted
  the core may run on the configuration from before a write that completed in
  the last 3 `pclk` cycles before edge A+2), so no check can separate it
  (tb/README.rst, mutant 91 across an APB reset). The bench's model of
  overlapping resets is stricter than that rule, so its overlapping-reset case
  keeps the end of the core reset outside the window where the rule applies
  (tb/README.rst, Overlapping resets).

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
