# ============================================================================
# eco_drc.tcl  Further detailed routing of the second ECO round's result
# ============================================================================

# The second round (eco.tcl) routes its changed nets in two router
# iterations, which clear neither the router's baseline markers on nets that
# no round touched nor, after a repair of a few hundred cells in the strip,
# all of the round's own. This stage changes no cell and no net: it reads the
# second round's final database in a session of its own and lets the router
# work on every marker for TOP_ECO_DRC_END_ITER more iterations (counted from
# 0 again), on the global routes that the database keeps.

set ::flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_drc_in.odb 6_eco_drc_in.sdc

remove_fillers
if { [info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne "" } {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_routing_layers -clock M4-M7

set end_iter [expr { [info exists ::env(TOP_ECO_DRC_END_ITER)] ? $::env(TOP_ECO_DRC_END_ITER) : 4 }]
set report $::env(REPORTS_DIR)/6_eco_drc_drc.rpt
detailed_route -output_drc $report -droute_end_iter $end_iter -drc_report_iter_step 1 -verbose 1

# The markers on the nets that the second round routed and left marked are
# counted apart from the rest.
source $::flow_dir/eco_route.tcl
set channel [open $::env(TOP_ECO_PRIOR_NETS)]
set nets {}
foreach name [split [string trim [read $channel]] "\n"] {
  set net [[ord::get_db_block] findNet $name]
  if { $name ne "" && $net ne "NULL" } {
    lappend nets $net
  }
}
close $channel
eco_marker_summary $report $nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_drc_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
