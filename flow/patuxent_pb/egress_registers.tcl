# patuxent_pb: each stream's crossbar register placed east of the spine, midway between the bank
# rows, before global placement, and held there (FIRM) while it runs
#
# Left to the placer, the egress logic of both streams gathered in the north-east of the core, and
# stream 1's crossbar register and its select trees sat in the channels of banks 6 and 7. Over the
# SRAMs only M6 carries horizontal wires, and global routing overflowed there (run record Claim
# waits and crossbar placement, Congestion). Midway between the rows every bank has about the same
# distance to the register, and the FIFO and output registers that follow it stay east of the spine.

set rams {}
foreach inst [$block getInsts] {
  if {[string match "u_data_store.*u_macro" [$inst getName]]} { lappend rams $inst }
}
if {[llength $rams] != 16} { error "[llength $rams] data SRAMs found, not 16" }

set south_top 0
set north_bottom [[$block getCoreArea] yMax]
set north_east 0
foreach ram $rams {
  set box [$ram getBBox]
  if {[$box yMin] < [[$block getCoreArea] yMax] / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_east [expr {max($north_east, [$box xMax])}]
  }
}
set middle [expr {($south_top + $north_bottom) / 2}]

# Rows of the spine that reach the columns, with their origin, site width and orientation. The
# link cluster splits the spine rows, so each height can hold several rows.
set first_column [expr {$north_east + round(8.0 * $dbu)}]
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} continue
  if {[$box xMin] > $first_column || [$box xMax] < $first_column + round(20.0 * $dbu)} continue
  lappend spine_rows [list [$box yMin] [lindex [$row getOrigin] 0] [[$row getSite] getWidth] [$row getOrient]]
}
set spine_rows [lsort -integer -unique -index 0 $spine_rows]

# Cells already placed in the spine rows (taps), by row
set taken_spans [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} continue
  dict lappend taken_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_x {y x width} {
  if {![dict exists $::taken_spans $y]} { return $x }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $::taken_spans $y] {
      lassign $span a b
      if {$x < $b && $x + $width > $a} {
        set x $b
        set moved 1
      }
    }
  }
  return $x
}

# Two columns a stream, the bits in the order of their pins from north to south
set columns_per_stream 2
set column_pitch [expr {round(3.0 * $dbu)}]
set stream_pitch [expr {round(10.0 * $dbu)}]
set egress_registers {}
foreach stream {0 1} {
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "u_egress.gen_stream\\\[$stream\\\].u_stream.cross_beat" $name] != 0} continue
    set y $middle
    if {[regexp {cross_beat\\\[([0-9]+)\\\]} $name match bit] && $bit < 256} {
      set pin [$block findBTerm "eg${stream}_data\[$bit\]"]
      if {$pin eq "NULL"} { error "no pin eg${stream}_data\[$bit\] for [$inst getName]" }
      lassign [$pin getFirstPinLocation] found px y
    }
    lappend members [list $inst $y]
  }
  if {[llength $members] < 256} { error "stream $stream: [llength $members] crossbar register bits, fewer than 256" }
  set members [lsort -real -decreasing -index 1 $members]

  set per_column [expr {([llength $members] + $columns_per_stream - 1) / $columns_per_stream}]
  set middle_row [lsearch -integer -sorted -bisect -index 0 $spine_rows $middle]
  set top_row [expr {$middle_row + $per_column / 2}]
  if {$top_row >= [llength $spine_rows] || $top_row - $per_column < 0} { error "stream $stream: the spine has too few rows" }
  set index 0
  foreach member $members {
    lassign $member flop pin_y
    set column [expr {$index / $per_column}]
    set row [lindex $spine_rows [expr {$top_row - $index % $per_column}]]
    lassign $row ry origin step orient
    set x [expr {$first_column + $stream * $stream_pitch + $column * $column_pitch}]
    set x [expr {$origin + int(ceil(double($x - $origin) / $step)) * $step}]
    set width [[$flop getMaster] getWidth]
    set x [free_x $ry $x $width]
    $flop setOrient $orient
    $flop setLocation $x $ry
    $flop setPlacementStatus FIRM
    dict lappend taken_spans $ry [list $x [expr {$x + $width}]]
    lappend egress_registers $flop
    incr index
  }
  puts [format "stream %d: %d crossbar register bits fixed at x %.2f um, y %.2f to %.2f um" $stream [llength $members] \
    [expr {($first_column + $stream * $stream_pitch) / double($dbu)}] \
    [expr {[lindex $spine_rows [expr {$top_row - $per_column + 1}] 0] / double($dbu)}] \
    [expr {[lindex $spine_rows $top_row 0] / double($dbu)}]]
}
