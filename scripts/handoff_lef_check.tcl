# ----------------------------------------------------------------------------
# handoff_lef_check.tcl  Read-back of the abstract LEF
# ----------------------------------------------------------------------------

set view_dir $::env(HANDOFF_OUT)
set summary  $::env(HANDOFF_SUMMARY)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set supplies     {VDD VSS IOVDD IOVSS}

set failures {}
proc check {passed message} {
  global failures
  if {!$passed} {
    puts "handoff: ERROR $message"
    lappend failures $message
  }
}

proc read_csv {path} {
  set file [open $path]
  set header [split [gets $file] ,]
  set rows {}
  while {[gets $file line] >= 0} {
    set row {}
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $file
  return $rows
}

proc overlaps {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  expr {$u1 < $x2 && $u2 > $x1 && $v1 < $y2 && $v2 > $y1}
}

proc area {box} {
  lassign $box x1 y1 x2 y2
  expr {($x2 - $x1) * double($y2 - $y1)}
}

# ============================================================================
# Abstract LEF
# ============================================================================

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef -library $view_dir/amf_chip.lef

set master [[ord::get_db] findMaster amf_chip]
if {$master eq "NULL"} {
  error "handoff: no macro amf_chip in $view_dir/amf_chip.lef"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc to_dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

# Outline against the DEF's die
set die {}
set file [open $view_dir/amf_chip.def]
while {[gets $file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [lmap value [list $x1 $y1 $x2 $y2] {expr {$value * $dbu / $def_units}}]
  }
  if {[string match COMPONENTS* $line]} break
}
close $file
if {$die eq ""} {
  error "handoff: no DIEAREA in $view_dir/amf_chip.def"
}
lassign $die die_llx die_lly die_urx die_ury
check [expr {[$master getWidth] == $die_urx - $die_llx && [$master getHeight] == $die_ury - $die_lly}] \
  "macro size [$master getWidth] x [$master getHeight] differs from the die $die"

# Pins against the pad list
set pads [read_csv $view_dir/pads.csv]
set pad_names [lsort -unique [lmap row $pads {dict get $row name}]]
set pin_names [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
check [expr {$pin_names eq $pad_names}] "LEF pins differ from the pad names of pads.csv"
foreach name $supplies {
  set mterm [$master findMTerm $name]
  check [expr {$mterm ne "NULL" && [$mterm getSigType] in {POWER GROUND}}] "$name is not a supply pin"
}
set signal_pins {}
foreach name $pin_names {
  if {$name ni $supplies} {
    lappend signal_pins $name
  }
}

set ports {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend ports [list [$mterm getName] [[$box getTechLayer] getName] \
                          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}

# Every bond pad is a port of its pad's name on its own layer, centred on the
# bond pad centre of pads.csv.
set bond_ports {}
foreach row $pads {
  set x [to_dbu [dict get $row bond_x_um]]
  set y [to_dbu [dict get $row bond_y_um]]
  set found {}
  foreach port $ports {
    lassign $port name layer box
    lassign $box x1 y1 x2 y2
    if {$name eq [dict get $row name] && ($x1 + $x2) == 2 * $x && ($y1 + $y2) == 2 * $y} {
      lappend found $port
    }
  }
  check [expr {[llength $found] == 1}] "[dict get $row instance]: [llength $found] ports of [dict get $row name] on its bond pad"
  lappend bond_ports {*}$found
}
set bond_layers [lsort -unique [lmap port $bond_ports {lindex $port 1}]]

# Keep-out and supply access
set keepout {}
foreach row [read_csv $view_dir/keepout.csv] {
  if {[dict get $row kind] eq "placement"} {
    set keepout [lmap key {llx_um lly_um urx_um ury_um} {to_dbu [dict get $row $key]}]
  }
}
if {$keepout eq ""} {
  error "handoff: no placement box in $view_dir/keepout.csv"
}

set access {}
foreach port $ports {
  if {$port ni $bond_ports} {
    lappend access $port
  }
}
foreach net {VDD VSS} {
  set near [lsearch -all -inline -index 0 $access $net]
  check [expr {[llength $near] > 0}] "no $net port beside the keep-out"
}
lassign $keepout window_llx window_lly window_urx window_ury
foreach port $access {
  lassign $port name layer box
  check [expr {$name in {VDD VSS}}] "port of $name off its bond pad"
  check [expr {![overlaps $box $keepout]}] "$name port $box inside the keep-out"
  lassign $box x1 y1 x2 y2
  set window_llx [expr {min($window_llx, $x1)}]
  set window_lly [expr {min($window_lly, $y1)}]
  set window_urx [expr {max($window_urx, $x2)}]
  set window_ury [expr {max($window_ury, $y2)}]
}
set window [list $window_llx $window_lly $window_urx $window_ury]

# Obstructions: every routing layer is covered but for the keep-out, the
# ports on that layer and, on the supply layers, the span of those ports.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set layer_rows {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {![dict exists $obstructions $name]} {
    check 0 "no obstruction on $name"
    continue
  }
  set boxes [dict get $obstructions $name]
  set covered 0.0
  foreach box $boxes {
    set covered [expr {$covered + [area $box]}]
    check [expr {![overlaps $box $keepout]}] "$name obstruction $box enters the keep-out"
    foreach port [lsearch -all -inline -index 1 $ports $name] {
      check [expr {![overlaps $box [lindex $port 2]]}] "$name obstruction $box covers a port of [lindex $port 0]"
    }
  }
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      check [expr {![overlaps [lindex $boxes $i] [lindex $boxes $j]]}] "$name obstructions overlap"
    }
  }
  set open [expr {[area $die] - $covered}]
  set layer_access [lsearch -all -inline -index 1 $access $name]
  set pad_area 0.0
  foreach port [lsearch -all -inline -index 1 $bond_ports $name] {
    set pad_area [expr {$pad_area + [area [lindex $port 2]]}]
  }
  set limit [expr {([llength $layer_access] ? [area $window] : [area $keepout]) + $pad_area}]
  check [expr {$open <= $limit + 1}] "$name has [format %.0f [expr {$open / $dbu / $dbu}]] um2 open, more than the keep-out, ports and window"
  lappend layer_rows [list $name [llength $boxes] [expr {$open / $dbu / $dbu}] \
                           [llength [lsearch -all -inline -index 1 $bond_ports $name]] [llength $layer_access]]
}

