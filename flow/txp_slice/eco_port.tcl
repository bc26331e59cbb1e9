# ============================================================================
# eco_port.tcl  Port path repair on the routed slice
# ============================================================================

# The fourth ECO round. The slice's input ports are timed from the mean clock
# arrival at its registers (constraints/txp_slice.sdc), with 300 ps of each
# path left to the slice in func. Two kinds of port path are left short after
# the first three rounds (run S10):
#
# - A clock gate whose enable comes from an input port. The gate sits at the
#   root of its gated tree, about 200 ps earlier in the tree than the mean
#   arrival at SS, so the port, its input buffer and the wire to the enable
#   get about 70 ps for path and setup together (fill_valid to the fill line
#   register's gate, -13.6 ps at SS at sign-off).
# - A register that captures an input port through the repair's hold cell.
#   Its hold and setup windows depend on its own leaf's arrival, and the
#   first round's hold repair left 15 of them short at FF (worst -21.3 ps at
#   sign-off) where the resizer reported that it could not reach its margin.
#
# For the first kind the gate's enable is taken from the port's own net, the
# gate becomes the SLVT cell one size up, and it moves between the port and
# its tree's root buffer, which moves to the centre of its loads. For the
# second, the buffers between the port and each short endpoint, starting with
# the repair's hold cell next to the port, take in turn the delay cell that
# leaves the smaller of the endpoint's two margins (setup and hold over the
# corners) the largest, until both are met. Both are judged on parasitics
# estimated from a fresh global route, since the moved nets' extraction no
# longer holds. The changed nets are then routed again, as in the third round.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_port_in.odb 6_eco_port_in.sdc

set setup_margin 10.0
set hold_margin  $::env(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The layers and their adjustment are those of the third round.
remove_fillers
if { [info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne "" } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route
global_route -start_incremental

proc update_parasitics {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The timer's names and the database's differ in their escapes.
proc db_inst { cell } {
  return [sta::sta_to_db_inst $cell]
}
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
# Places an instance with its centre at x, y (database units); legalisation
# follows at the end of the round.
proc place_at { inst x y } {
  set box [$inst getBBox]
  $inst setLocation [expr { int($x - [$box getDX] / 2) }] [expr { int($y - [$box getDY] / 2) }]
  $inst setPlacementStatus PLACED
}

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

proc is_port { pin } {
  return [$pin is_top_level_port]
}

# ----------------------------------------------------------------------------
# Clock gates enabled from a port
# ----------------------------------------------------------------------------

# The paths are read before any change, since a change frees them.
set short {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                -endpoint_path_count 1] {
  lappend short [list [get_property $path endpoint] [get_property $path startpoint] [get_property $path slack]]
}
set rewired {}
set gates 0
foreach item $short {
  lassign $item end start slack_before
  if { ![is_port $start] } {
    continue
  }
  set gate [get_cells -of_objects $end]
  if { ![regexp {^ICGx([0-9]+)[^_]*_ASAP7_75t_(R|L|SL)$} [get_property $gate ref_name] -> size vt] } {
    continue
  }
  # The enable must come from the port through one buffer.
  set db_port_net [[$block findBTerm [get_full_name $start]] getNet]
  set db_enable_net [[sta::sta_to_db_pin $end] getNet]
  set buffer [db_driver $db_enable_net]
  if { $buffer eq "" || [db_input_net $buffer] ne $db_port_net } {
    utl::warn FLW 1401 "ECO: [get_full_name $end] is not enabled from [get_full_name $start] through one buffer; left as it is."
    continue
  }
  set end_name [get_full_name $end]
  set gate_name [get_full_name $gate]

  set gate_inst [db_inst $gate]
  set enable [$gate_inst findITerm ENA]
  $enable disconnect
  $enable connect $db_port_net
  lappend rewired $db_port_net $db_enable_net

  set target_size [expr { max($size, 2) }]
  set target [lindex [get_lib_cells -quiet */ICGx${target_size}_ASAP7_75t_SL] 0]
  if { $target eq "" } {
    utl::error FLW 1402 "ECO: no cell ICGx${target_size}_ASAP7_75t_SL."
  }
  replace_cell $gate $target
  set gate [get_cells [literal $gate_name]]

  # The gated clock's first buffer moves to the centre of its loads, and the
  # gate to a fifth of the way from the port to that buffer.
  set gated_net [$gate_inst findITerm GCLK]
  set root ""
  foreach iterm [[$gated_net getNet] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] ne $gate_inst } {
      lappend root [$iterm getInst]
    }
  }
  set bterm [$block findBTerm [get_full_name $start]]
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
  set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2 }]
  if { [llength $root] == 1 && [regexp {^BUF} [[[lindex $root 0] getMaster] getName]] } {
    set root [lindex $root 0]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
      if { [$iterm getInst] eq $root } {
        continue
      }
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    set root_x [expr { $sum_x / $loads }]
    set root_y [expr { $sum_y / $loads }]
    place_at $root $root_x $root_y
  } else {
    lassign [centre $gate_inst] root_x root_y
    set root ""
  }
  set gate_x [expr { $port_x + ($root_x - $port_x) / 5 }]
  set gate_y [expr { $port_y + ($root_y - $port_y) / 5 }]
  place_at $gate_inst $gate_x $gate_y
  update_parasitics
  utl::info FLW 1403 [format "ECO: %s enabled from %s directly, now %s at (%.1f, %.1f) um%s; setup %.1f ps before, %.1f ps after." \
    [get_full_name $gate] [get_full_name $start] [get_name $target] \
    [expr { $gate_x / double($micron) }] [expr { $gate_y / double($micron) }] \
    [expr { $root eq "" ? "" : [format ", root buffer %s at (%.1f, %.1f) um" [$root getName] \
      [expr { $root_x / double($micron) }] [expr { $root_y / double($micron) }]] }] \
    $slack_before [get_property [get_pins [literal $end_name]] slack_max]]
  incr gates
}
utl::info FLW 1404 "ECO: $gates clock gates enabled from a port directly."

