# ============================================================================
# grt_repair.tcl  Repair after the top's global route
# ============================================================================

# The flow's global route stage repairs timing and then legalizes the new
# cells and routes their nets again, and its figures are taken after that.
# In run T07 this left setup at -68.8 ps at SS, on the reset's fanout from
# rst_n, against +29.9 ps when the repair ended, and 21 pins over the slew
# limit, most of them inputs of new hold buffers. This step repairs slew and
# setup once more on the global routes of that result and legalizes again.
#
# The trunk, H and tap nets of the designed clock tree are long: on the
# stage's layers the H arm to the east slice gates reached clock_h_east with a
# 453 ps edge. Clock nets are given M4 to M7 here, whose resistance per um is
# a half to a quarter of M2's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_flow.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
if { [info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne "" } {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc report_step { label } {
  estimate_parasitics -global_routing
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set slews [sta::max_slew_violation_count]
  utl::info FLW 730 [format "Global route repair, %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew pins." \
    $label $setup $hold $slews]
  return $setup
}

# ----------------------------------------------------------------------------
# Clock nets on the upper layers
# ----------------------------------------------------------------------------

# The global routes that the database keeps cannot serve the repair here
# (EST-0104 once a net changes), so the top is routed globally afresh, with
# the clock nets on M4 to M7 and the signal layers and adjustments that the
# floorplan stage set.
set_routing_layers -clock M4-M7
set access_args {}
if { [info exists ::env(VIA_IN_PIN_MIN_LAYER)] } { lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if { [info exists ::env(VIA_IN_PIN_MAX_LAYER)] } { lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
pin_access {*}$access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
report_step "routed again with the clock nets on M4 to M7"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# As in the flow's own stage: each repair on the global routes, then the
# legalization of its cells and the routing of the nets that it changed.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
proc legalize { report } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
}
repair_design_helper
legalize congestion_post_grt_repair_design.rpt
report_step "slew repaired"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_last_gasp -verbose
set freed [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $freed
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $freed
legalize congestion_post_grt_repair_timing.rpt
check_placement -verbose
source $::env(PROJECT_FLOW)/connect_supplies.tcl

set setup [report_step "after"]
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
