# Floorplan: core from the netlist, block layout, taps
source flow/common.tcl
read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area, every flop counted at its scan twin's size because scan replaces it before placement
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regsub {^DFFHQN(x\d+)} [$master getName] {SDFH\1} twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Core rectangle at the target utilization, taps included
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area [master_area [$db findMaster $tap_cell]]
if {$core_width eq ""} {
  set width [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
  set rows [expr {$core_aspect * $width / $row_height}]
  set taps [expr {$rows * ($width / $tap_distance + 2)}]
  set width [expr {sqrt(($cell_area + $macro_area + $taps * $tap_area) / $core_utilization / $core_aspect)}]
  set core_width [expr {ceil($width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_aspect * $width / $row_height) * $row_height}]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
puts [format "Floorplan: cells %.0f um2 (scan flops), macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
setup_layers

# Macros, keep-out and pins
suppress_message PPL 70
source flow/$design/floorplan.tcl

# One tie cell for each tied pin, next to its load
repair_tie_fanout -separation 5 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_high_cell/H]

# Taps, with a tap added to any row segment that tapcell left without one
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
set tapped {}
set tap_master [$db findMaster $tap_cell]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1 }
    }
  }
  if {$found} continue
  set inst [odb::dbInst_create $block $tap_master TAP_ADDED_$added]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus FIXED
  incr added
}
puts "Taps added to untapped rows: $added"

# Soft blockages of the block's floorplan, after the taps so that no row loses its tap
set soft_blockages [expr {[info exists soft_blockages] ? $soft_blockages : {}}]
foreach area $soft_blockages {
  lassign [lmap value $area { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  puts [format "soft placement blockage %.2f %.2f %.2f %.2f um" {*}$area]
}

# Utilization: cells, taps and macros over the core, flops at scan size
set tap_total 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} { set tap_total [expr {$tap_total + $tap_area}] }
}
set core_area [expr {$core_width * $core_height}]
set report [open $reports/floorplan.txt w]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $tap_total]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_total + $macro_area) / $core_area}]]
close $report
save_stage $build/2_floorplan.odb
