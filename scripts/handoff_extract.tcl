# ----------------------------------------------------------------------------
# handoff_extract.tcl  Typical parasitics of a final database
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(HANDOFF_DB)

# The placement and routing stages leave 2 ohm on every cut layer, from
# set_layer_rc. Extraction takes the technology LEF's via resistances
# instead, as the flow's own extraction does.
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
      puts "handoff: $layer $ohms ohm per cut"
    }
  }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
