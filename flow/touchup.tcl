# ----------------------------------------------------------------------------
# touchup.tcl  Last test-enable and electrical repair before filler
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/macro_diodes.tcl

# The ECO rounds' result, or the routed database in a first pass
# (TOUCHUP_FROM=route)
read_db $flow_dir/[expr {[info exists ::env(TOUCHUP_FROM)] ? $::env(TOUCHUP_FROM) : "eco"}].odb
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_false_path -to [get_ports {vid_data[*] vid_valid}]
read_spef -corner slow $::env(TOUCHUP_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(TOUCHUP_PARASITICS)/fast_1p32V_m40C.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc net_signatures {} {
  global block
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]
global_route -start_incremental

# ============================================================================
# Test enables of inferred clock gates
# ============================================================================

# Scan insertion joins the gates that synthesis inferred to test_mode, so in
# test mode with scan_en low their registers load on every edge, which the
# RTL's enable flops never do (run signoff-04, gate simulation of
# test=testmode on the final netlist). Their test enable moves to the nearest
# net of the scan_en tree, so they open only while shifting. The gates of the
# RTL's clock_gate wrapper keep test_mode, as the RTL gives them.
set scan_nets {}
set pending [list [[$block findITerm u_pad_scan_en/p2c] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend scan_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match {*.u_cell} [$inst getName]]} continue
  set pin [$inst findITerm SCE]
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach net $scan_nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {[$pin getNet] eq $best} continue
  $pin disconnect
  $pin connect $best
  incr moved
}
puts "touchup: $moved inferred clock gates take scan_en"

# ============================================================================
# Slew and capacitance
# ============================================================================

# Hold buffers and antenna diodes of the last ECO session load nets after
# their last electrical repair (run signoff-04: 18 slew misses up to 3.27 ns).
repair_design -max_wire_length 1000 -slew_margin 20 -cap_margin 20

# A diode within 150 um counts, as in the ECO sessions.
macro_diodes 1 150.0
global_connect
detailed_placement
check_placement -verbose

set rerouted 0
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "touchup: $rerouted nets to route again"
global_route -end_incremental

set route_args [list -output_drc $flow_dir/touchup_drc.rpt -droute_end_iter 64 -verbose 1]
set_thread_count 8
detailed_route {*}$route_args

# ============================================================================
# Antennas
# ============================================================================

for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route {*}$route_args
}
set_thread_count 4
if {[check_antennas -report_file $flow_dir/touchup_antennas.rpt] != 0} {
  error "touchup: antenna violations remain, see $flow_dir/touchup_antennas.rpt"
}

write_db $flow_dir/touchup.odb
