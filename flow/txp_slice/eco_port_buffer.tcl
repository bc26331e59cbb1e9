# ============================================================================
# eco_port_buffer.tcl  A buffer between each input port and its logic
# ============================================================================

# The seventh ECO round. Sign-off's electrical check wants a buffer between
# each input port and the logic that it reaches. After the fourth round the
# fill clock gate takes its enable from the fill_valid port's net itself, and
# that path has little room: the port's budget counts from the mean clock
# arrival at the slice's registers, and the gate is clocked about 200 ps
# earlier, near the root of the tree.
#
# - A clock gate's enable gets a buffer of its own, BUFx6f_ASAP7_75t_SL,
#   half way from the port to the gate. At SS, with the port's driving cell
#   and about 3 fF to drive, it adds the least delay of the SLVT buffers
#   (Liberty: port and buffer 54.7 ps rising, against 56.0 for BUFx4f, 56.5
#   for BUFx3 and 62.3 for BUFx4), and its sharp edge lowers the gate's setup
#   time.
# - That gate then moves 70% of the way towards its gated tree's root
#   buffer, which shortens its weakly driven output wire and brings the
#   gated registers' clock earlier, and a BUFx6f_ASAP7_75t_SL at its clock
#   pin brings the gate's own clock later. Judged against the buffer alone,
#   on placement estimates of the fourth round's result in a session outside
#   the flow: the enable +10.0 ps at SS, the gated registers' worst hold
#   +11.6 ps at SS and +10.7 ps at FF, their worst setup -10.0 ps at SS.
#   The BUFx4_ASAP7_75t_SL alone at the gate read 10.0 ps worse than the
#   BUFx6f alone on the same estimates.
# - The other logic cells on a port's net share one buffer at their centre
#   (BUFx4_ASAP7_75t_SL).
#
# Only the changed nets are routed again.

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

set masters [dict create]
foreach role {enable logic clock} name {BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 1440 "ECO: no cell $name."
  }
  dict set masters $role $master
}

set touched [dict create]

# Adds a buffer of the role's master on the port's net with its centre at x, y
# (database units) and moves the given pins onto its output.
proc add_buffer { bterm role loads x y } {
  set block [ord::get_db_block]
  set master [dict get $::masters $role]
  set name [string map {[ _ ] _} "port_buffer_[$bterm getName]"]
  if { $role eq "enable" } {
    set name "${name}_enable"
  }
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  $buffer setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  dict set ::touched [$net getName] $net
  dict set ::touched [$buffered getName] $buffered
  set micron [expr { double([$block getDbUnitsPerMicron]) }]
  utl::info FLW 1441 [format "ECO: %s buffered by %s (%s) at (%.1f, %.1f) um for %d pins." [$bterm getName] $name \
    [$master getName] [expr { $x / $micron }] [expr { $y / $micron }] [llength $loads]]
}

proc centre_of { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

# Moves a clock gate 70% of the way towards the buffer that alone takes its
# gated clock, and puts a buffer of the clock role at its clock pin.
proc move_gate { gate } {
  set block [ord::get_db_block]
  set micron [expr { double([$block getDbUnitsPerMicron]) }]
  set root {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend root $iterm
    }
  }
  if { [llength $root] != 1 || ![regexp {^BUF} [[[[lindex $root 0] getInst] getMaster] getName]] } {
    utl::warn FLW 1446 "ECO: [$gate getName] drives no single buffer; it stays where it is."
    return
  }
  lassign [centre_of [list [$gate findITerm CLK]]] gate_x gate_y
  lassign [centre_of $root] root_x root_y
  set x [expr { int($gate_x + ($root_x - $gate_x) * 0.7) }]
  set y [expr { int($gate_y + ($root_y - $gate_y) * 0.7) }]
  set master [$gate getMaster]
  $gate setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]

  set master [dict get $::masters clock]
  set name "port_gate_clock_[$gate getName]"
  set buffer [odb::dbInst_create $block $master $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  $buffered setSigType CLOCK
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $clock disconnect
  $clock connect $buffered
  dict set ::touched [$net getName] $net
  dict set ::touched [$buffered getName] $buffered
  utl::info FLW 1447 [format "ECO: %s moved to (%.1f, %.1f) um towards %s, clocked through %s (%s)." \
    [$gate getName] [expr { $x / $micron }] [expr { $y / $micron }] [[[lindex $root 0] getInst] getName] \
    $name [$master getName]]
}

set added 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set enables {}
  set logic {}
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if { ![$iterm isInputSignal] || [regexp {^(BUF|HB)} $name] } {
      continue
    }
    if { [regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "ENA" } {
      lappend enables $iterm
    } else {
      lappend logic $iterm
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set port_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach iterm $enables {
    lassign [centre_of [list $iterm]] gate_x gate_y
    add_buffer $bterm enable [list $iterm] [expr { ($port_x + $gate_x) / 2 }] [expr { ($port_y + $gate_y) / 2 }]
    incr added
    move_gate [$iterm getInst]
  }
  if { [llength $logic] > 0 } {
    add_buffer $bterm logic $logic {*}[centre_of $logic]
    incr added
  }
}
utl::info FLW 1442 "ECO: $added buffers on input ports."
if { $added == 0 } {
  utl::error FLW 1443 "ECO: no input port reaches logic directly; this round has nothing to do."
}
global_connect

# ----------------------------------------------------------------------------
# Legalisation and the changed nets
# ----------------------------------------------------------------------------

# Only the new and moved cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
       [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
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
