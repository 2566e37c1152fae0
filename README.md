# Patuxent-PB

Patuxent-PB is the Interlaken ingress packet buffer of a network processor: one
flat ASAP7 block at 1.125 GHz that stores up to two 32-byte segments per cycle
from the Interlaken receiver in a shared 64 KB buffer (eight banks of two
`fakeram_256x128` SRAMs), keeps a linked list of segments per channel (eight
`fakeregfile_128x64` link SRAMs), and hands whole packets to the scheduler on
two 256-bit egress streams, with per-channel XOFF back to the transmitter and
APB configuration and statistics. This repository holds its RTL, testbench,
models, constraints, flow scripts, sign-off configuration and run records.

![Routed block, first routed pass](runs/route.png)

The block is **not signed off**. The RTL is complete and passes its
testbench, and the flow now runs from a clean checkout through detailed
routing, fill, extraction, GDS and the hand-off views (runs/full_pass2.rst,
RTL of commit ddc78b1). That pass was bounded: setup misses by about 1.2 ns
after routing and the router stopped after its first iteration with 95,032
violations. Placed timing of the current RTL (commit c6f0ca3) misses the
889 ps clock by 542 ps, although the same netlist meets it without wires
(runs/rtl_timing_pass4.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write rate | 2.0 segments per cycle | 2.000 | testbench `+test=workload`, RTL of commit c6f0ca3 |
| Read rate, uniform workload | at least 1.7 segments per cycle | 1.880 over the 48 channels of the reference instance (RTL of commit c6f0ca3); 1.841 with the bench built for 64 channels (`make sim64`, RTL of commit ddc78b1) | testbench `+test=workload` |
| Dequeue latency | at most 7 cycles, same for every bank | 7 for every bank, both lanes | testbench `+test=latency`, RTL of commit c6f0ca3 |
| Testbench quality | mutants: 26 of 30 caught, 14 of 20 in control | 28 of 30, 19 of 20 in control | `signoff --only mutants`, commit 2a9bf15 (RTL of c6f0ca3) |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.0% of branches | `signoff --only coverage`, commit 2a9bf15 |
| Core clock | 889 ps at SS 0.63 V 100 C, 5% OCV | worst setup slack -542 ps, TNS -804 ns at placement (ideal clocks), RTL of commit c6f0ca3; -1,179 ps after routing with extracted parasitics, RTL of commit ddc78b1 | runs/rtl_timing_pass4.rst, runs/full_pass2.rst |
| Hold at FF | no violation | -93.3 ps after routing, with one capped sweep of 3,847 hold buffers | runs/full_pass2.rst, RTL of commit ddc78b1 |
| Size | about 50,000 cells | 168,038 cells at `CHANNELS` = 48 after synthesis (153,803 without buffers), RTL of commit c6f0ca3; 182,499 standard cells after routing, RTL of commit ddc78b1 | runs/rtl_timing_pass4.rst, runs/full_pass2.rst |
| Outline | 1.4 times as tall as wide, 48% utilization | core 262.0 x 366.9 um, 47.9% from the netlist of commit c6f0ca3, not yet fixed | `make place`, runs/rtl_timing_pass4.rst |
| Keep-out | 40 x 40 um, northeast, no cells, M1 to M3 blocked | placement and routing blockages in place, checked by `scripts/check_floorplan.tcl` | `make ci-flow` |
| Pin edges | receive and XOFF west, scheduler and egress east, APB and scan south | placed by `flow/patuxent_pb/floorplan.tcl`, checked | `make ci-flow` |
| SLVT share | at most 25% of cells | 0.7% of the routed standard cells | runs/full_pass2.rst, RTL of commit ddc78b1 |
| Static IR drop | at most 3% per rail | not yet judged: the sign-off run of the routed block had not ended when this was written | runs/full_pass2.rst |
| Modes | functional and scan shift | both constrained; 16 chains stitched and shifted in simulation on the placement of 3f7738c | `scripts/scan_shift_sim.sh` |

SRAM timing in every figure rests on the kit's typical-only views with a 10%
derate, so SRAM-bound slack is an estimate.

## Status

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
review table (`doc/design_review.rst`), the Murphi models of the queue and link
protocol for the current pipeline (`make model`), the complete RTL at
full size, the self-checking testbench with its twelve runs and a 64-channel
build of the workload, coverage above 90%, the flow from synthesis to GDS and
hand-off views on the designed floorplan, and the project's own sign-off
checks.

Open, each with its figure in `signoff/pending`:

- Placed setup timing. Four RTL passes took the worst placed slack from
  -1,688 to -542 ps. The fourth held the claims one edge before they reach the
  channels, took the walk's tail copy and the link bypass off the late
  signals, and gave the ingress its own copies of far registers
  (runs/rtl_timing_pass4.rst). Its netlist meets the clock without wires, so
  the rest is placement: the refill into the queue manager's heads, the
  link-follow loop and the bank selection. Setup repair at placement helped
  on the RTL of ddc78b1 (-667 to -306 ps) but stalls on the current RTL.
- Size. The block is at 3.4 times the planned cell count.
- Back end. The first routed pass (runs/full_pass2.rst) ended detailed
  routing after one iteration with 95,032 violations, 45,000 of them on M2,
  in 85 minutes and 45 GB; the register clock spread after routing is 133 ps
  against the plan's 30 ps, hold misses by 93 ps at FF, and 578 slew
  violations remain. Its sign-off run had not ended when this was written.
- RTL freeze and the fixed outline wait for placed timing, which still needs
  RTL and placement changes.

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
