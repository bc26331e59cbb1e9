# ============================================================================
# eco.tcl  Timing repair on the routed top
# ============================================================================

# The second ECO round, on the extraction of the first (eco_clock.tcl). Run
# T07 left setup -23.1 ps in the coalescer, hold -13.0 ps at FF into the
# slices and shift setup -5.5 ps on the isolation enable, and the slice views'
# edge limit at their pins showed 1,320 pins over it, on the fill bus above
# all. The repair runs on the extracted parasitics, and only the changed nets
# are routed again.

set ::flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which the
# constraints take when they are read, so the parasitics come first, and are
# read again after the constraints' loads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
if { [info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne "" } {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc report_step { label } {
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set tns [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 740 [format "ECO, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance pins." \
    $label $setup $tns $hold $slews $caps]
}
report_step "as routed"

# ----------------------------------------------------------------------------
# Clock measurements
# ----------------------------------------------------------------------------

# The midpoint of a pin's early and late arrival of the rising edge at the
# slow corner, in ps, which takes the derates out. The pin properties would
# take the early arrival from the fast corner.
set ::slow_corner [lindex $::env(CORNERS) 0]
proc arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) } [$path tag] -> corner] && $corner eq $::slow_corner } {
        dict lappend times $side [expr { [$path arrival] * 1e12 }]
      }
    }
    $paths finish
  }
  if { ![dict exists $times min] || ![dict exists $times max] } {
    utl::error FLW 755 "ECO: [get_full_name $pin] has no clock arrival at $::slow_corner."
  }
  return [expr { ([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2.0 }]
}

# Registers on port paths are those that an input other than the clock and
# the test inputs reaches, or that reach an output, with no register between.
# The test inputs are held by case analysis in func.
proc port_registers {} {
  set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [lsearch -exact $test_inputs $port] < 0 } {
      lappend inputs $port
    }
  }
  set ends [get_fanout -from $inputs -endpoints_only -only_cells -flat -trace_arcs timing]
  set starts [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat -trace_arcs timing]
  set registers [dict create]
  foreach cell [concat $ends $starts] {
    if { ![regexp {^(SDF|DFF)} [get_property $cell ref_name]] } {
      continue
    }
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if { [llength $pin] == 1 } {
      dict set registers [get_full_name $pin] $pin
    }
  }
  return [dict values $registers]
}

proc port_skew { label } {
  set pins [port_registers]
  set times [lmap pin $pins { arrival $pin }]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set over 0
  set worst 0.0
  foreach time $times {
    set offset [expr { abs($time - $mean) }]
    if { $offset > $::port_window } {
      incr over
    }
    set worst [expr { max($worst, $offset) }]
  }
  utl::info FLW 741 [format "ECO, %s: %d port registers, mean %.1f ps, worst offset %.1f ps, %d beyond %.0f ps." \
    $label [llength $pins] $mean $worst $over $::port_window]
  return [list $pins $mean]
}

# Sign-off holds the port registers within 50 ps of their mean at every
# corner. The fast corner's spread is about three quarters of the slow one's,
# so 40 ps at SS leaves room.
set ::port_window 40.0

proc clock_pin_slews { label } {
  set over 0
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $::clock_slew_threshold } {
      incr over
    }
    if { $slew ne "" } {
      set worst [expr { max($worst, $slew) }]
    }
  }
  utl::info FLW 742 [format "ECO, %s: worst register clock pin slew %.1f ps at SS, %d pins over %.0f ps." \
    $label $worst $over $::clock_slew_threshold]
}

# Sign-off's clock pin slew limit is 60 ps at TT. The long leaf wires that
# break it read about the same at SS, so the slow corner is judged at 50 ps.
set ::clock_slew_threshold 50.0

port_skew "as routed"
clock_pin_slews "as routed"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

set ::before [dict create]
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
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
  utl::error FLW 743 "ECO: the routed top carries no global routes."
}
global_route -start_incremental

# The repair commands keep a parasitics source of their own, which read_spef
# does not set. The detailed routing source keeps the extracted parasitics of
# the nets left alone and estimates a changed net from its global route.
est::estimate_parasitics_cmd detailed_routing ""
if { ![est::have_estimated_parasitics] } {
  utl::error FLW 744 "ECO: no parasitics source for repair."
}
set ::rewired {}

# Only new and resized cells move in legalization, with a site of padding on
# each side, since a new cell abutting an old one left the old one's SE pin
# without an access point for the detailed router (DRT-1231).
proc legalize {} {
  set locked {}
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $::before $name] &&
         [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName] &&
         [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      lappend moving [$inst getName]
    }
  }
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
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The isolation clamps are the UPF's cells and stay as placed.
set clamps [get_cells -quiet u_iso_clamp*.g_bit*.u_and]
if { [llength $clamps] == 0 } {
  utl::error FLW 758 "ECO: no isolation clamps found."
}
set_dont_touch $clamps
utl::info FLW 757 "ECO: [llength $clamps] isolation clamps kept."

# The slice views limit the edge at every slice pin to 320 ps, which the
# fill bus broke on most of its pins in run T07. Repaired here by buffering,
# it took 1,054 buffers on 568 nets in the row under the slices, the die's
# most crowded: the incremental global route overflowed there and the
# detailed router met 21,160 markers by half of its 0th iteration. The slew
# repair therefore stays off (TOP_ECO_SLEW = 0) until it can be done by
# sizing the drivers or with room in that row, and the fill bus's edges stay
# an open miss.
if { [info exists ::env(TOP_ECO_SLEW)] && $::env(TOP_ECO_SLEW) } {
  repair_design -slew_margin 10 -cap_margin 10
  report_step "slew repaired"
}
repair_timing -setup -setup_margin 10 -skip_last_gasp
report_step "setup repaired"

# In shift the power handshake input reaches the isolation enable, which
# func holds off with test_mode at 0. Its path is bounded to one period in
# both modes, so it is repaired here with test_mode and scan_en at 1.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -skip_last_gasp
report_step "shift setup repaired"
set_case_analysis 0 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

set freed [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $freed
repair_timing -hold -hold_margin 15
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 15
unset_case_analysis [get_ports scan_en]
set_dont_use $freed
report_step "hold repaired"

legalize
report_step "legalized"
port_skew "legalized"
clock_pin_slews "legalized"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_count 3 -format full_clock_expanded -fields {cap slew} -digits 1
report_checks -path_delay min -group_count 3 -format full_clock_expanded -fields {cap slew} -digits 1

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

# With the slew repair, the incremental global route ended with overflow
# (GRT-0116) in the row under the slices. Any overflow is left to the
# detailed router, whose markers on the round's nets are counted.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
source $::flow_dir/eco_route.tcl
eco_route $::env(REPORTS_DIR)/6_eco_drc.rpt $::before $::rewired

# The M8 and M9 mesh of the floorplan left 8.69% of drop on VDD_SW in run
# T07. It is drawn again here, over routing that stays on M7 and below.
source $::flow_dir/pdn_eco.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
