Patuxent-PB integration notes
=============================

Patuxent-PB is delivered as one hard block of 265.356 x 369.900 um with a
single VDD and VSS pair, two clocks (``clk`` at 1.125 GHz and ``pclk`` at
100 MHz), 1,255 signal pins on the west, east and south edges, and its
supply pins as straps on M9. The chip carries four instances of it. The
figures are for the layout of commit f1bc827 (RTL of commit 565ca1e), which
is not signed off (see Status). The power grid, the clock tree, the repair
steps and the hand-off views have changed since, and where that changes what
the chip sees, the section says so. The floorplan itself is described in the
Patuxent-PB floorplan, and the behaviour at the ports in the Patuxent-PB
interface specification.

Ports and budgets
-----------------

Every output comes from a flop and every input goes straight into one,
except ``egk_ready``, which drives the egress output register's load select
and the FIFO pop in the cycle it arrives. The budget is the part of the
cycle that belongs to the chip, which is the input delay before an input
pin and the output delay after an output pin. It is counted from the
block's own clock at its port registers, whose mean arrival at SS is
456.5 ps after the ``clk`` pin on that layout (see Clocks). The block was
built with a ``BUFx2`` driving every input and 5 fF on every output, so a
longer chip wire needs a buffer near the pin. Pin edges, layers and spans
are from ``scripts/floorplan_report.tcl`` on the final database. The
floorplan script has not changed since, so a layout of the current flow
has the same pins.

.. list-table::
   :header-rows: 1
   :widths: 14 36 6 18 26

   * - Interface
     - Ports
     - Dir
     - Budget (functional)
     - Pins
   * - Receive
     - ``rxk_valid``, ``rxk_data``, ``rxk_channel``, ``rxk_sop``,
       ``rxk_eop``, ``rxk_bytes``, ``rxk_error``
     - in
     - 310 ps on ``clk``
     - 542, west, M4, y = 88.33 to 275.00
   * - Flow control
     - ``fc_xoff``, ``fc_slot``
     - out
     - 355 ps on ``clk``
     - 19, west, M4, y = 275.34 to 281.58
   * - Scheduler
     - ``sch_reqk_valid``, ``sch_reqk_channel``
     - in
     - 400 ps on ``clk``
     - 30, east, M4, y = 157.88 to 174.20
   * -
     - ``sch_reqk_ready``, ``sch_pktk_valid``, ``sch_pktk_channel``
     - out
     - 400 ps on ``clk``
     -
   * - Egress
     - ``egk_ready``
     - in
     - 445 ps on ``clk``
     - 546, east, M4, y = 4.43 to 327.61
   * -
     - ``egk_valid``, ``egk_data``, ``egk_channel``, ``egk_sop``,
       ``egk_eop``, ``egk_bytes``, ``egk_error``, ``egk_empty``
     - out
     - 445 ps on ``clk``
     -
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 5 ns on ``pclk``
     - 83 with ``pclk`` and ``presetn``, south, M5, x = 97.16 to 109.74
   * -
     - ``prdata``, ``pready``, ``pslverr``
     - out
     - 5 ns on ``pclk``
     -
   * - Scan
     - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - 400 ps on ``clk``, 5 ns in shift
     - 33, south, M5, x = 94.28 to 112.14
   * -
     - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - 400 ps on ``pclk``, 5 ns in shift
     -
   * - Clock and reset
     - ``clk``, ``rst_n``
     - in
     - ``rst_n`` bounded to 889 ps, no hold
     - 2, south, M5, x = 96.88 to 97.02
   * -
     - ``presetn``
     - in
     - bounded to 889 ps, no hold
     - with the APB pins

The receive and egress pins alternate between the lanes or streams bit by
bit, and the scheduler pins sit in the middle of the egress pins. The
resets are asynchronous to their clocks and go into two-flop synchronizers,
so they have a bound of one core period instead of a budget.

At sign-off (``signoff run --only`` on the layout of commit f1bc827) two
outputs miss their budget at SS, ``eg1_data[7]`` by 32.8 ps among them. The
reports read here do not split the input paths' slack by port.

The layout is built with ``CHANNELS`` = 48, so the channel ports are 6 bits
wide and the calendar shows three slots. Channel numbers 48 to 63 are legal
on the pins and are handled as a channel of ``CHANNELS`` or more (dropped
on receive, an empty reply on request, XOFF always set), as the Patuxent-PB
interface specification gives in Receive and framing, Dequeue requests and
Flow control. The RTL was also run at 64 channels in the testbench
(``make sim64``), but no layout at 64 channels exists.

