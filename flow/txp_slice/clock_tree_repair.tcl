# ============================================================================
# clock_tree_repair.tcl  Bank clocks onto the tree, timing repair
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Register file clocks
# ----------------------------------------------------------------------------

# The banks get a tree of their own, three buffers deep like the register
# tree below its second level: a root beside that level's buffer, one buffer
# halfway up each bank column and one beside each bank's clock pins. It taps
# the net that feeds the register tree's second level, so the banks are
# clocked near the flops' latency. The ungated register tree is the one
# tapped, because a gated clock stops with its gate's enable.
proc ungated { inst } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "clk_core" } {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      return 0
    }
  }
  return 0
}

proc driver_of { inst } {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 954 "Clock tree: [$inst getName] has no buffer ahead of it."
  }
  return [$driver getInst]
}

proc add_clock_buffer { name master x y input } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_[string range $name 7 end]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

set leaf {}
set die [$block getDieArea]
set middle_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach inst [$block getInsts] {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" } {
    continue
  }
  set flops 0
  foreach iterm [$output getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] } {
      incr flops
    }
  }
  if { $flops && [ungated $inst] } {
    set leaf $inst
    break
  }
}
if { $leaf eq "" } {
  utl::error FLW 952 "Clock tree: no ungated leaf for the bank clocks."
}
set second [driver_of [driver_of $leaf]]
set tap [[$second findITerm A] getNet]

# Banks by column, west then east
set columns [dict create]
foreach pin $::bank_clock_pins {
  lassign $pin inst_name pin_name
  set bank [$block findInst $inst_name]
  set box [$bank getBBox]
  set side [expr { ([$box xMin] + [$box xMax]) / 2 < $middle_x ? "west" : "east" }]
  set pins {}
  if { [dict exists $columns $side $inst_name] } {
    set pins [dict get $columns $side $inst_name]
  }
  dict set columns $side $inst_name [concat $pins $pin_name]
}

lassign [$second getLocation] x y
set root [add_clock_buffer clkbuf_banks [$second getMaster] $x $y $tap]
set count 0
dict for {side banks} $columns {
  set xs {}
  set ys {}
  dict for {inst_name pin_names} $banks {
    foreach pin_name $pin_names {
      lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found px py
      lappend xs $px
      lappend ys $py
    }
  }
  set offset [expr { $side eq "west" ? 2 * $dbu : -2 * $dbu - [[$leaf getMaster] getWidth] }]
  set column_x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] + $offset }]
  set column_y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set column [add_clock_buffer clkbuf_banks_$side [$leaf getMaster] $column_x $column_y $root]

  dict for {inst_name pin_names} $banks {
    set bank [$block findInst $inst_name]
    lassign [[$bank findITerm [lindex $pin_names 0]] getAvgXY] found px py
    set net [add_clock_buffer clkbuf_bank$count [$leaf getMaster] [expr { $px + $offset }] $py $column]
    foreach pin_name $pin_names {
      [$bank findITerm $pin_name] connect $net
    }
    incr count
  }
}
utl::info FLW 953 "Clock tree: $count banks on a tree of their own from [$tap getName]."
detailed_placement

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The HB delay cells are freed for this repair alone. The banks' inputs need
# 50 ps of hold, which would take several BUFx2 each.
set freed [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $freed
repair_timing_helper

# Shift hold, as shift signs it off: scan_en free, so that its paths to the
# SE pins are repaired with the QN to SI paths between neighbouring flops.
# Against the 1 GHz clock of this session the enable's tree reads hundreds of
# ps short of setup, and repair_timing would then refuse hold buffers on it;
# its setup is timed in shift at 10 ns, so it is set aside for this repair,
# and the func case is restored after it.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

set_dont_use $freed
detailed_placement
check_placement -verbose
global_connect

report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -min
report_worst_slack -max
report_tns
