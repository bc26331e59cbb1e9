# ============================================================================
# eco_hold_vt.tcl  Threshold swaps for hold on the routed slice
# ============================================================================

# The sixth ECO round. After the fifth round's reroute, the flow's report read
# hold -1.7 ps at FF on fill_info[0] to u_fill_queue.line_info[0], whose
# buffers' nets the router drew longer than their estimate, and sign-off
# read three fill port endpoints short by up to 1.6 ps (run S10). A cell
# of a slower threshold has the same outline and pins, so this round swaps
# the cells on each path short of the hold margin one threshold slower, SL to
# L or L to R, wherever the cell's worst setup slack keeps the setup margin,
# and leaves the routing as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_hold_vt_in.odb 6_eco_hold_vt_in.sdc

set setup_margin 10.0
set hold_margin  $::env(HOLD_SLACK_MARGIN)

# The input delays count from the register whose arrival lies nearest the
# mean at every loaded corner at once. Sign-off times each corner alone and
# takes the register nearest that corner's mean, so at FF it read the fill
# ports' hold 9.2 ps worse than this session (-1.6 against +7.6 ps on
# fill_data[136]). Paths from input ports therefore keep a wider margin.
set port_hold_margin 20.0

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_hold_vt_in.spef
}
set_cmd_units -time ps
# The timing stays on the extraction: the parasitics source of detailed
# routing, which the setup swaps of the second round use, read hold 7.6 ps at
# FF here where the extraction and sign-off read -1.7 and -1.6 ps.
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

# A path's points are its data pins, so no clock cell is swapped.
set slower {SL L L R}
for { set pass 1 } { $pass <= 10 } { incr pass } {
  set changed 0
  # The paths' cells are read before any change, since a change frees them.
  set cells {}
  foreach path [find_timing_paths -path_delay min -group_path_count 300 -slack_max $port_hold_margin] {
    if { [get_property $path slack] >= $hold_margin && ![[get_property $path startpoint] is_top_level_port] } {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" && ![$pin is_top_level_port] } {
        lappend cells [get_cells -of_objects $pin]
      }
    }
  }
  foreach inst [lsort -unique $cells] {
    set master [get_property $inst ref_name]
    if { ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour] ||
         [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] } {
      continue
    }
    set target [lindex [get_lib_cells -quiet */${stem}[dict get $slower $flavour]] 0]
    if { $target eq "" } {
      continue
    }
    set own [lindex [get_lib_cells -quiet */$master] 0]
    replace_cell $inst $target
    if { [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max] < $setup_margin } {
      replace_cell $inst $own
      continue
    }
    incr changed
  }
  set worst [expr { [sta::worst_slack_cmd min] * 1e12 }]
  utl::info FLW 1430 "ECO: pass $pass, $changed cells one threshold slower, hold WNS [format %.2f $worst] ps."
  if { $changed == 0 } {
    break
  }
}

# Each change must keep the outline and every pin shape of the cell.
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
    utl::error FLW 1431 "ECO: $name was added."
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if { $old eq $new } {
    continue
  }
  if { [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
       [pin_shapes $old] ne [pin_shapes $new] } {
    utl::error FLW 1432 "ECO: $name went from [$old getName] to [$new getName], which changes its layout."
  }
  incr swapped
}
if { [llength [$block getInsts]] != [dict size $before] } {
  utl::error FLW 1433 "ECO: the number of cells changed."
}
utl::info FLW 1434 "ECO: $swapped cells swapped to a slower threshold."
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_hold_vt_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
