# ============================================================================
# port_delay.tcl  Delay cells on the slice's paths from input ports
# ============================================================================

# Sourced by eco_delay.tcl. Each endpoint that an input port reaches and that
# is short of either margin (setup and hold, each the worst over the loaded
# corners) has the buffers between the port and itself, starting with the one
# next to the port, take in turn the cell of a ladder of delay cells that
# leaves the smaller of its two margins the largest, until both are met. Only
# a chain of buffers with one load each is changed, so that no other endpoint
# sees the change.

# A pattern that matches the object of this full name alone.
proc literal { name } {
  return [string map {\[ \\[ \] \\] * \\* ? \\?} $name]
}

# The buffer that alone drives a net, or nothing.
proc db_driver { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  if { [llength $drivers] == 1 && [regexp {^(BUF|HB)} [[[lindex $drivers 0] getMaster] getName]] } {
    return [lindex $drivers 0]
  }
  return ""
}

proc db_input_net { buffer } {
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc db_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc sta_cell { inst } {
  return [get_cells [literal [string map {\\ ""} [$inst getName]]]]
}

# The worst edge on the pins that a cell drives.
proc driven_slew { cell } {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc port_margin { pin setup_margin hold_margin } {
  return [expr { min([get_property $pin slack_max] - $setup_margin,
                     [get_property $pin slack_min] - $hold_margin) }]
}

# The chain of buffers from the port to an endpoint, the port's side last, or
# nothing if the path has another cell or a buffer with more than one load.
proc port_chain { end start_name } {
  set block [ord::get_db_block]
  set chain {}
  set net [[sta::sta_to_db_pin $end] getNet]
  set port [$block findBTerm $start_name]
  if { $port eq "NULL" } {
    return {}
  }
  while { 1 } {
    if { [db_loads $net] != 1 } {
      return {}
    }
    if { [$port getNet] eq $net } {
      return $chain
    }
    set driver [db_driver $net]
    if { $driver eq "" } {
      return {}
    }
    lappend chain $driver
    set net [db_input_net $driver]
  }
}

# Returns the number of cells changed. A delay cell is weak, so the edge that
# it drives must stay within slew_limit (ps).
proc repair_port_delays { setup_margin hold_margin slew_limit } {
  set ladder {}
  foreach base {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {L R} {
      set cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$vt] 0]
      if { $cell eq "" } {
        utl::error FLW 1420 "ECO: no cell ${base}_ASAP7_75t_$vt."
      }
      lappend ladder $cell
    }
  }

  # Endpoints short of either margin whose worst path starts at an input port.
  set endpoints [dict create]
  foreach side {max min} limit [list $setup_margin $hold_margin] {
    foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      set start [get_property $path startpoint]
      if { [$start is_top_level_port] && ![$end is_top_level_port] &&
           [regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $end] ref_name]] } {
        dict set endpoints [get_full_name $end] [list $end [get_full_name $start]]
      }
    }
  }
  utl::info FLW 1421 "ECO: [dict size $endpoints] endpoints from input ports short of setup or hold margin."

  set changed 0
  dict for {end_name end_start} $endpoints {
    lassign $end_start end start_name
    set chain [port_chain $end $start_name]
    if { [llength $chain] == 0 } {
      utl::warn FLW 1422 "ECO: $end_name is not reached from $start_name by buffers with one load; left as it is."
      continue
    }
    set before [port_margin $end $setup_margin $hold_margin]
    foreach db_cell [lreverse $chain] {
      if { [port_margin $end $setup_margin $hold_margin] >= 0 } {
        break
      }
      set cell [sta_cell $db_cell]
      set own [lindex [get_lib_cells -quiet */[get_property $cell ref_name]] 0]
      set best $own
      set best_margin [port_margin $end $setup_margin $hold_margin]
      foreach candidate $ladder {
        replace_cell $cell $candidate
        set candidate_margin [port_margin $end $setup_margin $hold_margin]
        if { $candidate_margin > $best_margin && [driven_slew $cell] <= $slew_limit } {
          set best $candidate
          set best_margin $candidate_margin
        }
      }
      replace_cell $cell $best
      if { [get_name $best] ne [get_name $own] } {
        incr changed
        utl::info FLW 1423 [format "ECO: %s from %s, %s from %s to %s." $end_name $start_name \
          [get_full_name $cell] [get_name $own] [get_name $best]]
      }
    }
    utl::info FLW 1424 [format "ECO: %s margin %.1f ps before, %.1f ps after (setup %.1f, hold %.1f ps)." \
      $end_name $before [port_margin $end $setup_margin $hold_margin] \
      [get_property $end slack_max] [get_property $end slack_min]]
  }
  return $changed
}
