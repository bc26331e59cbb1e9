# ============================================================================
# eco.tcl  Timing repair on the routed slice
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
report_worst_slack -max
report_worst_slack -min


# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The repair commands keep a parasitics source of their own, which read_spef
# does not set: without one they judge every changed net by wire load models
# (EST-0027), which this platform leaves empty. The detailed routing source
# keeps the extracted parasitics of the nets left alone and estimates a
# changed net from its global route, loaded from the guides in the database.
if {![grt::have_routes]} {
  utl::error FLW 961 "ECO: the routed slice carries no global routes."
}
est::estimate_parasitics_cmd detailed_routing ""
if {![est::have_estimated_parasitics]} {
  utl::error FLW 962 "ECO: no parasitics source for repair."
}

# Run S05 left 66 pins at SS up to 0.387 ns against 0.32 ns, and one register
# clock pin at 71 ps against 60 ps at TT.
repair_clock_nets
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_last_gasp
set freed [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $freed

# Shift hold, with scan_en free as shift signs it off. The session times func,
# where the enable's long tree reads hundreds of ps short of setup against the
# 1 GHz clock, and repair_timing would then refuse hold buffers on it. Its
# setup is timed in shift at 10 ns, so the session sets it aside, and the
# enable is held at 0 again right after.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $freed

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
# again; the rest of the routing stays. The whole slice took about as long
# to route again as the route stage, and the stall of the earlier attempt
# that kept the old wires (near 600 violations after 16 iterations, S06)
# followed a repair on empty wire load models, which changed many more
# cells than a repair on the extracted parasitics does.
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
utl::info FLW 960 "ECO: [dict size $touched] nets with changed pins."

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

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
