# ============================================================================
# eco1_session.tcl  Changed registers and their slack in ECO 1 stages
# ============================================================================

# The registers that the patch rewires, from the patch's own header
proc changed_registers {patch} {
  set channel [open $patch]
  regexp -line {^set eco_changed_registers (.*)$} [read $channel] -> registers
  close $channel
  return [lindex $registers 0]
}

proc endpoint_slacks {registers} {
  set line {}
  foreach register $registers {
    set pin [get_pins $register/D]
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
      lappend line [format "%s %.1f" $delay [get_property $path slack]]
    }
  }
  return $line
}
