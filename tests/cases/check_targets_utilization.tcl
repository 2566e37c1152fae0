# Three extra data SRAMs (about 1,400 um2 each) in the scan database, some four points of starting utilization
# Expect: TARGET FAIL: starting utilization
set master [[$starting_block getDataBase] findMaster fakeram_256x128]
for {set i 0} {$i < 3} {incr i} {
  odb::dbInst_create $starting_block $master extra_sram_$i
}
