# ============================================================================
# check_port_clocks.tcl  Clock arrival and slew at port registers and SRAMs
# ============================================================================
#
# CHECK_DATABASE=build/loach_ptm/final.odb CHECK_SPEF=build/loach_ptm/final.spef CHECK_CORNER=SS \
#   BUILD_DIR=build/checks/port_clocks PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
#   SDC_FILE=constraints/loach_ptm_func.sdc openroad -exit -no_init scripts/check_port_clocks.tcl

proc fail_run {message} {
  puts "FAIL port clocks: $message"
  exit 1
}

foreach name {CHECK_DATABASE CHECK_CORNER BUILD_DIR PLATFORM_DIR SDC_FILE} {
  if {![info exists ::env($name)]} {
    fail_run "$name is not set"
  }
}
set database $::env(CHECK_DATABASE)
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corner   $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
  fail_run "corner $corner is not one of SS, TT and FF"
}
foreach file [list $database $spef $::env(SDC_FILE)] {
  if {$file ne "" && ![file readable $file]} {
    fail_run "cannot read $file"
  }
}

# Registers on port paths must sit within 30 ps of their clock's mean arrival
# at every corner. SRAM clock pins are held to the 60 ps of clock slew that
# sign-off sets for register clock pins at the typical corner.
set limit       30e-12
set slew_limit  60e-12
set slew_corner TT

# ----------------------------------------------------------------------------
# Session at one corner
# ----------------------------------------------------------------------------

set corners  [list $corner]
set flavours {LVT SLVT}
if {[catch {
  source [file join [file dirname [info script]] .. flow session.tcl]
  read_db $database
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  sta::worst_slack_cmd max
} error]} {
  fail_run "the session could not start: $error"
}

set block [ord::get_db_block]
set misses {}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

proc is_macro {cell} {
  return [expr {[get_property $cell ref_name] in $::macro_masters}]
}

# Clock latency of a pin, midway between early and late arrival of the
# rising edge
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {([sta::time_ui_sta $early] + [sta::time_ui_sta $late]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Register latency by clock
# ----------------------------------------------------------------------------

puts [format "%-24s %s" database $database]
puts [format "%-24s %s" corner $corner]
puts [format "%-24s %s" parasitics $parasitics]

set clock_names {clk_core clk_reg}
puts "\nRegister clock latency (ps)"
puts [format "%-9s %9s %8s %8s %8s" clock registers mean low high]
foreach clock $clock_names {
  if {![llength [get_clocks -quiet $clock]] || ![get_property [get_clocks $clock] is_propagated]} {
    fail_run "$clock is not a propagated clock"
  }

  # Before the tree is built the port net itself reaches the clock pins.
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      fail_run "no clock tree is built on $clock"
    }
  }

  set arrivals($clock) [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[is_macro [get_cells -of_objects $pin]]} {
      continue
    }
    set time [latency $pin]
    if {$time eq ""} {
      lappend misses "[get_full_name $pin] has no clock arrival"
      continue
    }
    dict set arrivals($clock) [get_full_name $pin] $time
  }
  set times [dict values $arrivals($clock)]
  if {![llength $times]} {
    fail_run "$clock reaches no register"
  }
  set clock_mean($clock) [mean $times]
  puts [format "%-9s %9d %8s %8s %8s" $clock [llength $times] [ps $clock_mean($clock)] \
    [ps [tcl::mathfunc::min {*}$times]] [ps [tcl::mathfunc::max {*}$times]]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Clock pins of the registers that capture an input port or launch an
# output port
proc port_registers {ports direction} {
  set found {}
  foreach port $ports {
    if {$direction eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell] || [is_macro $cell]} {
        continue
      }
      lappend found [get_full_name $cell]/CLK
    }
  }
  return [lsort -unique $found]
}

set port_groups {
  fe_       input  clk_core {fe_*}
  dac_      output clk_core {dac_*}
  pm_       output clk_core {pm_*}
  scan_in   input  clk_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
  scan_out  output clk_core {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
  reg_      input  clk_reg  {reg_req reg_we reg_addr* reg_wdata*}
  reg_      output clk_reg  {reg_ack reg_rdata*}
  scan_in   input  clk_reg  {scan_in[16]}
  scan_out  output clk_reg  {scan_out[16]}
}

puts "\nPort registers against their clock's mean register latency (ps)"
puts [format "%-9s %-6s %-8s %9s %8s %8s %8s  %s" ports side clock registers mean low high "furthest register"]
set port_pins(clk_core) [dict create]
set port_pins(clk_reg)  [dict create]
set register_lines {}
set worst 0.0
set worst_register ""
foreach {label direction clock patterns} $port_groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    fail_run "no port matches $patterns"
  }
  set times {}
  set furthest ""
  set furthest_offset 0.0
  set low inf
  set high -inf
  foreach pin [port_registers $ports $direction] {
    if {![dict exists $arrivals($clock) $pin]} {
      lappend misses "$pin on a $label $direction path is no register of $clock"
      continue
    }
    set time [dict get $arrivals($clock) $pin]
    set offset [expr {$time - $clock_mean($clock)}]
    lappend times $time
    dict set port_pins($clock) $pin $time
    lappend register_lines [format "%-9s %-6s %-8s %8s %+8.1f  %s" $label $direction $clock [ps $time] \
      [expr {$offset * 1e12}] $pin]
    set low  [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
    if {abs($offset) >= abs($furthest_offset)} {
      set furthest_offset $offset
      set furthest $pin
    }
    if {abs($offset) > $limit} {
      lappend misses [format "%s is %+.1f ps from the %s mean" $pin [expr {$offset * 1e12}] $clock]
    }
    if {abs($offset) > $worst} {
      set worst [expr {abs($offset)}]
      set worst_register $pin
    }
  }
  if {![llength $times]} {
    fail_run "no register found on the $label $direction ports"
  }
  puts [format "%-9s %-6s %-8s %9d %8s %+8.1f %+8.1f  %s" $label $direction $clock [llength $times] \
    [ps [mean $times]] [expr {$low * 1e12}] [expr {$high * 1e12}] $furthest]
}

