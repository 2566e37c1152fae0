# Electrical repair, legal placement and placement reports
source flow/common.tcl
read_stage $build/5_1_gplace.odb
read_sdc $::env(SDC)
set_dont_use $placement_dont_use
estimate_parasitics -placement

# Functional mode holds scan_en at 0, which hides its load from the resizer, so the enable's
# buffer tree is repaired with the case analysis lifted.
# A slew limit tighter than the kit's sizes the weak drivers of long placed nets. It is set in
# this session only, not in the SDC, so sign-off keeps the kit's limits.
set_max_transition $place_max_transition [current_design]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup repair with ideal clocks: sizing, buffering and LVT to SLVT swaps on the failing paths.
# Only the worst share of the failing endpoints is repaired here; the rest waits for the tree.
# The resizer follows the worst endpoint until it stops gaining, which here takes thousands of
# passes that each retime the design, so the passes are capped. Past the cap every other endpoint
# of the share gets one pass, which is kept even when it loses slack. Buffer removal is skipped
# because its slew estimate took a fifth of the run time and removed one buffer in 60 passes.
if {$place_repair_tns > 0} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $place_repair_tns \
    -max_iterations $place_repair_passes -skip_buffer_removal \
    -max_utilization $place_max_utilization
  detailed_placement
}
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}
save_stage $build/5_place.odb

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
set timing $reports/place_timing.txt
tee -file $timing -quiet {report_worst_slack -max -digits 1}
tee -file $timing -append -quiet {report_tns -digits 1}
tee -file $timing -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $timing -append -quiet {report_checks -path_delay max -group_path_count 5 -format end}
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total_negative_slack [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

# Worst paths of each class
set paths $reports/place_paths.txt
set handle [open $paths w]
puts $handle "Worst setup paths by class, placed, ideal clocks"
close $handle
proc report_class {name from to} {
  set command [list report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1]
  set missing ""
  foreach {option pattern} [list -from $from -to $to] {
    if {$pattern eq "*"} continue
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { set missing $pattern }
    lappend command $option $cells
  }
  set handle [open $::paths a]
  puts $handle "\n== $name"
  if {$missing ne ""} { puts $handle "no instance matches $missing" }
  close $handle
  if {$missing eq ""} { tee -file $::paths -append -quiet $command }
}
foreach {name from to} $path_classes { report_class $name $from $to }
foreach {name option ports} [list inputs -from [all_inputs] outputs -to [all_outputs]] {
  set handle [open $paths a]
  puts $handle "\n== $name"
  close $handle
  tee -file $paths -append -quiet [list report_checks -path_delay max $option $ports -group_path_count 3 -digits 1]
}

# Routing estimate
# The ideal clock nets would dominate the router's run time and are left out of the estimate.
set estimate $reports/place_route_estimate.txt
set_global_routing_layer_adjustment M2-M7 0.25
tee -file $estimate -quiet {global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 1000 -verbose}
set handle [open $estimate]
set overflow ""
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+\s*/\s*\d+\s*/\s*\d+)} [read $handle] -> overflow
close $handle
if {$overflow eq ""} { error "no overflow figure in $estimate" }

# Summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/place.txt w]
puts $summary [format "instances %d" [llength [$block getInsts]]]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * $used / $core_area}]]
puts $summary [format "worst_setup_slack_ps %.1f" $worst_slack]
puts $summary [format "total_negative_slack_ps %.1f" $total_negative_slack]
puts $summary "route_overflow_h_v_total $overflow"
close $summary

# Picture of macros, cells and pins, with the power grid left out
set hidden {}
foreach option {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend hidden -display_option [list $option false]
}
save_image -width 1400 {*}$hidden $reports/place.png
