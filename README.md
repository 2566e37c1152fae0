# Patuxent-PB

Patuxent-PB is the Interlaken ingress packet buffer of a network processor: one
flat ASAP7 block at 1.125 GHz that stores up to two 32-byte segments per cycle
from the Interlaken receiver in a shared 64 KB buffer (eight banks of two
`fakeram_256x128` SRAMs), keeps a linked list of segments per channel (eight
`fakeregfile_128x64` link SRAMs), and hands whole packets to the scheduler on
two 256-bit egress streams, with per-channel XOFF back to the transmitter and
APB configuration and statistics. This repository holds its RTL, testbench,
models, constraints, flow scripts, sign-off configuration and run records.

![Routed block, third full pass](runs/route_pass3.png)

The block is **not signed off**. The RTL is complete, passes its testbench
and is frozen at commit c8fdd96. `make signoff` from a clean checkout
rebuilt every result through detailed routing, fill, extraction, GDS and the
hand-off views and ran the sign-off command, whose clock, power and IR-drop
checks had not ended when this was written (runs/full_pass3.rst, RTL of
commit c6f0ca3). Placed timing of the frozen RTL misses the 889 ps clock
by 65.6 ps at SS with ideal clocks (runs/rtl_timing_pass5.rst), and the
routed block, placed before the setup repair at placement existed, misses by
about 1.1 ns with 112,496 router violations left.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write rate | 2.0 segments per cycle | 2.000 | testbench `+test=workload`, commit 3d1cbff |
| Read rate, uniform workload | at least 1.7 segments per cycle | 1.881 over the 48 channels of the reference instance (commit 3d1cbff); 1.841 with the bench built for 64 channels (`make sim64`, RTL of commit ddc78b1) | testbench `+test=workload` |
| Dequeue latency | at most 7 cycles, same for every bank | 7 for every bank, both lanes | testbench `+test=latency`, commit 3d1cbff |
| Testbench quality | mutants: 26 of 30 caught, 14 of 20 in control | 28 of 30 (93.3%), 19 of 20 in control; survivors 20 (configuration crossing), 21 (argued equivalent in tb/README.rst) and 91 (APB slave) | `make ci` (signoff --only ...,mutants,coverage), commit 5793f15 |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | `make ci`, commit 5793f15 |
| Core clock | 889 ps at SS 0.63 V 100 C, 5% OCV | worst setup slack -65.6 ps, TNS -20 ns at placement (ideal clocks, setup repair), frozen RTL; -1,093 ps after routing with extracted parasitics, RTL of commit c6f0ca3 placed without setup repair | runs/rtl_timing_pass5.rst, runs/full_pass3.rst |
| Hold at FF | no violation | -92.1 ps after routing, with one capped sweep of 4,020 hold buffers | runs/full_pass3.rst |
| Size | about 50,000 cells | 162,361 cells after synthesis at `CHANNELS` = 48 (150,270 without buffers and ties, 270 over the sign-off ceiling of 150,000), frozen RTL; 191,350 standard cells after routing, RTL of commit c6f0ca3 | runs/rtl_timing_pass5.rst, runs/full_pass3.rst |
| Outline | 1.4 times as tall as wide, 48% utilization | fixed at RTL freeze: core 261.036 x 365.580 um, die 265.356 x 369.900 um (98,155 um2), 47.9% from the frozen netlist | doc/plan.rst (RTL freeze) |
| Keep-out | 40 x 40 um, northeast, no cells, M1 to M3 blocked | placement and routing blockages in place, checked by `scripts/check_floorplan.tcl` and `scripts/check_targets.sh` | `make ci-flow`, runs/full_pass3.rst |
| Pin edges | receive and XOFF west, scheduler and egress east, APB and scan south | placed by `flow/patuxent_pb/floorplan.tcl`, checked | `make ci-flow` |
| SLVT share | at most 25% of cells | 0.7% of the routed standard cells (no setup repair at placement); 3.0% after the repair at placement on commit c6f0ca3 | runs/full_pass3.rst, runs/rtl_timing_pass5.rst |
| Static IR drop | at most 3% per rail | not yet judged: the sign-off run of the routed block had not reached it when this was written | runs/full_pass3.rst |
| Modes | functional and scan shift | both constrained; 16 chains stitched and shifted in simulation | `scripts/scan_shift_sim.sh`, runs/full_pass3.rst |

SRAM timing in every figure rests on the kit's typical-only views with a 10%
derate, so SRAM-bound slack is an estimate.

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
review table (`doc/design_review.rst`), the Murphi models of the queue and link
protocol for the current pipeline (`make model`), the complete RTL at
full size, frozen at commit c8fdd96 with the outline fixed, the self-checking
testbench with its twelve runs, a 64-channel build of the workload and a unit
testbench of the link bank, coverage above 90%, the flow from synthesis to GDS
and hand-off views on the designed floorplan, and the project's own sign-off
checks, each shown failing on its bad input.

Open, each with its figure in `signoff/pending`:

- Placed setup timing. Five RTL passes and a setup repair at placement that
  now finishes (a cap on the resizer's passes) took the worst placed slack
  from -1,688 to -65.6 ps (runs/rtl_timing_pass5.rst). The worst paths left
  are the allocator's held flag into the free index, the far banks' write hit
  flags and the link read grant into the refill engine.
- Size. The block is at 3.2 times the planned cell count, and 270 cells over
  the sign-off ceiling.
- Back end. The third full pass (runs/full_pass3.rst) ran on RTL placed
  without setup repair. Detailed routing stopped after one iteration with
  112,496 violations, the register clock spread after routing is 143.9 ps
  against the plan's 30 ps, hold misses by 92 ps at FF with the hold buffers
  capped, 446 slew violations remain, and LVS finds 4,414 shorts from the
  router's unresolved violations. A `make signoff` that reaches its verdict
  and runs the own scripts after it is still owed.

## Own sign-off checks

After `signoff run`, `make signoff` runs the project's own checks:
`scripts/scan_shift_sim.sh` shifts a pattern through the 16 scan chains of the
stitched netlist in Icarus with the kit's cell models, `scripts/xprop_sim.sh`
runs the RTL four-state in Icarus through both resets, idle cycles and light
traffic and requires every control output to be known from the end of reset,
and `scripts/check_targets.sh` holds the final database to the outline,
keep-out, pin edges and SLVT share, the scan database (the netlist at scan size
with taps and macros, before any repair) to the starting utilization, and the
bench's latency run to one latency of at most 7 for every bank. `make check-signoff-cases` runs each of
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
| `make sim` | Builds the testbench with Verilator and runs all twelve runs |
| `make sim64` | Builds the testbench for 64 channels and runs the workload |
| `make sim-unit` | Builds and runs the link bank's unit testbench; `make sim-unit-cases` runs it on its bad input |
| `make model` | Runs the two Murphi models (needs rumur), outside CI |
| `make synth`, `floorplan`, `pdn`, `scan`, `gplace`, `place`, `stitch`, `cts`, `groute`, `route`, `final`, `gds`, `views` | The flow stage by stage; each stage reruns when the content of its inputs changes. Detailed routing runs on 12 threads whatever `THREADS` says, since its result depends on the count, and needs about 45 GB |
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
