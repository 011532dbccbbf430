source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_db $stage_dir/$::env(ECO_STAGE).odb

# a session of its own, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$::env(ECO_STAGE).spef