``make handoff`` (the same as ``make views``) puts every hand-off view in
``build/patuxent_pb/views``: the GDS, the LEF abstract, Liberty timing models
at SS, FF and TT, the netlist with and without supply pins, SPEF for each
corner and the constraints of both modes. The kit's extraction rules hold
one corner, so both SPEF files come from one extraction and the TT model
reads the slow one. The models are written without the constraints'
derates, so the chip's STA must add its own on-chip variation. The two SRAMs
are empty cells in the GDS, because the kit ships no layout for them.
``make check-views`` reads each view back in a fresh tool. On the views of
the layout of commit f1bc827 the LEF, both netlists, the SPEF with both
modes' constraints and the GDS agree with the layout, but the Liberty check
fails at ``eg1_data[7]``, where the models are 11.5 to 13.3 ps faster than
the block's timing of the same path (run record Hand-off views and their
read-back).

Clocks
------

==========  ========  ===========  ======================  ==============================
Clock       Period    Mode         Relation                Uncertainty
==========  ========  ===========  ======================  ==============================
``clk``     889 ps    functional   asynchronous to pclk    27 ps for setup, 8 ps for hold
``pclk``    10 ns     functional   asynchronous to clk     27 ps for setup, 8 ps for hold
both        10 ns     scan shift   from the tester         27 ps for setup, 8 ps for hold
==========  ========  ===========  ======================  ==============================

