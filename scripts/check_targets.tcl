# Holds the final and scan databases and the latency run of the bench to the targets that signoff does not measure.
# Run in openroad from the project root. TARGETS_DB names the database, LATENCY_LOG the bench's latency
# log, STARTING_DB the scan database, and TARGETS_EDIT a script that alters the designs first.
source flow/$::env(DESIGN)/setup.tcl
set database [expr {[info exists ::env(TARGETS_DB)] ? $::env(TARGETS_DB) : "$::env(BUILD_DIR)/6_final.odb"}]

# Anything that cannot be read fails the check at once
proc give_up {message} {
  puts "TARGET FAIL: $message"
  exit 1
}
set failures 0
proc result {ok message} {
  puts "TARGET [expr {$ok ? "PASS" : "FAIL"}]: $message"
  if {!$ok} { incr ::failures }
}

if {![info exists ::env(LATENCY_LOG)]} { give_up "no bench log given (LATENCY_LOG)" }
set latency_log $::env(LATENCY_LOG)
if {![file exists $database]} { give_up "database $database not found" }
read_db $database
set block [ord::get_db_block]

# The utilization target is the starting one, so it is read from the scan database: the netlist at
# scan size with taps and macros, before any repair buffer or clock tree cell is placed.
set starting_database [expr {[info exists ::env(STARTING_DB)] ? $::env(STARTING_DB) : "$::env(BUILD_DIR)/4_scan.odb"}]
if {![file exists $starting_database]} { give_up "database $starting_database not found" }
set starting_db [odb::dbDatabase_create]
odb::read_db $starting_db $starting_database
set starting_block [[$starting_db getChip] getBlock]
if {[info exists ::env(TARGETS_EDIT)]} { source $::env(TARGETS_EDIT) }
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$core dx]]
set height [um [$core dy]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# Cells by kind: fill and decaps are left out of every count
proc is_fill {master} { return [regexp {^(FILLER|DECAP)} [$master getName]] }

# Outline
set aspect [expr {$height / $width}]
result [expr {abs($aspect - $core_aspect) <= 0.01}] \
  [format "core aspect ratio %.3f (%.3f x %.3f um), target %.2f" $aspect $width $height $core_aspect]
if {$core_width ne "" && $core_height ne ""} {
  result [expr {abs($width - $core_width) < 0.01 && abs($height - $core_height) < 0.01}] \
    [format "core %.3f x %.3f um, fixed in the settings at %.3f x %.3f um" $width $height $core_width $core_height]
}

proc used_area {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $used
}
set starting_core [$starting_block getCoreArea]
set starting_utilization [expr {[used_area $starting_block] / ([um [$starting_core dx]] * [um [$starting_core dy]])}]
result [expr {abs($starting_utilization - $core_utilization) <= 0.02}] \
  [format "starting utilization %.1f%% (cells at scan size, taps and macros over the core, [file tail $starting_database]), target %.0f%% within 2 points" \
    [expr {100 * $starting_utilization}] [expr {100 * $core_utilization}]]
puts [format "Final utilization %.1f%% (cells and macros, no fill), not a target" \
  [expr {100 * [used_area $block] / ($width * $height)}]]

# Keep-out at the northeast corner
set keepout_x0 [expr {$die_x1 - $keepout_size}]
set keepout_y0 [expr {$die_y1 - $keepout_size}]
proc covers_keepout {box} {
  return [expr {[um [$box xMin]] <= $::keepout_x0 + 0.001 && [um [$box yMin]] <= $::keepout_y0 + 0.001 &&
                [um [$box xMax]] >= $::die_x1 - 0.001 && [um [$box yMax]] >= $::die_y1 - 0.001}]
}
proc in_keepout {box} {
  return [expr {[um [$box xMax]] > $::keepout_x0 + 0.001 && [um [$box yMax]] > $::keepout_y0 + 0.001}]
}
set blocked 0
foreach blockage [$block getBlockages] { if {[covers_keepout [$blockage getBBox]]} { incr blocked } }
result [expr {$blocked > 0}] [format "keep-out %.0f x %.0f um at (%.2f, %.2f): %d placement blockages cover it" \
  $keepout_size $keepout_size $keepout_x0 $keepout_y0 $blocked]
foreach layer {M1 M2 M3} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers_keepout $box]} { incr blocked }
  }
  result [expr {$blocked > 0}] "keep-out: $blocked $layer routing blockages cover it"
}
set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_keepout [$inst getBBox]]} { lappend inside [$inst getName] }
}
result [expr {[llength $inside] == 0}] \
  "keep-out: [llength $inside] cells inside[expr {[llength $inside] ? " (first [lindex $inside 0])" : ""}]"