# ============================================================================
# Summary
# ============================================================================

set file [open $summary w]
puts $file "# generated by scripts/handoff_lef_check.tcl (make handoff) from amf_chip.lef"
puts $file [format "%-28s %s x %s um" "macro size" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
puts $file [format "%-28s %d signal, %d supply" "pins" [llength $signal_pins] [llength $supplies]]
puts $file [format "%-28s %d on %s" "bond pad ports" [llength $bond_ports] [join $bond_layers {, }]]
foreach net {VDD VSS} {
  puts $file [format "%-28s %d" "$net ports by the keep-out" [llength [lsearch -all -inline -index 0 $access $net]]]
}
puts $file [format "%-28s %s um" "supply window" [lmap value $window {format %.3f [expr {$value / double($dbu)}]}]]
puts $file ""
puts $file [format "%-10s %10s %12s %10s %12s" layer obstructions open_um2 bond_pads supply_ports]
foreach row $layer_rows {
  lassign $row name boxes open bond supply
  puts $file [format "%-10s %10d %12.0f %10d %12d" $name $boxes $open $bond $supply]
}
close $file

if {[llength $failures] > 0} {
  error "handoff: [llength $failures] check failures in the abstract LEF"
}
puts "handoff: abstract LEF read back, [llength $signal_pins] signal and [llength $supplies] supply pins"
