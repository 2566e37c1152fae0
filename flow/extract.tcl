# Parasitics of a routed database, written as one SPEF for each corner. Extraction drops the
# router's patches from the database that it reads, so it runs in a session of its own and the
# stage that uses the SPEF reads the database unchanged.
source flow/common.tcl
source flow/$design/backend.tcl
source flow/corners.tcl
read_stage $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $scene_corners {
  write_spef $::env(EXTRACT_PREFIX).$corner.partial.spef
  file rename -force $::env(EXTRACT_PREFIX).$corner.partial.spef $::env(EXTRACT_PREFIX).$corner.spef
}
