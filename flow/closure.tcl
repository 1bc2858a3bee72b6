# ----------------------------------------------------------------------------
# closure.tcl  One closing session on the touched-up database
# ----------------------------------------------------------------------------

# flow/closure.sh runs this script once a round. CLOSURE_IN and CLOSURE_OUT
# name the databases, CLOSURE_PARASITICS the sign-off command's parasitics of
# CLOSURE_IN. Every change here keeps the nets that the extraction saw, or
# adds one short net at a driver, so that the repair judges the slacks and
# slews that sign-off reads: the touch-up stage's repair_design judged its new
# nets without wires (EST-0027) and left buf_1 trees that cost 0.117 ns of
# setup and 15 slew misses up to 3.213 ns (run signoff-05).

source flow/setup.tcl
source flow/macro_diodes.tcl
read_db $::env(CLOSURE_IN)
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# With both corners in one session, vid_clk's latency mixes them, so the
# video outputs are left to the sign-off command, which times them one
# corner at a time.
set_false_path -to [get_ports {vid_data[*] vid_valid}]

read_spef -corner slow $::env(CLOSURE_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(CLOSURE_PARASITICS)/fast_1p32V_m40C.spef

set block [ord::get_db_block]
set db    [ord::get_db]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set route_args [list -output_drc $flow_dir/closure_drc.rpt -droute_end_iter 64 -verbose 1]
set report_file [file rootname $::env(CLOSURE_OUT)].rpt
set report [open $report_file w]

# The slew bar of the slow corner's Liberty is 2.507 ns; a pin above 90% of
# it is repaired, since the extraction of a rerouted net may differ a little.
set slew_bar 2.25

proc summary {label} {
  global report slew_bar
  set line [format "%-8s setup WNS %7.3f TNS %8.3f (slow)   hold WNS %7.3f (fast)   slew pins over %.2f ns: %d" \
    $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] $slew_bar [llength [slew_pins]]]
  puts "closure: $line"
  puts $report $line
  flush $report
}

# Pins of the core above the bar at the slow corner, from the timer's own
# report, with a tightened limit so that it lists them.
proc slew_pins {} {
  global slew_bar
  global flow_dir
  set file $flow_dir/closure_slew.rpt
  set_max_transition $slew_bar [current_design]
  report_check_types -max_slew -violators -scenes slow -no_line_splits > $file
  set_max_transition 2.5074 [current_design]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match {*(VIOLATED)*} $line]} continue
    set name [lindex $line 0]
    # Ports and pads are judged against the board's load under the sign-off
    # command's macro pin entries, not here.
    if {[string first / $name] < 0 || [string match {u_pad_*} $name] || [string match {IO_BOND_*} $name]} continue
    lappend pins $name
  }
  return [lsort -unique $pins]
}

# The odb names escape the brackets that the timer's reports print plainly.
proc find_iterm {name} {
  global block
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  return $iterm
}

proc net_signatures {} {
  global block
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# ============================================================================
# SRAM clocks
# ============================================================================

# The ECO stage levels a macro's own clock leaf to the registers' target, and
# that left u_bank_a2 0.189 ns later than the registers that capture its read
# data (run rel-03, limit 0.15 ns in section 7.5 of the specification). While
# a macro is more than 0.10 ns late, the delay buffers next to its leaf are
# taken out, about 0.11 ns each. Its inputs had at least 1.2 ns of setup slack.
set sram_target 0.10

proc read_registers {macro} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match {sg13g2_*df*} [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          }
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict keys $found]
}

