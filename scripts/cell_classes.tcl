# ----------------------------------------------------------------------------
# cell_classes.tcl  Instance count and area by cell class
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Classes
# ============================================================================

# Names come from the tools that add the cells: the tree builder (clkbuf,
# clkload), the flow's levelling and fanout split (clkdly, _twin), hold
# repair (hold) and the spare groups (spare_).
proc cell_class {inst} {
  set master [$inst getMaster]
  set cell   [$master getName]
  set name   [$inst getName]
  if {[$master isBlock]} {
    return macros
  }
  if {[string match {sg13g2_IOPad*} $cell] || [string match {sg13g2_Corner} $cell] ||
      [string match {sg13g2_Filler*} $cell] || [string match {bondpad*} $cell]} {
    return "pad ring"
  }
  if {[string match {spare_*} $name]} {
    return spares
  }
  if {[string match {sg13g2_fill_*} $cell]} {
    return fill
  }
  if {[string match {sg13g2_decap_*} $cell]} {
    return decap
  }
  if {$cell eq "sg13g2_antennanp"} {
    return "antenna diodes"
  }
  if {[string match {sg13g2_*lgcp_*} $cell]} {
    return "clock gates"
  }
  if {[string match {sg13g2_*df*} $cell] || [string match {sg13g2_dllrq_*} $cell]} {
    return "flops and lockup latches"
  }
  if {[string match {clkbuf*} $name] || [string match {clkdly*} $name] ||
      [string match {clkload*} $name] || [string match {*_twin} $name]} {
    return "clock buffers"
  }
  if {[string match {hold*} $name] || [string match {sg13g2_dlygate*} $cell]} {
    return "hold and delay cells"
  }
  if {[string match {sg13g2_tie*} $cell]} {
    return ties
  }
  if {[string match {sg13g2_buf_*} $cell]} {
    return "repair buffers"
  }
  return logic
}

# ============================================================================
# Count
# ============================================================================

set order {logic "flops and lockup latches" "clock gates" "clock buffers" "repair buffers"
           "hold and delay cells" ties spares "antenna diodes" decap fill macros "pad ring"}
foreach class $order {
  set count($class) 0
  set area($class)  0.0
}
foreach inst [$block getInsts] {
  set class  [cell_class $inst]
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {$area($class) + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

set report [open $::env(CLASS_REPORT) w]
puts $report [format "%-26s %10s %14s" class cells area_um2]
set total 0
foreach class $order {
  puts $report [format "%-26s %10d %14.0f" $class $count($class) $area($class)]
  incr total $count($class)
}
puts $report [format "%-26s %10d" total $total]
close $report
puts [exec cat $::env(CLASS_REPORT)]
