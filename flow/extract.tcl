# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed database, in a session of their own
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so a
# stage that routes again extracts through this script in a child session.

source flow/setup.tcl
read_db $::env(EXTRACT_DB)

# The earlier stages' set_layer_rc leaves 2 ohm on every via in the
# database. The technology LEF gives 20 ohm for Via1 to Via4, 22 for Cont,
# 4 for TopVia1 and 2.2 for TopVia2; extraction takes the LEF's values.
set lef [open $platform_dir/lef/sg13g2_tech.lef]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
      $tech_layer setResistance $ohms
      puts "extract: $layer $ohms ohm per cut"
    }
  }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
