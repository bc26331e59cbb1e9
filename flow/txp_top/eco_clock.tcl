# ============================================================================
# eco_clock.tcl  Clock tree repair on the routed top
# ============================================================================

# The first of two ECO rounds on the routed top. In run T07 the detailed
# router had taken each H arm round the congested row under the slices
# (230 um of wire for 103 um of distance to the east, a 346 ps edge at the
# east arm buffer), so the slices were clocked 84 to 103 ps after the top's
# registers. Port registers spread 94.9 ps against 50 ps, and 37 register
# clock pins far from their leaf buffers broke the clock slew limit. This
# round mends the tree on the extracted parasitics and routes only the nets
# that it changed; the second round (eco.tcl) repairs timing on the new
# extraction.

set ::flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_clock_in.odb 6_eco_clock_in.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which the
# constraints take when they are read, so the parasitics come first, and are
# read again after the constraints' loads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_clock_in.spef
}
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_clock_in.spef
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
# As in the global route step: clock nets on M4 to M7.
set_routing_layers -clock M4-M7
if { ![grt::have_routes] } {
  utl::error FLW 743 "ECO: the routed top carries no global routes."
}
global_route -start_incremental

# The detailed routing source keeps the extracted parasitics of the nets
# left alone and estimates a changed net from its global route.
est::estimate_parasitics_cmd detailed_routing ""

