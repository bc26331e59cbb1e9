# ============================================================================
# eco_drc.tcl  Routing again of the second ECO round's marked nets
# ============================================================================

# The second round (eco.tcl) routes its changed nets in two router
# iterations, which left markers on some of its own nets (229 rule markers at
# sign-off in run T08b, 52 of them shorts). This stage changes no cell and no
# net: in a session of its own it destroys the wires of the nets that the
# round wrote beside its report (TOP_ECO_PRIOR_NETS) and routes them again,
# in TOP_ECO_DRC_END_ITER + 1 router iterations (default 2). Left to work on
# the markers with the wires in place, the router cleared 124 of 1,190 in its
# 0th iteration, none in its 1st, and stopped in its 2nd with DRT-1231 on
# u_rd_port.queue[0][26]$_DFFE_PP_/SI, the pin where an earlier attempt of
# the first round had stopped in its 2nd iteration too.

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

source $::flow_dir/eco_route.tcl
set nets [eco_prior_nets]
eco_destroy_wires $nets
set end_iter [expr { [info exists ::env(TOP_ECO_DRC_END_ITER)] ? $::env(TOP_ECO_DRC_END_ITER) : 1 }]
set report $::env(REPORTS_DIR)/6_eco_drc_drc.rpt
detailed_route -output_drc $report -droute_end_iter $end_iter -drc_report_iter_step 1 -verbose 1
eco_marker_summary $report $nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_drc_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
