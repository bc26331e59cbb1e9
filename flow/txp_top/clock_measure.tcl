# ============================================================================
# clock_measure.tcl  Clock arrival, port register skew and pin slew
# ============================================================================

# The midpoint of a pin's early and late arrival of the rising edge at one
# corner, in ps, which takes the derates out. The pin properties would take
# the early arrival from the fast corner. Empty where no clock arrives.
set ::slow_corner [lindex $::env(CORNERS) 0]
set ::fast_corner [lindex $::env(CORNERS) end]
proc arrival_at { pin corner } {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner } {
        dict lappend times $side [expr { [$path arrival] * 1e12 }]
      }
    }
    $paths finish
  }
  if { ![dict exists $times min] || ![dict exists $times max] } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2.0 }]
}

proc arrival { pin } {
  set time [arrival_at $pin $::slow_corner]
  if { $time eq "" } {
    utl::error FLW 1101 "Clock: [get_full_name $pin] has no clock arrival at $::slow_corner."
  }
  return $time
}

# Registers on port paths are those that an input other than the clock and
# the test inputs reaches, or that reach an output, with no register between.
# The test inputs are held by case analysis in func.
proc port_registers {} {
  set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [lsearch -exact $test_inputs $port] < 0 } {
      lappend inputs $port
    }
  }
  set ends [get_fanout -from $inputs -endpoints_only -only_cells -flat -trace_arcs timing]
  set starts [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat -trace_arcs timing]
  set registers [dict create]
  foreach cell [concat $ends $starts] {
    if { ![regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
      continue
    }
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if { [llength $pin] == 1 } {
      dict set registers [get_full_name $pin] $pin
    }
  }
  return [dict values $registers]
}

# Sign-off takes the mean over the clock pins of every register, not only of
# the port registers, which on T12 sit about 10 ps earlier than the rest.
# Clock gates and macros are no sinks.
proc clock_sinks { corner } {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] || [regexp {^ICG} [[$inst getMaster] getName]] } {
      continue
    }
    set time [arrival_at $pin $corner]
    if { $time ne "" } {
      dict set sinks [get_full_name $pin] $time
    }
  }
  return $sinks
}

proc clock_mean { corner } {
  set times [dict values [clock_sinks $corner]]
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# {pin offset}: each port register's arrival less the mean of all sinks.
proc port_offsets { corner } {
  set mean [clock_mean $corner]
  set offsets {}
  foreach pin [port_registers] {
    set time [arrival_at $pin $corner]
    if { $time ne "" } {
      lappend offsets [list $pin [expr { $time - $mean }]]
    }
  }
  return [list $offsets $mean]
}

proc port_skew_at { label corner } {
  lassign [port_offsets $corner] offsets mean
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pair $offsets {
    lassign $pair pin offset
    if { abs($offset) > $::port_window } {
      incr over
    }
    if { abs($offset) > $worst } {
      set worst [expr { abs($offset) }]
      set worst_pin [get_full_name $pin]
    }
  }
  utl::info FLW 1102 [format "Clock, %s: %d port registers, mean %.1f ps at %s, worst offset %.1f ps (%s), %d beyond %.0f ps." \
    $label [llength $offsets] $mean $corner $worst $worst_pin $over $::port_window]
  return [list [lmap pair $offsets { lindex $pair 0 }] $mean $worst]
}

proc port_skew { label } {
  lrange [port_skew_at $label $::slow_corner] 0 1
}

# Sign-off holds the port registers within 50 ps of their mean at every
# corner. The fast corner's spread is about three quarters of the slow one's,
# so 40 ps at SS leaves room.
set ::port_window 40.0

proc clock_pin_slews { label } {
  set over 0
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $::clock_slew_threshold } {
      incr over
    }
    if { $slew ne "" } {
      set worst [expr { max($worst, $slew) }]
    }
  }
  utl::info FLW 1103 [format "Clock, %s: worst register clock pin slew %.1f ps at SS, %d pins over %.0f ps." \
    $label $worst $over $::clock_slew_threshold]
  return $worst
}

# Sign-off's clock pin slew limit is 60 ps at TT. The long leaf wires that
# break it read about the same at SS, so the slow corner is judged at 50 ps.
set ::clock_slew_threshold 50.0
