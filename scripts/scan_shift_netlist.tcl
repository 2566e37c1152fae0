# Gate netlist and chain table for the scan shift simulation, written from the final database.
# Run in openroad from the project root; SCAN_EDIT names a script that alters the design first.
set database $::env(SCAN_DB)
set report_file $::env(SCAN_REPORT)
set work $::env(SCAN_WORK)

read_db $database
set block [ord::get_db_block]
if {[info exists ::env(SCAN_EDIT)]} { source $::env(SCAN_EDIT) }

# Chains as the stitcher laid them out
set chains {}
set report [open $report_file]
while {[gets $report line] >= 0} {
  if {[regexp {^chain +([0-9]+) +clock +(\S+) +flops +([0-9]+)} $line -> chain clock flops]} {
    dict set chains $chain [list $clock $flops]
  }
}
close $report
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $chains $chain]} { error "$report_file does not list chain $chain" }
}
if {[dict size $chains] != 16} { error "$report_file lists [dict size $chains] chains, 16 expected" }

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set stitched 0
dict for {chain entry} $chains { incr stitched [lindex $entry 1] }
if {$stitched != $flops} { error "the stitch report holds $stitched flops, the database $flops" }

set table [open $work/scan_chains.vh w]
puts $table "task load_chains;\nbegin"
dict for {chain entry} $chains {
  lassign $entry clock length
  if {$clock ne [expr {$chain == 15 ? "pclk" : "clk"}]} { error "chain $chain is on clock $clock" }
  puts $table "  chain_length\[$chain\] = $length; chain_clock\[$chain\] = [expr {$clock eq "pclk"}];"
}
puts $table "end\nendtask"
close $table
puts "scan flops $flops in [dict size $chains] chains"

# A net named like an instance makes the written netlist illegal Verilog
set names {}
foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
set clashes [lmap net [$block getNets] { expr {[dict exists $names [$net getName]] ? [$net getName] : [continue]} }]
if {[llength $clashes]} {
  error "[llength $clashes] nets have the name of an instance (first [lindex $clashes 0]), so the netlist cannot be simulated"
}

write_verilog $work/netlist.v