proc sram_offset {inst readers} {
  set arrivals {}
  foreach reader $readers {
    lappend arrivals [get_property [get_pins $reader/CLK] arrival_max_rise]
  }
  expr {[get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise] - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# The delay buffer that alone drives the leaf in front of a macro, or nothing
proc leaf_delay {inst} {
  set leaf [[[$inst findITerm A_CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL"} { return "" }
  set input [[[$leaf getInst] findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getITerms]] != 2} { return "" }
  set delay [[$input getFirstOutput] getInst]
  if {![string match clkdly_* [$delay getName]]} { return "" }
  return $delay
}

# The delay buffer that alone drives the input of another, or nothing
proc chain_delay {delay} {
  set input [[$delay findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getITerms]] != 2} { return "" }
  set previous [[$input getFirstOutput] getInst]
  if {![string match clkdly_* [$previous getName]]} { return "" }
  return $previous
}

set late_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set readers [read_registers $inst]
  if {[llength $readers] && [sram_offset $inst $readers] > $sram_target && [leaf_delay $inst] ne ""} {
    lappend late_srams [list $inst $readers]
  }
}

summary before
set setup_clean [expr {[worst_slack -max -corner slow] >= 0.0}]
set hold_clean  [expr {[worst_slack -min -corner fast] >= 0.0}]
set pins [slew_pins]
if {$setup_clean && $hold_clean && [llength $pins] == 0 && [llength $late_srams] == 0} {
  puts "closure: nothing to repair"
  close $report
  write_db $::env(CLOSURE_OUT)
  set file [open $::env(CLOSURE_OUT).status w]; puts $file 1; close $file
  exit
}

set before [net_signatures]

global_route -start_incremental

# ============================================================================
# Slew
# ============================================================================

# Each driver of a pin over the bar is replaced by a stronger buffer if it is
# one, or gets a buf_4 beside it that drives its net, so that the long wire
# hangs on a strong output and the driver sees a short one.
set bigger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set drivers {}
foreach name $pins {
  set iterm [find_iterm $name]
  if {$iterm eq "NULL"} {
    error "closure: pin $name not found"
  }
  set net [$iterm getNet]
  set driver NULL
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq "NULL"} {
    puts "closure: $name is driven by a port, left as it is"
    continue
  }
  set key [[$driver getInst] getName]
  if {[lsearch -exact $drivers $key] < 0} {
    lappend drivers $key
  }
}

# A buf_4 beside the driver takes its net, and the driver its own short net.
# The names carry the round, since a later round adds more.
set count 0
set buffer_master [$db findMaster sg13g2_buf_4]
set round_tag [expr {[info exists ::env(CLOSURE_ROUND)] ? $::env(CLOSURE_ROUND) : 0}]
proc buffer_after {inst} {
  global block buffer_master count round_tag
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq "NULL"} {
    return 0
  }
  set net    [$output getNet]
  set name   closure${round_tag}_buffer_$count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set short  [odb::dbNet_create $block closure${round_tag}_net_$count]
  $output disconnect
  $output connect $short
  [$buffer findITerm A] connect $short
  [$buffer findITerm X] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "closure: $name after [$inst getName] ([[$inst getMaster] getName])"
  incr count
  return 1
}

foreach name $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    puts "closure: $name is a spare or kept cell, left as it is"
    continue
  }
  if {[dict exists $bigger $master]} {
    set new [dict get $bigger $master]
    if {$new ne $master} {
      $inst swapMaster [$db findMaster $new]
      puts "closure: $name $master -> $new"
      continue
    }
  }
  buffer_after $inst
}
global_connect

# ============================================================================
# Setup and hold
# ============================================================================

