source flow/lib/common.tcl

# Parasitics of a routed database for the stage after it. The database is not written
# here, since extract_parasitics drops the detailed router's patches.
read_db $build/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/$::env(STAGE).spef
