# Repair on the routed block with extracted parasitics, then the changed nets routed again
source flow/common.tcl
source flow/$design/backend.tcl
source flow/$design/route.tcl
source flow/corners.tcl
source flow/timing.tcl
read_stage $build/6_4_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $placement_dont_use
set block [ord::get_db_block]

# Parasitics of the routed block, extracted in a session of their own (flow/extract.tcl), since
# extraction drops the router's patches from the database that it reads
foreach corner $scene_corners {
  read_spef -corner $corner $build/6_4_route.$corner.spef
}
report_stage $reports/eco_before.txt

# Every instance's master and place, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Slew and capacitance with margin, setup at the slow corner, then hold at both corners and in shift
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns \
  -max_iterations $grt_setup_repair_passes -skip_last_gasp -verbose
repair_hold_sweeps func $hold_margin $grt_hold_repair_sweeps $hold_buffer_percent
repair_shift_hold $hold_margin $grt_shift_hold_sweeps
detailed_placement
check_placement -verbose
count_slvt

# The wires of every net on a new, resized or moved instance are taken up, so that the router
# connects them to the pins where they are now. A cell swapped in place to another Vt flavour
# keeps its wires, since the kit's flavours of a cell differ only in their implant layers.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} cell
  return $cell
}
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} continue
    if {[lrange $was 1 end] eq [lrange $now 1 end] && [footprint [lindex $was 0]] eq [footprint [lindex $now 0]]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [dict size $touched] nets touched, $destroyed routed wires taken up"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

set_thread_count $route_threads
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set_thread_count $::env(THREADS)
set report [open $reports/eco.txt w]
puts $report "nets_rerouted [dict size $touched]"
puts $report "drc_violations [detailed_route_num_drvs]"
puts $report "all_nets_routed [design_is_routed -verbose]"
close $report

# The database is saved before the extraction for the report, which drops the router's patches
save_stage $build/6_5_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $scene_corners {
  write_spef $build/eco_after.$corner.spef
  read_spef -corner $corner $build/eco_after.$corner.spef
}
report_tree $reports/eco_tree.txt
report_stage $reports/eco_after.txt
