# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed database, in a session of their own
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so a
# stage that routes again extracts through this script in a child session.

source flow/setup.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
