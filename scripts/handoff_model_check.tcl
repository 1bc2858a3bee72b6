# ----------------------------------------------------------------------------
# handoff_model_check.tcl  Read-back of one timing model against the LEF
# ----------------------------------------------------------------------------

set model        $::env(HANDOFF_MODEL)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set library      [file rootname [file tail $model]]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef -library $::env(HANDOFF_OUT)/amf_chip.lef
set master [[ord::get_db] findMaster amf_chip]

# Signal pins of the LEF
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}

read_liberty $model
set cell [get_lib_cells -quiet $library/amf_chip]
if {$cell eq ""} {
  error "handoff: $model has no cell amf_chip"
}

# A bus is listed by its own name beside its bits.
set model_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[lsearch -glob $lef_pins "$name\\\[*"] < 0} {
    lappend model_pins $name
  }
}
set differ {}
foreach name [lsort -unique [concat $model_pins $lef_pins]] {
  if {$name ni $model_pins || $name ni $lef_pins} {
    lappend differ $name
  }
}
if {$differ ne ""} {
  error "handoff: $library and the LEF differ in pins $differ"
}

foreach name {clk adc_clk ring_clk} {
  set pin [get_lib_pins -quiet $library/amf_chip/$name]
  if {$pin eq "" || ![get_property $pin is_clock]} {
    error "handoff: $name is not a clock pin of $library"
  }
}
puts "handoff: $library read back, [llength $model_pins] pins as in the LEF"