# Cells on the failing paths are upsized by the timer's own report on the
# extracted wires: a resized cell keeps its nets, so the slack read after a
# swap is the one that sign-off will read. The resizer was not used here,
# since it judges a net that it touched without the extracted wires
# (run closure-01: its own -0.039 ns after sizing).
# A pass takes the cells whose delay or load (in the session's pF) is over
# its bars, and a pass that finds none lowers them. A cell with a larger
# size is swapped to it, except buffers of size 8 and more, whose larger
# input would slow their driver (run closure-02: wire1187 to buf_16 left its
# nand3_1 driver at 0.80 ns); a cell without one, or such a buffer, that
# drives a heavy net gets a buf_4 beside it.
set resized 0
set buffered {}
set bars {{0.25 0.040} {0.18 0.025} {0.12 0.015} {0.08 0.010}}
set level 0
for {set pass 0} {$pass < 10} {incr pass} {
  if {[worst_slack -max -corner slow] >= 0.05} break
  lassign [lindex $bars $level] delay_bar cap_bar
  set file $flow_dir/closure_paths.rpt
  report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
    -slack_max 0.05 -fields {fanout cap slew} -digits 4 > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set candidates {}
  set loads [dict create]
  set startpoint ""
  set data 0
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
      set data 0
      continue
    }
    if {[string match {*data arrival time*} $line]} {
      set data 0
      continue
    }
    if {![regexp {^\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} \
          $line -> fanout cap slew delay time pin cell]} continue
    set inst_name [file dirname $pin]
    if {$inst_name eq $startpoint} {
      set data 1
      continue
    }
    if {!$data} continue
    if {$delay < $delay_bar && $cap < $cap_bar} continue
    if {[lsearch -exact $candidates $inst_name] < 0} {
      lappend candidates $inst_name
      dict set loads $inst_name $cap
    }
  }
  set swapped 0
  foreach name $candidates {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> base size]} continue
    if {[string match {sg13g2_*df*} $master] || [string match {sg13g2_*lgcp*} $master]} continue
    set new NULL
    if {!($base eq "sg13g2_buf" && $size >= 8)} {
      foreach next {2 4 8 16} {
        if {$next <= $size} continue
        if {$base eq "sg13g2_buf" && $next == 2} continue
        set new [$db findMaster ${base}_$next]
        if {$new ne "NULL"} break
      }
    }
    if {$new eq "NULL"} {
      if {[dict get $loads $name] >= $cap_bar && [lsearch -exact $buffered $name] < 0} {
        lappend buffered $name
        incr swapped [buffer_after $inst]
      }
      continue
    }
    $inst swapMaster $new
    puts "closure: $name $master -> [$new getName]"
    incr swapped
  }
  incr resized $swapped
  puts "closure: pass $pass at $delay_bar ns or $cap_bar pF changed $swapped cells, setup WNS [format %.3f [worst_slack -max -corner slow]]"
  if {$swapped == 0} {
    incr level
    if {$level >= [llength $bars]} break
  }
}

# Functional hold after the swaps; shift hold is repaired in the next
# session on fresh parasitics.
if {[worst_slack -min -corner fast] < 0.02} {
  if {[catch {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1} message]} {
    puts "closure: hold repair stopped: $message"
  }
}

# A diode within 150 um counts, as in the ECO sessions.
macro_diodes 1 150.0
global_connect
summary repaired

detailed_placement
check_placement -verbose

# The buffers come out last, by database edits, after the timer's last
# query: the resizer's remove_buffers estimates the merged net before it is
# routed again and stops (GRT-0703). The next round reads the result on
# fresh parasitics.
proc take_out {name} {
  global block
  set inst   [$block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

if {[llength $late_srams]} {
  set removals {}
  foreach entry $late_srams {
    lassign $entry inst readers
    set offset [sram_offset $inst $readers]
    set start $offset
    set delay [leaf_delay $inst]
    while {$offset > $sram_target && $delay ne ""} {
      set name [$delay getName]
      lappend removals $name
      set offset [expr {$offset - [get_property [get_pins $name/X] arrival_max_rise] \
                                + [get_property [get_pins $name/A] arrival_max_rise]}]
      set delay [chain_delay $delay]
    }
    set line [format "sram     %s clock %+.3f ns against its read registers, about %+.3f ns without the buffers" \
      [$inst getName] $start $offset]
    puts "closure: $line"
    puts $report $line
  }
  if {[llength $removals] == 0} {
    error "closure: no delay buffer to take out"
  }
  foreach name $removals {
    take_out $name
  }
  puts "closure: delay buffers taken out: $removals"
}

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
puts "closure: $rerouted nets to route again"
global_route -end_incremental
if {$rerouted == 0} {
  close $report
  write_db $::env(CLOSURE_OUT)
  set file [open $::env(CLOSURE_OUT).status w]; puts $file 1; close $file
  exit
}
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
if {[check_antennas -report_file $flow_dir/closure_antennas.rpt] != 0} {
  error "closure: antenna violations remain, see $flow_dir/closure_antennas.rpt"
}

close $report
write_db $::env(CLOSURE_OUT)
set file [open $::env(CLOSURE_OUT).status w]; puts $file 0; close $file
