# Detailed routing: signals on M1 to M7, M8 and M9 left to the power grid
source flow/common.tcl
source flow/$design/backend.tcl
source flow/$design/route.tcl
set_thread_count $route_threads
read_stage $build/6_3_grt.odb
if {![grt::have_routes]} { error "6_3_grt.odb holds no global routes" }

# The signal layers come from set_routing_layers (M2-M7, with M1 for pin access)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Violations left by the router. Its report lists at most 10,000 of each type, so the total is
# taken from the router itself and the report's lines are kept as a second figure.
set violations [detailed_route_num_drvs]
set listed 0
set drc [open $reports/route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} { incr listed }
}
close $drc
set routed [design_is_routed -verbose]
set report [open $reports/route.txt w]
puts $report "drc_violations $violations"
puts $report "drc_violations_listed $listed"
puts $report "all_nets_routed $routed"
close $report
puts "Router violations: $violations"
if {!$routed} { puts "Warning: nets are left unrouted (listed above)" }
save_stage $build/6_4_route.odb
