# ============================================================================
# eco_signoff.tcl  Placement ECO on the final top, in the sign-off modes
# ============================================================================

# The trim stage's result (run T15) left setup misses on the reset paths into
# the coalescer's port registers and pins over the slew limit at every corner,
# on nets that the whole reroute drew longer than the trim stage had judged.
# This stage repairs them on the routed top and its extraction, timed in func
# as sign-off times it, and ends at its global route. Routing only the nets
# of changed cells again did not work: the router stops on DRT-1231 at pins
# of nets that no edit touched, on T15 unchanged too (run T16). The whole top
# is therefore routed again from this stage's placement (reroute.tcl, in the
# signoff_route variant) and its thresholds swapped (eco_vt.tcl, in the
# signoff_vt variant). The margins are wider than the first trial's (10 ps,
# 10 percent), since every wire is drawn again after the repair.
#
# A second round runs this script on the first round's final layout (run
# T17) in the eco_final, final_route and final_vt variants, with a wider
# slew and capacitance margin (flow/txp_top/top.mk, "Sign-off ECO, second
# round").

set ::flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_signoff_in.odb 6_eco_signoff_in.sdc

set block [ord::get_db_block]

# Margins, from the stage's digest (flow/txp_top/top.mk).
set slew_margin  $::env(TOP_ECO_SIGNOFF_SLEW_MARGIN)
set setup_margin $::env(TOP_ECO_SIGNOFF_SETUP_MARGIN)
set hold_margin  $::env(TOP_ECO_SIGNOFF_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

# The flow's own mode leaves scan_en free and times the scan inputs at the
# functional budget. This stage times func as sign-off does, with the
# functional modes' exceptions. Hold in func covers the scan paths too,
# since every SI arc is timed whatever scan_en holds.
proc read_extraction {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_signoff_in.spef
  }
}
read_extraction
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
foreach file $::env(TOP_ECO_SIGNOFF_SDC) {
  source $file
}
set_propagated_clock [all_clocks]
read_extraction
if { [info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne "" } {
  set_dont_use $::env(DONT_USE_CELLS)
}

source $::flow_dir/clock_measure.tcl

proc report_step { label } {
  sta::delays_invalid
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set tns [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
  utl::info FLW 1301 [format "Sign-off ECO, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew pins." \
    $label $setup $tns $hold [sta::max_slew_violation_count]]
}
report_step "as routed"
port_skew "as routed"
clock_pin_slews "as routed"

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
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
  utl::error FLW 1302 "Sign-off ECO: the routed top carries no global routes."
}
global_route -start_incremental

# The detailed routing source keeps the extraction of every net left alone
# and estimates a changed net from its global route.
est::estimate_parasitics_cmd detailed_routing ""
if { ![est::have_estimated_parasitics] } {
  utl::error FLW 1303 "Sign-off ECO: no parasitics source for repair."
}

# The isolation clamps are the UPF's cells and stay as placed, and so do
# their input nets: each slice output's net to its clamp, and the isolation
# enables, on which a repair buffer cannot be put before a clamp.
set clamps [get_cells -quiet u_iso_clamp*.g_bit*.u_and]
if { [llength $clamps] == 0 } {
  utl::error FLW 1304 "Sign-off ECO: no isolation clamps found."
}
set_dont_touch $clamps
set_dont_touch [get_nets -of_objects [get_pins -of_objects $clamps -filter "direction == input"]]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells move, each with a site of padding on either
# side, since a new cell abutting an old one can leave the old one's pin
# without an access point for the detailed router (DRT-1231, run T13). Their
# nets are estimated again from the legal placement.
proc legalize { label } {
  set block [ord::get_db_block]
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    if { ![dict exists $::before $name] || [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName] } {
      lappend moving $name
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  utl::info FLW 1305 "Sign-off ECO, $label: [llength $moving] new or resized cells to legalize."
  set cells [get_cells -quiet $moving]
  if { [llength $cells] } {
    set_placement_padding -instances $cells -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  foreach name $moving {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
    }
  }
  report_step $label
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
proc repair_paths { label } {
  repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning
  report_step "$label, setup repaired"
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin -skip_pin_swap -skip_gate_cloning
  set_dont_use $::hold_cells
  report_step "$label, hold repaired"
}

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
report_step "slew repaired"
repair_paths "first pass"

# Legalization moves the new cells off the spots that the repair timed, which
# cost up to 16 ps on the isolation paths in a trial, so the paths are
# repaired once more on the legal placement. Slew is repaired there too,
# since in the second round's first session u_slice3/fill_data[257] read
# 325 ps against 320 ps after a legalization that moved new cells by up to
# 8 um.
legalize "first pass legalized"
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
report_step "second pass, slew repaired"
repair_paths "second pass"
legalize "legalized"

port_skew "legalized"
clock_pin_slews "legalized"
foreach corner $::env(CORNERS) {
  report_check_types -max_slew -max_capacitance -violators -corner $corner
}
report_checks -path_delay max -group_count 3 -format full_clock_expanded -fields {cap slew} -digits 1
report_checks -path_delay min -group_count 3 -format full_clock_expanded -fields {cap slew} -digits 1

# ----------------------------------------------------------------------------
# Placed result
# ----------------------------------------------------------------------------

# The global route fails on overflow by itself, since congestion is not
# allowed here; its report names the placement's hot spots for a look.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_signoff_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/6_eco_signoff.odb
file copy -force $::env(RESULTS_DIR)/6_eco_signoff_in.sdc $::env(RESULTS_DIR)/6_eco_signoff.sdc