# Pin edges by interface
set sides {rx* west fc_* west sch_* east eg* east p* south scan_* south clk south rst_n south}
set misplaced {}
set unmatched {}
set pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set side ""
  foreach {pattern edge} $sides { if {[string match $pattern $name]} { set side $edge; break } }
  if {$side eq ""} { lappend unmatched $name; continue }
  incr pins
  set box [$term getBBox]
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend misplaced "$name (no pin)"; continue }
  switch $side {
    west  { set ok [expr {[$box xMin] <= [$die xMin]}] }
    east  { set ok [expr {[$box xMax] >= [$die xMax]}] }
    south { set ok [expr {[$box yMin] <= [$die yMin]}] }
  }
  if {!$ok} { lappend misplaced [format "%s at (%.2f, %.2f), not %s" $name [um [$box xMin]] [um [$box yMin]] $side] }
}
set problems [concat [lmap name $unmatched { format "%s has no edge rule" $name }] $misplaced]
result [expr {[llength $problems] == 0 && $pins > 0}] [string trim [format \
  "pin edges: %d of %d signal pins on their edge (rx and fc west, sch and eg east, APB, scan, clk and rst_n south) %s" \
  [expr {$pins - [llength $misplaced]}] $pins [join [lrange $problems 0 4] ", "]]]

# SLVT share of the standard cells (macros, taps and fill left out)
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} { give_up "no standard cells in $database" }
set share [expr {100.0 * $slvt / $cells}]
result [expr {$share <= 25.0}] [format "SLVT share %.2f%% (%d of %d standard cells), limit 25%%" $share $slvt $cells]

# Dequeue latency per bank, from the bench's latency table
if {![file exists $latency_log]} { give_up "bench log $latency_log not found" }
set log [open $latency_log]
set lines [split [read $log] "\n"]
close $log
set table {}
set figures {}
set verdict ""
set in_table 0
foreach line $lines {
  if {[string match "latency table*" $line]} { set in_table 1; continue }
  if {$in_table && [regexp {^\s+bank\s+lane0\s+lane1\s*$} $line]} continue
  if {$in_table && [regexp {^\s+([0-9]+)\s+([0-9]+)\s+([0-9]+)\s*$} $line -> bank lane0 lane1]} {
    dict set table $bank [list $lane0 $lane1]
    continue
  }
  set in_table 0
  if {[regexp {^FIGURE (dequeue_latency_(min|max)_cycles) ([0-9]+)$} $line -> name - value]} { dict set figures $name $value }
  if {[regexp {^BENCH (PASS|FAIL)$} $line -> word]} { set verdict $word }
}
if {[lsort -integer [dict keys $table]] ne {0 1 2 3 4 5 6 7}} {
  give_up "$latency_log has no latency table for banks 0 to 7"
}
foreach name {dequeue_latency_min_cycles dequeue_latency_max_cycles} {
  if {![dict exists $figures $name]} { give_up "$latency_log has no FIGURE $name" }
}
set values [concat {*}[dict values $table]]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
result [expr {$verdict eq "PASS"}] "latency run of the bench: BENCH [expr {$verdict eq "" ? "verdict missing" : $verdict}]"
result [expr {$low == $high && $high <= 7}] \
  "dequeue latency $low to $high cycles over 8 banks and 2 lanes, every bank equal and at most 7"
result [expr {[dict get $figures dequeue_latency_min_cycles] == $low && [dict get $figures dequeue_latency_max_cycles] == $high}] \
  "dequeue latency figures [dict get $figures dequeue_latency_min_cycles] and [dict get $figures dequeue_latency_max_cycles] agree with the table"

if {$failures} {
  puts "TARGETS FAIL: $failures of the checks above failed"
  exit 1
}
puts "TARGETS PASS"
