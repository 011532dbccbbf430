source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
read_db $stage_dir/1_edit.odb

# Access points of every pin are kept in the database, so that each routing
# attempt below reuses them.
pin_access
write_db $stage_dir/1_access.odb
