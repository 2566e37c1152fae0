# patuxent_pb block settings

set design patuxent_pb
set clock_period 889
# LVT first; SLVT only where the resizer swaps a failing path's cells (at most 25% of cells)
set vt_flavours {LVT SLVT}
set macro_masters {fakeram_256x128 fakeregfile_128x64}

# Synthesis
set clock_gate_cell ICGx2_ASAP7_75t_L
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set synth_extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Floorplan
set core_utilization 0.48
set core_aspect 1.4
# Core fixed at RTL freeze, from the netlist of the RTL of commit c8fdd96 at 48% (cells at scan size, taps
# and macros) and 1.4 times as tall as wide; empty values size the core from the netlist again.
set core_width 261.036
set core_height 365.580
set core_margin 2.16
set bank_channel 12.0
set south_gap 20.0
set link_channel 10.0
set link_row_gap 10.0
set link_band_height 5.4
set keepout_size 40.0
set keepout_clearance 5.0
set macro_halo {1.08 0.54}
set tap_distance 25

# Placement
# The router's first pass on the layout of commit f1bc827 left 89,484 violations, most of them M2
# end-of-line and M2 to M4 shorts, and nine tenths of them in the spine, where global placement had
# packed the cells to its target density of 0.60 while rows along the bank rows stayed empty. A lower
# target spreads the logic over the free rows, and one site of padding on the right of every cell
# leaves room for pin access between neighbours.
set place_density 0.50
set place_padding_sites 1
# Timing-driven global placement is off: at 160,000 instances the resizer's rebuffering inside one
# reweighting step of OpenROAD 26Q2 ran for over an hour without finishing, and with two
# reweighting points it had passed 45,000 of 150,606 pins after 25 minutes.
set place_timing_driven 0
# Slew limit of the electrical repair at placement (ps). On the re-pipelined RTL, 150 ps took the
# worst placed slack from -1,206 to -902 ps with 7,848 buffers; 100 ps reached -860 ps but with
# 21,388 buffers, which doubled the routing overflow.
set place_max_transition 150
# Setup repair at placement works on this share of the failing endpoints (percent); 0 skips it.
# On the placement of commit ddc78b1, 20% took the worst slack from -667 to -306 ps and TNS from
# -1,431 to -764 ns in 29 minutes on 4 threads. On that of c6f0ca3, with the pass cap below, 50%
# took them from -545 to -143 ps and from -815 to -163 ns in 22 minutes, and 20% reached -154 ps
# and -216 ns in 19 minutes.
set place_repair_tns 50
set place_max_utilization 70
# Cap on the resizer's passes. Without it every pass went to the worst endpoint, which on the
# placement of c6f0ca3 still gained 2 ps per 100 passes after 2,500 passes and 22 minutes, so the
# repair had not ended after 40 minutes.
set place_repair_passes 2500

# Worst-path classes for reports: name, then -from and -to instance patterns (* for any)
set path_classes {
  link_follow    u_link_store.*u_macro  u_link_store.*u_macro
  first_link     u_dequeue.*            u_link_store.*u_macro
  bank_select    *                      u_write_allocator.*
  queue_manager  *                      u_queue_manager.*
  data_write     *                      u_data_store.*u_macro
  crossbar       bank_data*             u_egress.*cross_beat*
}
