# ============================================================================
# eco_port_buffer.tcl  A buffer between each input port and its logic
# ============================================================================

# The seventh ECO round. The fourth round took the fill clock gate's enable
# from the fill_valid port's net directly, and sign-off's electrical check
# wants a buffer between each port and the logic that it reaches (run S10:
# port_buffers failed on fill_valid). The port's net drove the gate 11 um
# away, which also loaded the port: a small SLVT buffer at the gate takes
# the enable, and the port's net keeps only buffer inputs. Each input port
# whose net reaches a cell other than a buffer gets one such buffer, placed
# at the centre of those cells, which then hang on its output. Only the
# changed nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_port_buffer_in.odb 6_eco_port_buffer_in.sdc

set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_port_buffer_in.spef
}
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {![grt::have_routes]} {
  utl::error FLW 1445 "ECO: the routed slice carries no global routes."
}

set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
if { $master eq "NULL" } {
  utl::error FLW 1440 "ECO: no cell BUFx4_ASAP7_75t_SL."
}

set touched [dict create]
set added 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set logic {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      lappend logic $iterm
    }
  }
  if { [llength $logic] == 0 } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $logic {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { $sum_x / [llength $logic] - [$master getWidth] / 2 }]
  set y [expr { $sum_y / [llength $logic] - [$master getHeight] / 2 }]

  set name "port_buffer_[$bterm getName]"
  set name [string map {[ _ ] _} $name]
  set buffer [odb::dbInst_create $block $master $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $logic {
    $iterm disconnect
    $iterm connect $buffered
  }
  dict set touched [$net getName] $net
  dict set touched [$buffered getName] $buffered
  utl::info FLW 1441 [format "ECO: %s buffered by %s at (%.1f, %.1f) um for %d cells." [$bterm getName] $name \
    [expr { $x / double([$block getDbUnitsPerMicron]) }] [expr { $y / double([$block getDbUnitsPerMicron]) }] \
    [llength $logic]]
  incr added
}
utl::info FLW 1442 "ECO: $added input ports buffered."
if { $added == 0 } {
  utl::error FLW 1443 "ECO: no input port reaches logic directly; this round has nothing to do."
}
global_connect

# ----------------------------------------------------------------------------
# Legalisation and the changed nets
# ----------------------------------------------------------------------------

# Only the new cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
utl::info FLW 1444 "ECO: [dict size $touched] nets with changed pins."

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

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_port_buffer_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_port_buffer_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
