# patuxent_pb floorplan: banks along the long edges, link cluster in the spine, pins by interface

# Macros by master and instance path: {bank {half inst}}
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp "^$pattern\$" $name -> bank half]} {
      error "macro $name of $master does not match the expected instance path"
    }
    dict set found $bank $half $inst
    incr ::macro_count($master)
  }
  return $found
}
array set macro_count {fakeram_256x128 0 fakeregfile_128x64 0}
set data_rams [find_macros fakeram_256x128 \
  {u_data_store\.gen_bank\[([0-7])\]\.u_bank\.u_ram_(low|high)\.u_macro}]
set link_rams [find_macros fakeregfile_128x64 {u_link_store\.gen_bank\[([0-7])\]\.u_ram()\.u_macro}]
if {$macro_count(fakeram_256x128) != 16 || $macro_count(fakeregfile_128x64) != 8} {
  error "expected 16 data and 8 link SRAMs, found $macro_count(fakeram_256x128) and $macro_count(fakeregfile_128x64)"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_masters} {
    error "unexpected macro [$inst getName]"
  }
}

# place_macro snaps the pins to their layer's tracks by moving the macro up by less than one pitch
proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
# Widths are rounded up to whole sites, so that every macro edge lies on the site grid
proc on_sites {length} {
  return [expr {ceil($length / $::site_width - 1e-6) * $::site_width}]
}
proc master_size {inst} {
  set master [$inst getMaster]
  return [list [on_sites [expr {double([$master getWidth]) / $::dbu}]] [expr {double([$master getHeight]) / $::dbu}]]
}

# Data banks: the two SRAMs of a bank face a shared channel with their pin edges
lassign [master_size [dict get $data_rams 0 low]] ram_width ram_height
set bank_channel [on_sites $bank_channel]
set link_channel [on_sites $link_channel]
set south_gap [on_sites $south_gap]
set bank_width [expr {2 * $ram_width + $bank_channel}]
set pin_pitch 0.048
foreach bank [lsort -integer [dict keys $data_rams]] {
  set column [expr {$bank % 4}]
  set x [expr {$core_x0 + $column * $bank_width}]
  if {$bank < 4} {
    if {$column >= 2} { set x [expr {$x + $south_gap}] }
    set y $core_y0
    set orients {MY R0}
  } else {
    set y [expr {$core_y1 - $ram_height - $pin_pitch}]
    set orients {R180 MX}
  }
  place_sram [dict get $data_rams $bank low] $x $y [lindex $orients 0]
  place_sram [dict get $data_rams $bank high] [expr {$x + $ram_width + $bank_channel}] $y [lindex $orients 1]
}
set south_row_end [expr {$core_x0 + 4 * $bank_width + $south_gap}]
set north_row_end [expr {$core_x0 + 4 * $bank_width}]
set gap_x0 [expr {$core_x0 + 2 * $bank_width}]
set gap_x1 [expr {$gap_x0 + $south_gap}]
set keepout_x0 [expr {$die_x1 - $keepout_size}]
set keepout_y0 [expr {$die_y1 - $keepout_size}]
if {$south_row_end > $core_x1 || $north_row_end + $keepout_clearance > $keepout_x0} {
  error "core width [format %.1f $core_width] um cannot hold the bank rows beside the keep-out"
}

# Link SRAMs: a 2 x 4 cluster at the spine centre above the south gap, read data pins facing its middle
lassign [master_size [dict get $link_rams 0 {}]] link_width link_height
set spine_y0 [expr {$core_y0 + $ram_height}]
set spine_y1 [expr {$core_y1 - $ram_height}]
set cluster_width [expr {4 * $link_width + 2 * $link_channel}]
set cluster_x0 [expr {$core_x0 + [on_sites [expr {($gap_x0 + $gap_x1 - $cluster_width) / 2 - $core_x0}]]}]
set cluster_y [expr {($spine_y0 + $spine_y1) / 2}]
if {$cluster_y - $link_row_gap / 2 - $link_height < $spine_y0 + 10} {
  error "spine too low for the link cluster"
}
foreach bank [lsort -integer [dict keys $link_rams]] {
  set column [expr {$bank % 4}]
  set x [expr {$cluster_x0 + $column * $link_width + ($column >= 1) * $link_channel + ($column >= 3) * $link_channel}]
  if {$bank < 4} {
    set y [expr {$cluster_y - $link_row_gap / 2 - $link_height - $pin_pitch}]
    set orient [lindex {R180 MX} [expr {$column % 2}]]
  } else {
    set y [expr {$cluster_y + $link_row_gap / 2}]
    set orient [lindex {MY R0} [expr {$column % 2}]]
  }
  place_sram [dict get $link_rams $bank {}] $x $y $orient
}