set listing $::env(BUILD_DIR)/port_registers_$corner.rpt
set channel [open $listing w]
puts $channel [format "%-9s %-6s %-8s %8s %8s  %s" ports side clock latency offset "clock pin"]
puts $channel [join $register_lines \n]
close $channel

puts ""
foreach clock $clock_names {
  set times [dict values $port_pins($clock)]
  puts [format "%-44s %8s ps (%d registers, %+.1f ps from the mean of all)" "mean latency of the $clock port registers" \
    [ps [mean $times]] [llength $times] [expr {([mean $times] - $clock_mean($clock)) * 1e12}]]
}

puts "every port register: $listing"

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Worst transition at a pin, rising or falling
proc slew {pin} {
  set worst ""
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
    set value [sta::time_ui_sta $value]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# The lead is the mean latency of the flops that drive an SRAM's inputs less
# the latency of its clock pin. It is reported without a limit.
puts "\nSRAM clock pins at $corner (ps)"
set sram_header [format "%-54s %-6s %6s %8s %8s %8s %8s" SRAM corner slew pin flops lead drivers]
puts $sram_header
set sram_lines {}
set chains [dict create]
set worst_slew 0.0
set worst_slew_pin ""
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr srams
  set name [string map {\\ {}} [$inst getName]]
  set clock_pin [get_pins -quiet $name/clk]
  if {![llength $clock_pin]} {
    fail_run "$name has no clock pin clk"
  }
  set pin_time [latency $clock_pin]
  set pin_slew [slew $clock_pin]
  set drivers {}
  foreach pin [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
      -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [dict exists $arrivals(clk_core) [get_full_name $cell]/CLK]} {
      lappend drivers [dict get $arrivals(clk_core) [get_full_name $cell]/CLK]
    }
  }
  if {$pin_time eq "" || $pin_slew eq "" || ![llength $drivers]} {
    fail_run "$name/clk has no clock arrival, no slew or no driving flop"
  }
  set lead [expr {[mean $drivers] - $pin_time}]
  set line [format "%-54s %-6s %6s %8s %8s %8s %8d" $name $corner [ps $pin_slew] [ps $pin_time] \
    [ps [mean $drivers]] [ps $lead] [llength $drivers]]
  puts $line
  lappend sram_lines $line

  if {![regexp {^([^.]+)\.} $name -> chain]} {
    fail_run "$name is in no chain"
  }
  dict lappend chains $chain [list $lead $pin_slew]
  if {$pin_slew > $worst_slew} {
    set worst_slew $pin_slew
    set worst_slew_pin $name/clk
  }
  if {$corner eq $slew_corner && $pin_slew > $slew_limit} {
    lappend misses "$name/clk has [ps $pin_slew] ps of clock slew at $corner, limit [ps $slew_limit] ps"
  }
}
if {$srams != 8} {
  fail_run "$srams SRAMs found, expected 8"
}

set channel [open $::env(BUILD_DIR)/sram_clocks_$corner.rpt w]
puts $channel $sram_header
puts $channel [join $sram_lines \n]
close $channel

puts "\nSRAM clock lead and slew by chain at $corner (ps)"
puts [format "%-16s %-6s %5s %9s %9s %9s" chain corner srams "lead min" "lead max" "slew max"]
dict for {chain pins} $chains {
  set leads {}
  set slews {}
  foreach pin $pins {
    lassign $pin lead pin_slew
    lappend leads $lead
    lappend slews $pin_slew
  }
  puts [format "%-16s %-6s %5d %9s %9s %9s" $chain $corner [llength $pins] \
    [ps [tcl::mathfunc::min {*}$leads]] [ps [tcl::mathfunc::max {*}$leads]] [ps [tcl::mathfunc::max {*}$slews]]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

proc verdict {worst limit} {
  if {$limit eq ""} {
    return reported
  }
  return [expr {$worst > $limit ? "fail" : "pass"}]
}

set active_slew_limit [expr {$corner eq $slew_corner ? $slew_limit : ""}]
puts "\nLimits at $corner (ps)"
puts [format "%-20s %-6s %8s %8s %-9s %s" item corner worst limit result where]
puts [format "%-20s %-6s %8s %8s %-9s %s" "port register skew" $corner [ps $worst] [ps $limit] \
  [verdict $worst $limit] $worst_register]
puts [format "%-20s %-6s %8s %8s %-9s %s" "SRAM clock slew" $corner [ps $worst_slew] \
  [expr {$active_slew_limit eq "" ? "-" : [ps $active_slew_limit]}] [verdict $worst_slew $active_slew_limit] \
  $worst_slew_pin]

puts ""
foreach miss [lrange $misses 0 19] {
  puts "  $miss"
}
if {[llength $misses]} {
  puts "FAIL port clocks $corner: [llength $misses] listed above, worst port register [ps $worst] ps from its mean,\
    worst SRAM clock slew [ps $worst_slew] ps"
  exit 1
}
puts "PASS port clocks $corner: every port register within [ps $worst] ps of its clock's mean, limit [ps $limit] ps,\
  worst SRAM clock slew [ps $worst_slew] ps"
exit 0