# ----------------------------------------------------------------------------
# Delay cells on paths from input ports
# ----------------------------------------------------------------------------

# The delay cells in the order of their delay, each in RVT and LVT.
set ladder {}
foreach base {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach vt {L R} {
    set cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$vt] 0]
    if { $cell eq "" } {
      utl::error FLW 1405 "ECO: no cell ${base}_ASAP7_75t_$vt."
    }
    lappend ladder $cell
  }
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# A delay cell is weak, so the edge that it drives stays within the slew
# repair's limit of the third round: 80% of the library's 320 ps.
set slew_limit 256.0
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

proc margin { pin } {
  return [expr { min([get_property $pin slack_max] - $::setup_margin,
                     [get_property $pin slack_min] - $::hold_margin) }]
}

# Endpoints short of either margin whose worst path starts at an input port.
set endpoints [dict create]
foreach side {max min} limit [list $setup_margin $hold_margin] {
  foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if { [is_port [get_property $path startpoint]] && ![is_port $end] &&
         [regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $end] ref_name]] } {
      dict set endpoints [get_full_name $end] [list $end [get_full_name [get_property $path startpoint]]]
    }
  }
}
utl::info FLW 1406 "ECO: [dict size $endpoints] endpoints from input ports short of setup or hold margin."

set delay_cells 0
dict for {end_name end_start} $endpoints {
  lassign $end_start end start_name
  # The chain from the port to the endpoint must be buffers with one load
  # each.
  set chain {}
  set net [[sta::sta_to_db_pin $end] getNet]
  set port [$block findBTerm $start_name]
  while { 1 } {
    if { [db_loads $net] != 1 } {
      set chain {}
      break
    }
    if { $port ne "NULL" && [$port getNet] eq $net } {
      break
    }
    set driver [db_driver $net]
    if { $driver eq "" } {
      set chain {}
      break
    }
    lappend chain $driver
    set net [db_input_net $driver]
  }
  if { [llength $chain] == 0 } {
    utl::warn FLW 1407 "ECO: $end_name is not reached from $start_name by buffers with one load; left as it is."
    continue
  }
  # From the port's side, each buffer of the chain in turn takes the cell of
  # the ladder that serves the endpoint best, until both margins are met.
  set before_margin [margin $end]
  foreach db_cell [lreverse $chain] {
    if { [margin $end] >= 0 } {
      break
    }
    set cell [sta_cell $db_cell]
    set own [lindex [get_lib_cells -quiet */[get_property $cell ref_name]] 0]
    set best $own
    set best_margin [margin $end]
    foreach candidate $ladder {
      replace_cell $cell $candidate
      set candidate_margin [margin $end]
      if { $candidate_margin > $best_margin && [driven_slew $cell] <= $slew_limit } {
        set best $candidate
        set best_margin $candidate_margin
      }
    }
    replace_cell $cell $best
    if { [get_name $best] ne [get_name $own] } {
      incr delay_cells
      utl::info FLW 1408 [format "ECO: %s from %s, %s from %s to %s." $end_name $start_name \
        [get_full_name $cell] [get_name $own] [get_name $best]]
    }
  }
  utl::info FLW 1411 [format "ECO: %s margin %.1f ps before, %.1f ps after (setup %.1f, hold %.1f ps)." \
    $end_name $before_margin [margin $end] [get_property $end slack_max] [get_property $end slack_min]]
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
utl::info FLW 1409 "ECO: $delay_cells delay cells changed."
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Legalisation and the changed nets
# ----------------------------------------------------------------------------

# Only new, resized and moved cells move in legalisation.
set moved {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] &&
       [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
       [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq \
         [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $rewired {
  dict set touched [$net getName] $net
}
utl::info FLW 1410 "ECO: [dict size $touched] nets with changed pins."

global_connect
global_route -end_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_port_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_port_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
