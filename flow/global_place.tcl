# Global placement, timing driven
source flow/common.tcl
read_stage $build/4_scan.odb
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/$design/bank_registers.tcl
source flow/$design/egress_registers.tcl
set_dont_use $placement_dont_use

# Every port gets its own buffer. Synthesis buffers stay: without them the resizer inside
# timing-driven placement spent over 25 minutes rebuilding the fanout trees.
# buffer_ports skips an input held by case analysis, so scan_en is freed while ports are buffered.
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# Port buffers at their pins. Left to the placer, a port's buffer follows its logic (the buffer of
# eg1_data[7] sat 194 ps of wire from its pin, which was left with 625 ps of slew, and the port's
# output budget was missed, runs/handoff_views.rst). At the pin the long wire lies between the
# buffer and the logic, where repair can size and buffer it. The buffers are held (FIRM) while
# global placement runs and left to the legalizer afterwards.
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![[$buffer getMaster] isCoreAutoPlaceable] || ![string match BUF* [[$buffer getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend port_buffers $buffer
}
puts "Port buffers held at their pins: [llength $port_buffers] of [llength [$block getBTerms]] ports"

set timing_args [expr {$place_timing_driven ? {-timing_driven -keep_resize_below_overflow 0} : {}}]
global_placement {*}$timing_args -density $place_density

# The registers may be resized by timing repair and then legalized beside their places, so only the
# clock gates stay fixed
foreach inst [concat $bank_registers $egress_registers $port_buffers] { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
report_worst_slack -max
save_stage $build/5_1_gplace.odb
