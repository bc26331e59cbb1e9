# ============================================================================
# eco_slew.tcl  Slew, capacitance and clock slew repair on the routed slice
# ============================================================================

# The third ECO round. After the first two rounds the extracted slice still
# had 25 pins over the slew limit at SS, on long nets of the drain output lane
# data that repair buffers drive (wire10729 and its like), one pin over its
# capacitance limit at FF (wire10746/Y) and one register clock pin over the
# clock slew limit at TT (run S06). The resizer's repair_design cannot serve
# here: with wider margins it stops on nets whose pins lie on M1 within one
# global-route cell (RSZ-0074, net _27230_), also after a fresh global route.
# This round therefore sizes up the driver of each net over a limit, on the
# extracted parasitics, which a larger driver of the same net leaves valid,
# and routes only the changed nets again. Four of the five drivers are
# HB1xp67 delay cells that the first round's repair took as wire buffers.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_slew_in.odb 6_eco_slew_in.sdc

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_slew_in.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The global routes that the database keeps do not reach every pin after the
# two earlier rounds (RSZ-0074 on a net with two pins), so the slice is
# routed globally afresh; the detailed wires stay.
# The layers and their adjustment are those of the flow's floorplan stage.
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

# A register whose clock pin lies far from its leaf buffer gets that
# buffer's slew after a long wire: u_fill_queue.entry_data[0][141] stood
# 62 um from the other twelve sinks of its leaf and read 69.1 ps at TT
# against 60 ps. Each register clock pin over the threshold at SS moves to
# the nearest leaf of the same gated clock, when that leaf's buffer is nearer
# than its own. The leaves of one gated clock sit at one depth of its tree.
set clock_slew_threshold 50.0
set micron [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach net [$block getNets] {
  if { [regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root] } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict lappend leaves $root [list $net [$iterm getInst]]
      }
    }
  }
}
proc inst_distance { inst x y } {
  set box [$inst getBBox]
  return [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
}
set moved_sinks 0
set rewired {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= $clock_slew_threshold } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { ![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root] || ![dict exists $leaves $root] } {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best $net
  set best_distance ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf leaf_net leaf_driver
    set distance [inst_distance $leaf_driver $x $y]
    if { $leaf_net eq $net } {
      set own_distance $distance
    }
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if { $best ne $net && $best_distance < $own_distance } {
    $iterm disconnect
    $iterm connect $best
    lappend rewired $net $best
    utl::info FLW 984 "ECO: [get_full_name $pin] at [format %.1f $slew] ps moved from [$net getName] to [$best getName], [format %.1f [expr {$best_distance / double($micron)}]] um from its buffer."
    incr moved_sinks
  }
}
utl::info FLW 985 "ECO: $moved_sinks register clock pins moved to a nearer leaf."

# The moved pins' nets are routed globally again before the repair reads
# their parasitics.
global_route -end_incremental
global_route -start_incremental


# Each pass takes the pins over their slew or capacitance limit at every
# loaded corner, as report_check_types gives them, and moves the driver of
# each such net one size up in its own family and threshold. A driver that
# has no larger size is reported, and the check at sign-off decides.
proc limit_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# A delay cell that drives a net (the repair's HB1xp67 wire buffers here,
# with 104 to 214 ps of hold slack at FF through them) becomes a BUFx4 of its
# threshold.
proc larger_cell { master } {
  if { [regexp {^HB[0-9]xp67_ASAP7_75t_(R|L|SL)$} $master -> vt] } {
    return [lindex [get_lib_cells -quiet */BUFx4_ASAP7_75t_$vt] 0]
  }
  if { ![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(R|L|SL)$} $master -> base whole fraction f vt] } {
    return ""
  }
  set own [get_lib_cells -quiet */$master]
  set own_area [get_property [lindex $own 0] area]
  set own_pins [lsort [lmap pin [get_lib_pins -of_objects [lindex $own 0]] { get_property $pin name }]]
  set best ""
  set best_area ""
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { [get_property $cell dont_use] || ![regexp "^${base}x\[0-9\]+f?_ASAP7_75t_$vt\$" $name] } {
      continue
    }
    set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]]
    set area [get_property $cell area]
    if { $pins ne $own_pins || $area <= $own_area } {
      continue
    }
    if { $best eq "" || $area < $best_area } {
      set best $cell
      set best_area $area
    }
  }
  return $best
}

set sized 0
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set pins [limit_pins]
  utl::info FLW 986 "ECO: pass $pass, [llength $pins] pins over a slew or capacitance limit."
  if { [llength $pins] == 0 } {
    break
  }
  set drivers [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 0 } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach inst_name [dict keys $drivers] {
    set inst [get_cells $inst_name]
    set master [get_property $inst ref_name]
    set target [larger_cell $master]
    if { $target eq "" } {
      utl::warn FLW 987 "ECO: $inst_name ($master) has no larger size."
      continue
    }
    replace_cell $inst $target
    utl::info FLW 988 "ECO: $inst_name from $master to [get_name $target]."
    incr changed
    incr sized
  }
  if { $changed == 0 } {
    break
  }
}
utl::info FLW 989 "ECO: $sized drivers sized up."
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Only new and resized cells move in legalisation.
set moved {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] &&
       [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName] &&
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

# Every net on a new, resized or moved cell loses its wires and is routed
# again; the rest of the routing stays.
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
# With no pin over a limit the round changes nothing, and the routing is
# written as it came.
utl::info FLW 980 "ECO: [dict size $touched] nets with changed pins."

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

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_slew_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_slew_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
