# ============================================================================
# eco_vt.tcl  Threshold swaps on the rerouted top
# ============================================================================

set ::flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_vt_in.odb 6_eco_vt_in.sdc

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

# Each corner reads its own copy of the extraction. A single read for both
# corners put the fast corner's clock 9 ps earlier at the ports' reference
# register.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_vt_in.spef
}

# The port delays count from the registers' mean clock arrival, which the
# constraints take when they are read, so they follow the parasitics. No
# parasitics are estimated, since no wire changes and every swapped cell's
# nets keep their extracted values.
# TOP_ECO_VT_SDC, when set, lists the constraint files to read in its place,
# with SIGNOFF_MODE naming the mode (signoff_vt variant: func as sign-off
# times it, with the functional modes' exceptions).
set ::clock_tree_built 1
if { [info exists ::env(TOP_ECO_VT_SDC)] && $::env(TOP_ECO_VT_SDC) ne "" } {
  foreach file $::env(TOP_ECO_VT_SDC) {
    source $file
  }
} else {
  source $::env(TOP_SDC_FILE)
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# A cell of another threshold has the same outline and pins, so the routing
# stands and only the GDS is written again. Each pass moves every driver on
# the paths under the margin one threshold faster, R to L or L to SL. The
# flow's extraction read T08b 12 ps better than sign-off, hence the margin.
# A driver whose output has less hold slack than the floor stays, since the
# swap takes its delay off the hold paths through it too. The isolation
# clamps are kept as the UPF places them.
set margin     20.0
set hold_floor 20.0
set faster     {R L L SL}
set swapped_pins [dict create]
for { set pass 1 } { $pass <= 10 } { incr pass } {
  # The paths and hold slacks go stale once a cell changes, so both are read
  # first. The hold slacks wait until every path is walked, since reading one
  # in between crashed the session in PathExpanded.
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" } {
        dict set drivers $pin 0
      }
    }
  }
  foreach pin [dict keys $drivers] {
    dict set drivers $pin [get_property $pin slack_min]
  }

  set changed 0
  set held 0
  dict for {pin hold_slack} $drivers {
    set inst [get_cells -of_objects $pin]
    if { [[sta::sta_to_db_inst $inst] isDoNotTouch] } {
      continue
    }
    set master [get_property $inst ref_name]
    if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour] } {
      continue
    }
    set target [get_lib_cells -quiet */${stem}[dict get $faster $flavour]]
    if { [llength $target] == 0 } {
      continue
    }
    if { $hold_slack < $hold_floor } {
      incr held
      continue
    }
    replace_cell $inst [lindex $target 0]
    dict set swapped_pins $pin 1
    incr changed
  }

  # The incremental update after replace_cell dropped required times, and the
  # first pass read setup WNS -886.9 ps (the bare arrival) at an endpoint whose
  # path had +540.6 ps. Each pass is therefore timed again in full.
  sta::delays_invalid
  set worst [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set total [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
  utl::info FLW 791 [format "ECO: pass %d, %d cells one threshold faster, %d held for hold, setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps." \
    $pass $changed $held $worst $total $hold]
  if { $changed == 0 || $worst >= $margin } {
    break
  }
}

# Slew passes
#
# The reroute draws some nets longer than the repair before it judged, and the
# drivers over the slew limit there are small cells with wide setup and hold
# slack. Each pass moves the driver of every net over the limit at any corner
# one threshold faster. The hold passes below leave these drivers alone.
proc slew_violators {} {
  set pins {}
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
        lappend pins $name
      }
    }
  }
  set pins [lsort -unique $pins]
  if { [sta::max_slew_violation_count] > 0 && [llength $pins] == 0 } {
    utl::error FLW 797 "ECO: slew violations counted but none read from the report."
  }
  return $pins
}