# Nets whose pins are moved by hand, for the router.
set ::rewired {}
proc reconnect { iterm net } {
  lappend ::rewired [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
}

proc new_buffer { master name input x y } {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $output setSigType [$input getSigType]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  lappend ::rewired [$input getName] [$output getName]
  return $buffer
}

# ----------------------------------------------------------------------------
# H arms
# ----------------------------------------------------------------------------

# Each arm of the H gets a repeater of the arm buffer's size halfway along
# it, so that neither half needs the long detour. Both arms get one, so the
# H stays symmetric.
set center [$block findInst clock_h_center]
set center_out [[$center findITerm Y] getNet]
foreach side {east west} {
  set arm [$block findInst clock_h_$side]
  if { $arm eq "NULL" } {
    utl::error FLW 745 "ECO: no H arm buffer clock_h_$side."
  }
  if { [$block findInst clock_h_${side}_repeater] ne "NULL" } {
    continue
  }
  lassign [$center getLocation] center_x center_y
  lassign [$arm getLocation] arm_x arm_y
  set repeater [new_buffer [$arm getMaster] clock_h_${side}_repeater $center_out \
                  [expr { ($center_x + $arm_x) / 2 }] [expr { ($center_y + $arm_y) / 2 }]]
  reconnect [$arm findITerm A] [[$repeater findITerm Y] getNet]
  utl::info FLW 746 "ECO: repeater [$repeater getName] on the H's $side arm."
}

# ----------------------------------------------------------------------------
# Leaf clones
# ----------------------------------------------------------------------------

# Only registers are cloned for: the slice clock gates hang on the H, whose
# arms are balanced as a whole.
# A register far from its leaf buffer gets that buffer's edge after a long
# wire (u_coalescer.tag_units[63][1], 24.7 ps of wire and an 87.6 ps edge at
# SS). The far registers of each such leaf, clustered within 20 um, get a
# clone of the leaf buffer beside them on the leaf buffer's own input net,
# so they stay at the leaf's depth of the tree.
#
# Clones and port register moves reconnect the clock pins of placed
# registers. Every routing attempt of this round stopped with DRT-1231, which
# was traced to a wire stub in T07 itself (eco_route.tcl), not to the edits.
# The two edits stay behind TOP_ECO_SINKS, which the flow leaves at 0, until
# a round with the repeaters alone has routed.
set ::sink_edits [expr { [info exists ::env(TOP_ECO_SINKS)] && $::env(TOP_ECO_SINKS) }]
if { $::sink_edits } {
  set cluster_span [expr { 20 * $dbu }]
  set far [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $::clock_slew_threshold } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] ||
         [regexp {^clock_(h|trunk|tap)} [[$driver getInst] getName]] } {
      utl::warn FLW 747 "ECO: [get_full_name $pin] at [format %.1f $slew] ps has no leaf buffer."
      continue
    }
    dict lappend far [[$driver getInst] getName] $iterm
  }
  set clones 0
  dict for {leaf_name iterms} $far {
    set leaf [$block findInst $leaf_name]
    set clusters {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set placed 0
      for { set index 0 } { $index < [llength $clusters] } { incr index } {
        lassign [lindex $clusters $index 0] first_x first_y
        if { abs($x - $first_x) <= $cluster_span && abs($y - $first_y) <= $cluster_span } {
          lset clusters $index [concat [lindex $clusters $index] [list [list $x $y $iterm]]]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend clusters [list [list $x $y $iterm]]
      }
    }
    foreach cluster $clusters {
      set xs [lmap point $cluster { lindex $point 0 }]
      set ys [lmap point $cluster { lindex $point 1 }]
      set clone [new_buffer [$leaf getMaster] clock_clone[incr clones] [[$leaf findITerm A] getNet] \
                   [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
      foreach point $cluster {
        reconnect [lindex $point 2] [[$clone findITerm Y] getNet]
      }
    }
  }
  utl::info FLW 748 "ECO: $clones leaf clones for [tcl::mathop::+ 0 {*}[lmap list [dict values $far] { llength $list }]] far register clock pins."
}

# ----------------------------------------------------------------------------
# Legalization of the clock cells
# ----------------------------------------------------------------------------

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
legalize

# The changed clock nets are routed globally before their parasitics are read.
global_route -end_incremental
global_route -start_incremental
est::estimate_parasitics_cmd detailed_routing ""
report_step "H repeaters and leaf clones"
port_skew "H repeaters and leaf clones"
clock_pin_slews "H repeaters and leaf clones"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A port register clocked more than the window from the mean moves to the
# sink net of the same clock gate whose registers' mean arrival lies nearest
# the mean, among those whose driver is within 30 um of it.
if { $::sink_edits } {
  set reach [expr { 30 * $dbu }]
  proc gate_of { net } {
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        return ""
      }
      set inst [$driver getInst]
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        return [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  proc sink_nets {} {
    set nets [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      dict lappend nets [$net getName] [arrival $pin]
    }
    set result [dict create]
    dict for {name times} $nets {
      set net [[ord::get_db_block] findNet $name]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      dict lappend result [gate_of $net] [list $net $x $y [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]]
    }
    return $result
  }
  lassign [port_skew "before the port register moves"] pins mean
  set candidates [sink_nets]
  set moved_registers 0

  # A sink net takes at most four moved registers, since the first attempt put
  # 64 on one BUFx8 leaf and broke the clock slew limit on 72 pins.
  set most_added 4
  set added [dict create]
  foreach pin $pins {
    set time [arrival $pin]
    if { abs($time - $mean) <= $::port_window } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set gate [gate_of $net]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    if { ![dict exists $candidates $gate] } {
      utl::warn FLW 754 "ECO: [get_full_name $pin] has no sink nets under its gate."
      continue
    }
    foreach candidate [dict get $candidates $gate] {
      lassign $candidate candidate_net candidate_x candidate_y candidate_time
      if { $candidate_net eq $net || abs($candidate_x - $x) + abs($candidate_y - $y) > $reach ||
           ([dict exists $added [$candidate_net getName]] && [dict get $added [$candidate_net getName]] >= $most_added) } {
        continue
      }
      if { $best eq "" || abs($candidate_time - $mean) < abs([lindex $best 1] - $mean) } {
        set best [list $candidate_net $candidate_time]
      }
    }
    if { $best ne "" && abs([lindex $best 1] - $mean) < abs($time - $mean) - 10.0 } {
      dict incr added [[lindex $best 0] getName]
      reconnect $iterm [lindex $best 0]
      incr moved_registers
      utl::info FLW 749 [format "ECO: %s at %.1f ps moved to %s at %.1f ps." [get_full_name $pin] $time \
        [[lindex $best 0] getName] [lindex $best 1]]
    } else {
      utl::warn FLW 750 [format "ECO: %s at %.1f ps has no nearer sink net within reach." [get_full_name $pin] $time]
    }
  }
  utl::info FLW 751 "ECO: $moved_registers port registers moved."
}
legalize
global_route -end_incremental
global_route -start_incremental
est::estimate_parasitics_cmd detailed_routing ""
report_step "port registers moved"
port_skew "port registers moved"
clock_pin_slews "port registers moved"
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

global_route -end_incremental
source $::flow_dir/eco_route.tcl
eco_route $::env(REPORTS_DIR)/6_eco_clock_drc.rpt $::before $::rewired
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_clock_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