# Routing room around the south link row. Nets from the south spine to the logic east of the
# cluster climb past the row's southeast corner, where the SRAMs leave only M5 to M7, and the
# placer packed cells against the row's edges, so global routing overflowed over link SRAM 3's
# lower corner (runs/closure_pass3.rst). Soft blockages keep global placement out of a band below
# the row and a band along its east side, while the resizer and the legalizer may still use them.
# They are made once the taps are in.
set cluster_x1 $cluster_x0
set south_link_y0 $core_y1
set south_link_y1 $core_y0
foreach bank {0 1 2 3} {
  set box [[dict get $link_rams $bank {}] getBBox]
  set cluster_x1 [expr {max($cluster_x1, [$box xMax] / double($dbu))}]
  set south_link_y0 [expr {min($south_link_y0, [$box yMin] / double($dbu))}]
  set south_link_y1 [expr {max($south_link_y1, [$box yMax] / double($dbu))}]
}
set band_x1 [expr {$cluster_x1 + $link_band_height}]
set soft_blockages [list \
  [list $cluster_x0 [expr {$south_link_y0 - $link_band_height}] $band_x1 $south_link_y0] \
  [list $cluster_x1 $south_link_y0 $band_x1 $south_link_y1]]

# Keep-out for the process monitor: no rows, cells or M1-M3 wires
odb::dbBlockage_create $block [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
  [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 * $dbu || [$box xMax] <= $keepout_x0 * $dbu} continue
  set sites [expr {int(($keepout_x0 * $dbu - [$box xMin]) / [$row getSpacing])}]
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [expr {round($site_width * $dbu)}]
}

# Pins, spread evenly over each edge's interval in the order given
proc spread_pins {ports edge from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  if {$step < 0.096} { error "[format %.1f [expr {$to - $from}]] um of $edge edge cannot hold $count pins" }
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set size [expr {$edge in {west east} ? {0.3 0.024} : {0.024 0.3}}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_x1 $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
proc bits {pattern} { return [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] }
proc interleave {first second} {
  set result {}
  foreach a $first b $second { lappend result {*}[expr {$b eq "" ? [list $a] : [list $a $b]}] }
  return $result
}

# West: receive lanes bit by bit, then the XOFF calendar
set west {}
foreach field {valid sop eop error channel bytes data} {
  lappend west {*}[interleave [bits rx0_$field*] [bits rx1_$field*]]
}
lappend west {*}[bits fc_*]
spread_pins $west west [expr {$spine_y0 + 2}] [expr {$spine_y1 - 2}]

# East: egress data bit by bit on both sides of the streams' control and scheduler ports, all
# below the keep-out. egk_ready enables all 256 data registers of its stream, so its pin and the
# pop logic belong at the middle of the data pins, not at one end of the edge.
set data [interleave [bits eg0_data*] [bits eg1_data*]]
set control {}
foreach field {valid ready sop eop error empty channel bytes} {
  lappend control {*}[interleave [bits eg0_$field*] [bits eg1_$field*]]
}
set half [expr {[llength $data] / 2}]
set east [concat [lrange $data 0 [expr {$half - 1}]] $control [bits sch_*] [lrange $data $half end]]
spread_pins $east east [expr {$core_y0 + 2}] [expr {$keepout_y0 - 2}]

# South gap: scan, reset and clocks, APB
set south [concat [bits scan_in*] [bits scan_en] [bits rst_n] [bits clk] [bits pclk] [bits presetn] \
  [bits psel] [bits penable] [bits pwrite] [bits paddr*] [bits pwdata*] [bits prdata*] [bits pready] \
  [bits pslverr] [bits scan_out*]]
spread_pins $south south [expr {$gap_x0 + 1}] [expr {$gap_x1 - 1}]

set placed 0
foreach term [$block getBTerms] { if {[$term getFirstPinPlacementStatus] ne "NONE"} { incr placed } }
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin"
}
