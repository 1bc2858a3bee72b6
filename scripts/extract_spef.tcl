# ----------------------------------------------------------------------------
# extract_spef.tcl  OpenRCX extraction of a final database
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_db $::env(EXTRACT_DB)

# The rules and corner of the finish stage's final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
