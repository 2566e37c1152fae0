# Clock tree, then timing repair against the tree at both corners
source flow/common.tcl
source flow/$design/backend.tcl
source flow/corners.tcl
source flow/timing.tcl
read_stage $build/6_1_stitch.odb
read_sdc $::env(SDC)
set_dont_use $placement_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The tree's wires are estimated on its own layers, not with the platform's average
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement
source flow/$design/clock.tcl
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_tree $reports/cts_tree.txt
report_stage $reports/cts_before_repair.txt
# Tree before repair, for reading it again on global-route parasitics
save_stage $build/6_2_cts_tree.odb

# Setup at the slow corner on every failing endpoint within a bound of passes, then hold at both corners, in the functional
# mode and with the scan enables held at 1 as in shift
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns \
  -max_iterations $setup_repair_passes -skip_last_gasp -verbose
count_slvt
repair_hold_sweeps func $hold_margin $hold_repair_sweeps $hold_buffer_percent
repair_shift_hold $hold_margin $hold_repair_sweeps
detailed_placement
check_placement -verbose
count_slvt
report_stage $reports/cts.txt
save_stage $build/6_2_cts.odb