set slew_fixed [dict create]
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set violators [slew_violators]
  if { [llength $violators] == 0 } {
    break
  }
  set drivers [dict create]
  foreach name $violators {
    set load [get_pins -quiet $name]
    if { [llength $load] == 0 } {
      utl::warn FLW 799 "ECO: slew violation at $name, which is not a cell pin, left as it is."
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set changed 0
  set held 0
  dict for {name pin} $drivers {
    set inst [get_cells -of_objects $pin]
    if { [[sta::sta_to_db_inst $inst] isDoNotTouch] } {
      continue
    }
    if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} [get_property $inst ref_name] -> stem flavour] } {
      continue
    }
    set target [get_lib_cells -quiet */${stem}[dict get $faster $flavour]]
    if { [llength $target] == 0 } {
      continue
    }
    if { [get_property $pin slack_min] < $hold_floor } {
      incr held
      continue
    }
    replace_cell $inst [lindex $target 0]
    dict set swapped_pins $pin 1
    dict set slew_fixed [get_full_name $inst] 1
    incr changed
  }
  sta::delays_invalid
  utl::info FLW 798 [format "ECO: slew pass %d, %d pins over the limit, %d drivers one threshold faster, %d held for hold, %d pins left, setup WNS %.2f ps, hold WNS %.2f ps." \
    $pass [llength $violators] $changed $held [llength [slew_violators]] \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
  if { $changed == 0 } {
    break
  }
}

# Hold passes
#
# The reroute moves every wire, and T06b read hold at FF 28 ps worse at
# sign-off than at global route. New hold buffers would need new wires, so a
# driver on the hold paths under hold_target whose setup slack is above
# setup_floor moves one threshold slower instead (SL to L, L to R). An RVT
# driver has no slower cell and stays.
set hold_target [expr { [info exists ::env(TOP_ECO_VT_HOLD_TARGET)] ? $::env(TOP_ECO_VT_HOLD_TARGET) : 5.0 }]
set setup_floor 40.0
set slower      {SL L L R}
for { set pass 1 } { $pass <= 5 } { incr pass } {
  if { [sta::worst_slack_cmd min] * 1e12 >= $hold_target } {
    break
  }
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max $hold_target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" } {
        dict set drivers $pin 0
      }
    }
  }
  foreach pin [dict keys $drivers] {
    dict set drivers $pin [get_property $pin slack_max]
  }

  set changed 0
  dict for {pin setup_slack} $drivers {
    set inst [get_cells -of_objects $pin]
    if { [[sta::sta_to_db_inst $inst] isDoNotTouch] || [dict exists $slew_fixed [get_full_name $inst]] } {
      continue
    }
    if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property $inst ref_name] -> stem flavour] } {
      continue
    }
    if { $setup_slack eq "" || $setup_slack < $setup_floor } {
      continue
    }
    set target [get_lib_cells -quiet */${stem}[dict get $slower $flavour]]
    if { [llength $target] == 0 } {
      continue
    }
    replace_cell $inst [lindex $target 0]
    dict set swapped_pins $pin 1
    incr changed
  }

  sta::delays_invalid
  utl::info FLW 796 [format "ECO: hold pass %d, %d cells one threshold slower, setup WNS %.2f ps, hold WNS %.2f ps." \
    $pass $changed [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
  if { $changed == 0 } {
    break
  }
}

# Parasitics kept
dict for {pin unused} $swapped_pins {
  foreach corner $::env(CORNERS) {
    if { ![sta::parasitics_annotated $pin [sta::find_scene $corner]] } {
      utl::error FLW 790 "ECO: [get_full_name $pin] lost its extracted parasitics at $corner."
    }
  }
}

# ----------------------------------------------------------------------------
# Layout kept
# ----------------------------------------------------------------------------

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

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    utl::error FLW 792 "ECO: $name was added."
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if { $old eq $new } {
    continue
  }
  if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
       [pin_shapes $old] ne [pin_shapes $new] } {
    utl::error FLW 793 "ECO: $name went from [$old getName] to [$new getName], which changes its layout."
  }
  incr swapped
}
if { [llength [$block getInsts]] != [dict size $before] } {
  utl::error FLW 794 "ECO: the number of cells changed."
}
utl::info FLW 795 "ECO: $swapped cells swapped to another threshold."

report_worst_slack -max
report_worst_slack -min
report_tns

source $::flow_dir/bank_via_clear.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_vt_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
