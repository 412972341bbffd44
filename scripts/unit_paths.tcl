# ============================================================================
# unit_paths.tcl  Worst clk_core setup paths of each unit
# ============================================================================

# Sourced after a session's constraints and parasitics, or run alone by
# 'make unit-paths'. Each clk_core endpoint of the worst few thousand is given
# to a unit by its start and end names, and the worst path of each unit is
# split into its budget from the report's own lines. A path whose lines
# cannot be read stops the script.

set unit_patterns {
  "predistorter, read to step"  {predistort\.amplitude_read.*predistort\.(gain|phase)_step}
  "table SRAM read"             {table_bank.*(sram|memory).*>}
  "predistorter, other"         {^[^>]*>.*lane\.predistort\.}
  "table address to SRAM"       {>.*table_bank.*(sram|memory)}
  "CORDIC ranks"                {>.*lane\.cordic\.}
  "noise shaper code"           {>.*shaper\.}
  "encoder"                     {>.*encoder[01]\.}
  "alignment"                   {>.*chain_back\.align\.}
  "output ports"                {>(dac_|pm_|scan_out)}
  "input ports"                 {^(fe_|scan_in|reg_).*>}
  "control"                     {.}
}

proc unit_of {start end} {
  global unit_patterns
  set key "$start>$end"
  foreach {unit pattern} $unit_patterns {
    if {[regexp $pattern $key]} {
      return $unit
    }
  }
}

# Launch latency, clock to output, logic, capture latency, uncertainty,
# reconvergence credit and setup time from one path's report
proc path_budget {start end} {
  set from [get_ports -quiet [get_full_name $start]]
  if {![llength $from]} {
    set from [get_cells -of_objects $start]
  }
  set to [get_ports -quiet [get_full_name $end]]
  if {![llength $to]} {
    set to $end
  }
  sta::redirect_string_begin
  report_checks -path_delay max -from $from -to $to -format full -digits 2
  set text [sta::redirect_string_end]
  set budget [dict create launch 0 capture 0 uncertainty 0 credit 0 setup 0 clock_to_q 0]
  set side launch
  set data_lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
      dict set budget $side $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> delay]} {
      dict set budget uncertainty [expr {-$delay}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
      dict set budget credit $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $line -> delay]} {
      dict set budget setup [expr {-$delay}]
    } elseif {$side eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
      dict set budget arrival $arrival
      set side capture
    } elseif {$side eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+\S+} $line -> delay]} {
      lappend data_lines $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set budget slack $slack
    }
  }
  if {![dict exists $budget arrival] || ![dict exists $budget slack] || [llength $data_lines] < 2} {
    error "unit_paths: the path from [get_full_name $start] to [get_full_name $end] could not be read"
  }
  # The first data line is the start's clock pin, the second its output.
  dict set budget clock_to_q [lindex $data_lines 1]
  dict set budget logic [expr {[dict get $budget arrival] - [dict get $budget launch] \
    - [lindex $data_lines 0] - [lindex $data_lines 1]}]
  return $budget
}

# The last column counts the data cells on the paths with less setup slack
# than the guard band of the Vt stage, and how many of them are LVT.
proc report_unit_paths {{file ""} {count 20000} {guard 80}} {
  global unit_patterns
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -path_group clk_core -sort_by_slack]
  if {![llength $paths]} {
    error "unit_paths: no clk_core setup path"
  }
  foreach {unit pattern} $unit_patterns {
    set worst($unit) {}
    set failing($unit) 0
    set counted($unit) 0
    set guarded($unit) {}
  }
  # A report invalidates the path objects, so the pins are kept.
  foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin   [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end   [get_full_name $end_pin]
    set slack [get_property $path slack]
    set unit  [unit_of $start $end]
    incr counted($unit)
    if {$slack < 0} {
      incr failing($unit)
    }
    if {$slack < $guard} {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] && ![regexp {^(SDF|DFF|ICG|TIE|fakeram)} [get_property $cell ref_name]]} {
          dict set guarded($unit) [get_full_name $cell] [get_property $cell ref_name]
        }
      }
    }
    if {$worst($unit) eq ""} {
      set worst($unit) [list $start $end $slack $start_pin $end_pin]
    }
  }

  # The worst path into a residue register may start outside the shaper
  # loop, so the loop is searched from and to its own registers. The SRAM
  # read paths have more slack than the worst endpoints of a routed block
  # and fall outside their count, so they are searched from the macros.
  # A search invalidates the paths of the one before, so each is read at once.
  set searched {
    "noise shaper loop" {-from [get_cells *shaper.residue_*] -to [get_pins *shaper.residue_*/D] -group_path_count 100}
    "table SRAM read"   {-from [get_cells *table_bank.sram_*.macro] -group_path_count 1000}
  }
  foreach {unit search} $searched {
    set found [eval find_timing_paths -path_delay max -endpoint_path_count 1 $search]
    if {![llength $found]} {
      error "unit_paths: no path for the unit $unit"
    }
    set path [lindex $found 0]
    set start_pin [get_property $path startpoint]
    set end_pin   [get_property $path endpoint]
    set worst($unit) [list [get_full_name $start_pin] [get_full_name $end_pin] \
      [get_property $path slack] $start_pin $end_pin]
    set counted($unit) [llength $found]
    set failing($unit) 0
    set guarded($unit) {}
    foreach path $found {
      if {[get_property $path slack] < 0} {
        incr failing($unit)
      }
    }
  }
  set loop_unit "noise shaper loop"
  set units [linsert $unit_patterns 10 $loop_unit {}]

  set lines {}
  lappend lines [format "%-28s %8s %6s %6s %7s %7s %7s %7s %6s %6s %6s %13s  %s" unit slack failing \
    counted launch clk-q logic capture uncert credit setup "guarded, LVT" "start > end"]
  foreach {unit pattern} $units {
    if {$worst($unit) eq ""} {
      lappend lines [format "%-28s %8s" $unit -]
      continue
    }
    lassign $worst($unit) start end slack start_pin end_pin
    set budget [path_budget $start_pin $end_pin]
    set lvt 0
    dict for {name master} $guarded($unit) {
      if {[string match *_75t_L $master]} {
        incr lvt
      }
    }
    lappend lines [format "%-28s %8.1f %6d %6d %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %13s  %s > %s" \
      $unit $slack $failing($unit) $counted($unit) [dict get $budget launch] [dict get $budget clock_to_q] \
      [dict get $budget logic] [dict get $budget capture] [dict get $budget uncertainty] \
      [dict get $budget credit] [dict get $budget setup] "[dict size $guarded($unit)], $lvt" $start $end]
  }
  set text [join $lines \n]
  puts $text
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel $text
    close $channel
  }
}

# Run alone: a database, its SPEF if any, and the report file
if {[info exists ::env(UNIT_PATHS_DATABASE)]} {
  set corners  {SS}
  set flavours {LVT SLVT}
  source [file join [file dirname [info script]] .. flow session.tcl]
  source [file join [file dirname [info script]] .. flow annotated.tcl]
  read_db $::env(UNIT_PATHS_DATABASE)

  # Clocks stay ideal before the clock tree stage.
  set ::clock_tree_built [expr {![info exists ::env(UNIT_PATHS_IDEAL)] || $::env(UNIT_PATHS_IDEAL) ne "1"}]
  if {$::env(UNIT_PATHS_SPEF) ne ""} {
    read_constraints_on $::env(UNIT_PATHS_SPEF)
  } else {
    read_constraints
    estimate_parasitics -placement
  }
  report_unit_paths $::env(UNIT_PATHS_REPORT)
}
