# ============================================================================
# eco_delay.tcl  Delay cells on port paths, on the extracted slice
# ============================================================================

# The fifth ECO round. The fourth round chose the delay cells on the fill
# ports' paths on parasitics estimated from a global route, and the estimate
# was short by up to about 100 ps on a chain of two delay cells: each delay
# cell is weak, so its delay follows the wire that it drives and the edge
# that it gets (run S10, fourth round: setup -89.3 ps at SS on
# fill_data[292], 82 port endpoints under 10 ps of setup, on its extraction).
# This round makes the same choice (port_delay.tcl) on the extracted
# parasitics, which a change of cell alone leaves valid, then repairs hold
# with the flow's margin as the first round does, and routes the changed
# nets again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_delay_in.odb 6_eco_delay_in.sdc
source [file join [file dirname [file normalize [info script]]] port_delay.tcl]

set setup_margin 10.0
set hold_margin  $::env(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_delay_in.spef
}
set_cmd_units -time ps
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set freed [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $freed

# The edge limit is the slew round's: 80% of the library's 320 ps.
set changed [repair_port_delays $setup_margin $hold_margin 256.0]
utl::info FLW 1425 "ECO: $changed delay cells changed on port paths."
report_worst_slack -max
report_worst_slack -min

# Setup by sizing alone, and hold, as in the first round. In the fourth round
# the clock gate's enable joined the port's net, which slowed the port's other
# path (fill_valid to u_fill_queue.line_valid, -1.6 ps on the extraction). The
# repair keeps a parasitics source of its own, which estimates a net that it
# changes from its global route. No buffer is removed or added for setup, so
# that the delay cells stay.
remove_fillers
global_route -start_incremental
if {![grt::have_routes]} {
  utl::error FLW 1426 "ECO: the routed slice carries no global routes."
}
est::estimate_parasitics_cmd detailed_routing ""
repair_timing -setup -setup_margin 5 -sequence sizeup,swap,vt_swap -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
set_dont_use $freed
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
utl::info FLW 1427 "ECO: [dict size $touched] nets with changed pins."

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

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_delay_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_delay_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
