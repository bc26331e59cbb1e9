# ============================================================================
# eco_repair.tcl  Hold, slew, setup and port clock repair, routed top
# ============================================================================

# A repair round on the extraction of the threshold stage (eco_vt.tcl).
# Run T12 left hold at FF -23.8 ps on 214 endpoints, 46 pins over the slices'
# 320 ps edge limit at SS, setup -30.2 ps on two scan inputs into slice 3 and
# port registers up to 121.1 ps from their mean clock arrival. New cells are
# placed beside the old ones, and the result is routed again as a whole.

set ::flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_repair_in.odb 6_eco_repair_in.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

# Each corner reads its own copy of the extraction, before the constraints,
# which take the registers' mean clock arrival, and again after their loads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_repair_in.spef
}
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_repair_in.spef
}
if { [info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne "" } {
  set_dont_use $::env(DONT_USE_CELLS)
}

source $::flow_dir/clock_measure.tcl

# Replace_cell and buffer insertion leave required times stale in the
# incremental update (eco_vt.tcl), so every figure is timed in full.
proc report_step { label } {
  sta::delays_invalid
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set tns [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 1001 [format "ECO, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance pins." \
    $label $setup $tns $hold $slews $caps]
}
report_step "as routed"
port_skew "as routed"
clock_pin_slews "as routed"
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

set ::layout_before [dict create]
foreach inst [$block getInsts] {
  dict set ::layout_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
if { [info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne "" } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_routing_layers -clock M4-M7
if { ![grt::have_routes] } {
  utl::error FLW 1002 "ECO: the routed top carries no global routes."
}
global_route -start_incremental

# The repair commands keep a parasitics source of their own, which read_spef
# does not set. The detailed routing source keeps the extracted parasitics of
# the nets left alone and estimates a changed net from its global route.
est::estimate_parasitics_cmd detailed_routing ""
if { ![est::have_estimated_parasitics] } {
  utl::error FLW 1003 "ECO: no parasitics source for repair."
}
# The clock edits list the nets whose pins they change in ::rewired and
# their new nets in ::estimated.
set ::rewired   {}
set ::estimated {}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The isolation clamps are the UPF's cells and stay as placed.
set clamps [get_cells -quiet u_iso_clamp*.g_bit*.u_and]
if { [llength $clamps] == 0 } {
  utl::error FLW 1004 "ECO: no isolation clamps found."
}
set_dont_touch $clamps

# Clock edits come first, so that the data paths are repaired against the
# clock arrivals that will be routed.
source $::flow_dir/port_clock.tcl

# The edited clock nets are routed globally. The repair commands stop on the
# estimator's record of nets edited by hand (EST-0104), which only a full
# estimate clears, so the extraction is read again after it, the new nets
# that the clock edits listed in ::estimated are estimated from placement,
# and the repair's source is set again.
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_repair_in.spef
}
foreach name [lsort -unique $::estimated] {
  set net [sta::find_net $name]
  if { $net ne "NULL" && $net ne "" } {
    est::estimate_parasitic_net $net
  }
}
est::estimate_parasitics_cmd detailed_routing ""
report_step "clocks edited"
port_skew "clocks edited"
clock_pin_slews "clocks edited"

# Slew and capacitance, with no margin: the pins over a limit are few now,
# and a margin of 10 on T07 buffered 568 nets in the row under the slices.
repair_design
report_step "slew repaired"

# Flat timing counts the port budgets from the mean arrival over the slices'
# registers as well, about 60 ps later than the top's own, and each scan input
# reaches its slice's first scan flop through an input hold cell. The scan
# inputs are therefore repaired 100 ps tighter than the constraints hold
# them, in this session only.
# Buffer removal is skipped, since the incremental global route lost a net
# that it merged (GRT-0013). Pin swaps and clones are skipped in both
# repairs, since they change a net's pins on a cell that neither moves nor
# changes, which the router's list of changed nets would miss.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max [expr { $port_budget + 100 }] $scan_inputs

# Scan input repeaters
# The setup repair does not buffer a long wire with one load, and the scan
# inputs reach the far slices on such wires (a 123 ps segment on scan_in[17]
# in run T12). Each such net on a scan input path under the tightened budget
# gets a repeater every repeater_spacing on the line from its driver to its
# load, and the repair then sizes them.
set repeater_spacing 80.0
set repeater_cell    BUFx6f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
proc top_port { pin } {
  return [get_ports -quiet [get_full_name $pin]]
}
proc pin_xy { pin } {
  if { [llength [top_port $pin]] } {
    set box [[sta::sta_to_db_port [top_port $pin]] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}
set long_nets [dict create]
foreach path [find_timing_paths -path_delay max -from $scan_inputs -group_path_count 200 -slack_max 0] {
  set driver ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "input" || [llength [top_port $pin]] } {
      set driver $pin
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $driver eq "" || [llength $net] != 1 || [dict exists $long_nets [get_full_name $net]] ||
         [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1 ||
         [[sta::sta_to_db_net $net] isDoNotTouch] } {
      continue
    }
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $pin] x1 y1
    set length [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) }]
    if { $length > $repeater_spacing } {
      dict set long_nets [get_full_name $net] [list $x0 $y0 $x1 $y1 $length]
    }
  }
}
set repeaters 0
dict for {name line} $long_nets {
  lassign $line x0 y0 x1 y1 length
  set count [expr { int($length / $repeater_spacing) }]
  for { set i $count } { $i >= 1 } { incr i -1 } {
    set fraction [expr { double($i) / ($count + 1) }]
    set x [expr { ($x0 + ($x1 - $x0) * $fraction) / double($dbu) }]
    set y [expr { ($y0 + ($y1 - $y0) * $fraction) / double($dbu) }]
    incr repeaters
    insert_buffer -buffer_cell $repeater_cell -net [get_nets $name] -location [list $x $y] \
      -buffer_name scan_repeater$repeaters -net_name scan_repeater${repeaters}_net
  }
}
utl::info FLW 1006 "ECO: $repeaters repeaters on [dict size $long_nets] scan input nets."
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
set_input_delay {*}$outside -max $port_budget $scan_inputs
report_step "setup repaired"

# The flow's mode leaves scan_en free, so the shift paths are repaired with
# the functional ones. The margin covers the new wires, which are estimated
# here from their global routes.
set hold_margin $::env(TOP_ECO_REPAIR_HOLD_MARGIN)
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
set_dont_use $hold_cells
report_step "hold repaired"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# A cell that only changed threshold keeps its outline and pins, so it stays
# in place. Only new
# and resized cells move, and new ones get a site of padding on each side,
# since a new cell abutting an old one left the old one's SE pin without an
# access point for the detailed router (DRT-1231).
proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set db [ord::get_db]
set locked {}
set moving {}
set padded {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { ![dict exists $::layout_before $name] } {
    lappend moving $name
    lappend padded $name
    continue
  }
  lassign [dict get $::layout_before $name] old_master old_location
  set master [$inst getMaster]
  if { $old_master ne [$master getName] } {
    set old [$db findMaster $old_master]
    if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] ||
         [pin_shapes $old] ne [pin_shapes $master] } {
      lappend moving $name
      continue
    }
    dict set ::layout_before $name [list [$master getName] $old_location]
    incr swapped
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
utl::info FLW 1005 "ECO: [llength $moving] new or resized cells to legalize, $swapped threshold swaps kept in place."
set cells [get_cells -quiet $padded]
if { [llength $cells] } {
  set_placement_padding -instances $cells -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The moved cells' nets are estimated again before the figures.
foreach name $moving {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

report_step "legalized"
port_skew "legalized"
clock_pin_slews "legalized"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_count 3 -format full_clock_expanded -fields {cap slew} -digits 1
report_checks -path_delay min -group_count 3 -format full_clock_expanded -fields {cap slew} -digits 1

# ----------------------------------------------------------------------------
# Placed result
# ----------------------------------------------------------------------------

# The router on only the changed nets did not finish this stage's edits in
# run T13 (11,895 and 1,880 markers after its first two iterations, then
# DRT-1231 on a pin without an access point), as it did not finish the first
# ECO rounds' (run T08b). The stage therefore ends at its global route, whose
# congestion report judges the placement, and the whole top is routed again
# from it (reroute.tcl, in the repair_route variant).
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/6_eco_repair_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/6_eco_repair.odb
file copy -force $::env(RESULTS_DIR)/6_eco_repair_in.sdc $::env(RESULTS_DIR)/6_eco_repair.sdc
