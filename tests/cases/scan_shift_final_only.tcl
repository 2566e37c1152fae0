# The final database has two chain inputs swapped, the stitched one is intact, and the check is
# run with its default database
# Expect: SCAN-SHIFT FAIL: chain
read_db $::env(CASE_DB)
set block [ord::get_db_block]
source tests/cases/scan_shift_swapped_inputs.tcl
write_db $::env(CASE_OUT)