``clk`` and ``pclk`` need no phase or frequency relation. Everything that
crosses between them goes through toggle handshakes with held data inside
the block, and each crossing is bounded to one core period (889 ps, the
specification's limit) with no hold check. Chip-level timing should treat
the two clocks as asynchronous.

Both clocks enter at the south gap. Sign-off's clock check on the layout of
commit f1bc827 gives the mean arrival at the port registers, from the clock
pin:

======  ==========  ==========
Corner  ``clk``     ``pclk``
======  ==========  ==========
SS      456.5 ps    95.0 ps
TT      356.9 ps    70.6 ps
FF      300.5 ps    57.1 ps
======  ==========  ==========

Over all registers the ``clk`` insertion delay at SS runs from 456.7 to
571.7 ps in the flow's final report of that layout. The chip's clock to the
registers that talk to the block must be balanced against these arrivals,
not against the ``clk`` pin, because the budgets above count from them. The
port registers are within 44.4 ps of their mean at SS.

The current flow builds another tree, with the bank clock gates branching
off ahead of the root and the balancing done on a global route (Patuxent-PB
floorplan, Clock). Its port register arrivals have not been recorded, so the
table holds for the layout of commit f1bc827 only, and a new layout's
budgets count from its own mean arrival.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for the core (``clk``)
and ``presetn`` for the APB side (``pclk``). Each is taken into a two-flop
synchronizer on its own clock and then acts as a synchronous reset, so the
clock must run while the reset is asserted. ``rst_n`` must be held for at
least 16 ``clk`` cycles (14.2 ns), longer than one ``pclk`` period, and
``presetn`` for at least four ``pclk`` cycles. A reset takes effect two
edges after it is first sampled, and the block works normally from the
second edge after it is sampled released (edge R+2).

A core reset alone empties every queue and frees every segment, returns
every channel to closed and XOFF, clears the statistics and drops any
notification not yet sent. Beats not yet taken are lost. During the reset
``sch_reqk_ready``, ``egk_valid`` and ``sch_pktk_valid`` are low and
``fc_xoff`` is all ones. The APB registers keep their values, and the APB
side sends the whole configuration to the core again when the reset ends,
so it is in force within 3 ``pclk`` cycles plus 3 ``clk`` cycles after edge
R. While the APB side sees the core in reset (``STATUS[0]``), a statistics
read completes with ``pslverr`` and ``prdata`` 0, and configuration accesses
complete normally.

An APB reset alone returns ``FC_CAP``, ``FC_SHIFT`` and ``FC_HYST`` to their
defaults (256, 2 and 8), and the core takes up the defaults within 3
``pclk`` cycles after the reset ends. Traffic goes on. An access started
during an APB reset completes only after it ends.

After power-up we expect the chip to do the following:

1. Hold ``scan_en`` low, and ``rst_n`` and ``presetn`` asserted, while the
   supply comes up.
2. Start ``clk`` and ``pclk``, and keep both resets asserted for at least 16
   ``clk`` cycles and four ``pclk`` cycles with both clocks running.
   ``pclk`` must run during the core reset, or the APB side misses it and
   does not resend the configuration.
3. Release the resets, in either order. Receive segments and requests are
   accepted from edge R+2 of ``clk`` (``sch_reqk_ready`` rises at R+2), and
   APB accesses from edge R+2 of ``pclk``.
4. Write ``FC_CAP``, ``FC_SHIFT`` and ``FC_HYST`` if the defaults do not
   suit. Writes are accepted during a core reset as well, and ``STATUS[0]``
   reads 0 once the core is out of reset.

The block has no power switch, retention or isolation. The four-state reset
run (``scripts/xprop_sim.sh``) starts the RTL from unknown values, goes through
both resets and light traffic, and finds every control output known from
the end of reset. It passes on the RTL of commit 5a4baac, the current RTL
(745 core and 78 APB samples, run with the scripts of the fourth closure
pass, runs/closure_pass4.rst).

Scan
----

In the netlist of commit f1bc827 every one of the 20,658 flops is an
``SDFH`` scan flop, stitched into 16 chains by the flow, ``scan_in[i]`` to
``scan_out[i]``. The RTL has since moved the crossbar select flags into the
banks, and the flop count of a build of it has not been recorded. The RTL
ties ``scan_out`` to 0, so only the netlist has the chains. A chain holds flops
of one clock only, and each chain starts and ends on a flop outside the
clock gates.

=======  ========  =======================================
Chains   Clock     Flops (stitch report of commit f1bc827)
=======  ========  =======================================
0 to 14  ``clk``   1,369 or 1,370 each
15       ``pclk``  110
=======  ========  =======================================

In shift mode ``scan_en`` is held at 1, both clocks come from the tester at
10 ns, and every port has 5 ns each way. The clock gates take ``scan_en`` as
their test enable, so the gated registers shift as well. In functional mode
``scan_en`` must be 0, and the scan ports are then timed as core ports
(400 ps). Only these two modes are constrained. There is no capture mode of
its own and no test pattern generation was run.

``scripts/scan_shift_sim.sh`` shifts a pattern through all 16 chains of the
stitched netlist in Icarus with the kit's cell models, and it passes on the
f1bc827 build. Shift timing is not met yet. Sign-off finds the shift setup
at +119.0 ps at SS, but hold at -56.2 ps at SS and -72.6 ps at FF on the
paths from the free bitmaps into the bank output registers' scan inputs. The
flow of that commit repaired hold in the functional mode only, in one sweep
capped at 2% of the instances. The current flow also repairs hold with the
scan enables held at 1, after the tree and again in the ECO stage on the
routed block's extracted parasitics. The ECO stage has not run on any
layout yet, so there is no routed shift hold figure for it.

Supplies
--------

The block has one VDD and VSS pair at 0.7 V (typical), which also supplies
the 24 SRAMs. The chip's grid connects to the M9 straps that are the block's
supply pins. They are 1.6 um wide and run the full core height. On the
layout of commit f1bc827 there are 24, from y = 2.151 to 367.749:

=====  ======================================  ======
Net    x of the straps                         Count
=====  ======================================  ======
VDD    7.560 + n x 21.6 um, n = 0 to 11         12
VSS    4.360 + n x 21.6 um, n = 0 to 11         12
=====  ======================================  ======

The flow now builds the M8 and M9 straps at 10.8 um per net
(``flow/patuxent_pb/pdn.tcl``), so a new layout has about twice as many M9
straps, at the places that its LEF abstract lists.

Sign-off's power check puts the block at 279.7 mW at TT for the workload
(Patuxent-PB floorplan, Power), about 400 mA in each rail. Its static IR
check, on the layout of commit f1bc827 with each data SRAM at 5 mW and each
link SRAM at 2 mW as the specification states, and with ideal supplies at
the M9 straps, finds:

=====  ===========================  ======================  ============
Net    Worst drop                   Where                   Average drop
=====  ===========================  ======================  ============
VDD    21.1 mV (3.0097%)            Link SRAM 1 (99, 163)   2.1 mV
VSS    19.2 mV (2.74%)              Link SRAM 1 (99, 163)   2.0 mV
=====  ===========================  ======================  ============

The drops of the levels add. The chip's drop from its supply down to the M9
straps comes on top of these figures, so the block takes 21.1 mV of the
chip's VDD budget and 19.2 mV of its VSS budget, and the chip's own grid and
package must stay within what is left. Against the specification's 3% for
the block, VDD misses by 0.07 mV. The figures are estimates, because the
SRAM power rests on the stated figures and the kit's abstract views.

These figures are for the older grid of that layout. The project's own grid
comparison on the same routed database gives a worst VDD drop of 12.7 mV
(1.82%) for the current grid, against 21.3 mV (3.04%) for the older one
(run record Power grid over the link cluster). It uses a flat input activity
and is not a sign-off figure. Sign-off has not run on a layout with the
current grid, so the sign-off figures above stay the block's share until it
has.

Process monitor keep-out
------------------------

The block leaves a 40 x 40 um keep-out in its northeast corner
(x = 225.356 to 265.356, y = 329.900 to 369.900) for the chip's process
monitor. It has no rows and no cells of the block, and routing blockages on
M1 to M3. In the final DEF of commit f1bc827 no signal wire of the block
enters it on any layer, and M4 is empty there. The block's grid crosses it
on M5 to M9, two of its M9 straps among them on that layout. The current
grid's M8 and M9 straps are at half that pitch, so more of them cross it.

The LEF abstract that the flow writes has obstructions over the die less
the keep-out on M1 to M3, over the whole die on M4 to M8, and none on M9,
where the supply pins are. A chip tool that places from it therefore sees the keep-out open on M1
to M3 only, and the monitor's wires must leave across the north and east die
edges on those layers. The abstract of the layout of commit f1bc827, written
again with these obstructions, passes the read-back check
(``scripts/check_lef.tcl``), which requires the keep-out to be open there.

Instances on the chip
---------------------

All four instances are the same layout of commit f1bc827: one GDS, one
netlist, one set of views, ``CHANNELS`` = 48 and the same ``ID`` value
(0x5042_0001). Nothing differs between them. The block has no strap or
register that tells the instances apart, so software must know each
instance by its APB address. Every instance has its own keep-out, its own
two resets and its own scan chains.

Estimates
---------

These figures rest on the SRAMs' typical-only views or on stated SRAM power,
so they are estimates:

- Every slack through an SRAM, at every corner. The SRAMs have typical
  timing only, derated by 10% each way. This includes the SRAM to bank
  register column of the bank read path table (Patuxent-PB floorplan, Bank
  read path) and the link SRAM read paths.
- The SRAM share of the power (196.3 of 279.7 mW), and with it the total,
  the current per rail and the IR drop.
- The Liberty timing models of the block, which carry the same SRAM arcs.

Status
------

The block is not signed off. Sign-off ran on the layout of commit f1bc827 in
parts (``signoff run --only``), not as one ``make signoff``. The open items
on its pending list that matter for the chip are these:

- Setup misses by 407.0 ps at SS, 169.6 ps at TT and 43.6 ps at FF, so the
  block does not yet run at 1.125 GHz at any corner. Hold misses by 72.6 ps
  at FF on the scan shift paths above. The current flow ends its
  global-route stage at -129.7 ps of setup at SS, before routing (run record
  Closure pass 3, Global-route stage).
- The register clock spread is 115.0 ps against the plan's 30 ps, and the
  clock slew exceeds 60 ps on 12 pins at TT. With the current tree the
  spread is 71.1 ps at SS at the end of the global-route stage, in the same
  run.
- 252 pins miss the slew limit and one the capacitance limit at SS.
- The static drop on VDD is 3.0097% against 3%. The current grid gives 1.82%
  in the project's own comparison, not in sign-off (see Supplies).
- Routing, DRC and LVS were not run on this layout. The router left 89,484
  violations after one iteration, and the layout of the fifth full pass,
  routed the same way, failed DRC and LVS (run record Fifth full pass). The
  router now runs its iterations to the end. In the third closure pass it
  went from 89,804 violations after its first iteration to 1,497 after 13,
  and had not ended when its record was written (run record Closure pass 3,
  Detailed routing).
- The Liberty models fail their read-back at ``eg1_data[7]`` (see Ports and
  budgets).
