source [file dirname [info script]]/common.tcl
read_db $stage_dir/5_4_eco_route.odb

# Extraction drops the router's patches from the database, so it runs in a
# session that writes only the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/5_4_eco_route.spef
