# ============================================================================
# port_clock.tcl  Earlier clock taps for late port registers
# ============================================================================

# On T12 the port registers of the write port and the coalescer were clocked
# up to 121 ps after the mean of all sinks at SS. Their branch of the register
# tap tree runs around the coalescer bank rows, whose M4 is blocked and whose
# M5 and M6 the bank straps take, so it is late over the whole east strip and
# no nearby leaf of that tree is earlier. A late register therefore gets a
# leaf fed from an earlier net of the same ungated clock or clock gate close
# by, padded with BUFx2 stages to its target. A leaf whose every sink is such
# a register keeps its sinks and wires, and only its input moves.

source [file dirname [info script]]/clock_measure.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set pad_master  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Targets in ps, sizes in um
set port_trigger  35.0
set port_aim      15.0
set port_limit    30.0
set setup_keep     5.0
set hold_keep      5.0
set leaf_delay    28.0
set pad_delay     19.0
set most_pads      5
set leaf_load     12
set cluster_reach 12.0
set tap_reach     25.0

proc clock_wns { label number } {
  sta::delays_invalid
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW $number [format "Port clocks, %s: setup WNS %.1f ps, hold WNS %.1f ps." \
    $label [expr { $setup * 1e12 }] [expr { $hold * 1e12 }]]
}

# ----------------------------------------------------------------------------
# Figures before
# ----------------------------------------------------------------------------

clock_wns "before" 1110
port_skew_at "port clocks before" $::fast_corner
lassign [port_offsets $::slow_corner] offsets mean
port_skew_at "port clocks before" $::slow_corner
clock_pin_slews "port clocks before"

# ----------------------------------------------------------------------------
# Tree helpers
# ----------------------------------------------------------------------------

# The first cell above a net that is not a buffer: the clock gate, or "" at
# the clock port. Registers may only move between nets of one such root.
proc clock_root { net } {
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

proc sta_pin { iterm } {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The worst setup slack at a register's data pins, in ps.
proc capture_slack { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set slack [get_property [sta_pin $iterm] slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The row nearest y and the site nearest x, both in dbu; the stage legalizes.
proc place_near { inst x y } {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $x < [$box xMin] || $x > [$box xMax] } {
      continue
    }
    set distance [expr { abs([$box yMin] - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr { $origin + round(($x - $origin) / double($site)) * $site }] [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# The output net takes the buffer's name with _out, as in the tree setup.
proc add_clock_buffer { name master input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  place_near $buffer $x $y
  lappend ::rewired [$input getName] [$net getName]
  lappend ::estimated [$net getName]
  return $net
}

# A clock buffer left without loads goes, and so on up the tree.
proc remove_idle_buffers { net } {
  while { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set inst [[$net getFirstOutput] getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend ::rewired [$input getName]
    set net $input
  }
}

# Edits by hand leave a new net without parasitics until the repair
# commands' own update, so each is estimated here from its placement. A
# tapped tree net keeps its extraction: estimated afresh, the branch that
# detours round the bank rows read 27 ps early, and every sink below it. The
# stage starts ::estimated and estimates its nets again after its own update.
proc estimate_new {} {
  foreach name [lsort -unique $::estimated] {
    set net [sta::find_net $name]
    if { $net ne "NULL" && $net ne "" } {
      est::estimate_parasitic_net $net
    }
  }
  sta::delays_invalid
}

# A hold cell goes by hand: remove_buffers stops on the parasitics state
# (EST-0104) once nets have been edited in the session.
proc bypass_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { [llength [$output getBTerms]] || [$output isDoNotTouch] || [$input isDoNotTouch] } {
    return 0
  }
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend ::rewired [$input getName]
  lappend ::estimated [$input getName]
  return 1
}

# ----------------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------------

# Each late register is aimed at port_aim after the mean, or later where the
# move would take more than its setup slack, but never past port_limit. Its
# setup slack before the move is kept where the hold cells below allow.
set late [dict create]
set slack_before [dict create]
foreach pair $offsets {
  lassign $pair pin offset
  if { $offset <= $port_trigger } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if { [$inst isDoNotTouch] || [$net isDoNotTouch] || [$net getFirstOutput] eq "NULL" } {
    continue
  }

  # A register clocked straight from a clock gate has no leaf buffer to move.
  if { ![regexp {^BUF} [[[[$net getFirstOutput] getInst] getMaster] getName]] } {
    continue
  }
  set slack [capture_slack $inst]
  dict set slack_before [$inst getName] $slack
  set target [expr { min($mean + $port_limit, max($mean + $port_aim, $mean + $offset - max(0.0, $slack - $setup_keep))) }]
  lassign [$inst getLocation] x y
  set leaf [[$net getFirstOutput] getInst]
  dict lappend late [$leaf getName] [list $iterm [expr { $mean + $offset }] $target $x $y [clock_root $net]]
}
utl::info FLW 1111 [format "Port clocks: %d port registers over %.0f ps at SS on %d leaves." \
  [dict size $slack_before] $port_trigger [dict size $late]]

# A leaf that drives only late port registers moves as a whole. The rest are
# gathered by clock root and place into groups for new leaves.
set groups {}
set loose {}
dict for {leaf_name members} $late {
  set leaf [$block findInst $leaf_name]
  set output [[$leaf findITerm Y] getNet]
  if { [llength [$output getITerms]] - 1 == [llength $members] && ![$leaf isDoNotTouch] &&
       ![[[$leaf findITerm A] getNet] isDoNotTouch] } {
    set lag [expr { [arrival [sta_pin [$leaf findITerm Y]]] - [arrival [sta_pin [$leaf findITerm A]]] }]
    lassign [$leaf getLocation] x y
    set target [tcl::mathfunc::max {*}[lmap member $members { lindex $member 2 }]]
    lappend groups [list move $leaf $members [expr { $target - $lag }] $x $y [lindex $members 0 5]]
  } else {
    lappend loose {*}$members
  }
}

set loose [lsort -real -decreasing -index 2 $loose]
set reach [expr { $cluster_reach * $dbu }]
while { [llength $loose] } {
  lassign [lindex $loose 0] seed_iterm seed_time seed_target seed_x seed_y seed_root
  set members {}
  set rest {}
  foreach member $loose {
    lassign $member iterm time target x y root
    if { $root eq $seed_root && [llength $members] < $leaf_load && $seed_target - $target <= 10.0 &&
         abs($x - $seed_x) + abs($y - $seed_y) <= $reach } {
      lappend members $member
    } else {
      lappend rest $member
    }
  }
  set loose $rest
  set xs [lmap member $members { lindex $member 3 }]
  set ys [lmap member $members { lindex $member 4 }]
  lappend groups [list leaf "" $members [expr { $seed_target - $leaf_delay }] \
    [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }] $seed_root]
}

# ----------------------------------------------------------------------------
# Tap candidates
# ----------------------------------------------------------------------------

# Every buffered clock net, by root, with the place and slow-corner arrival of
# its pins. A net driven by a BUFx2 is tapped through a pad of its own, so
# that the clock gate or leaf behind it keeps its edge.
set roots [lsort -unique [lmap group $groups { lindex $group 6 }]]
set taps [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" || [$net isDoNotTouch] || ![sta::is_clock [sta_pin [$inst findITerm Y]]] } {
    continue
  }
  set root [clock_root $net]
  if { $root ni $roots } {
    continue
  }
  set weak [regexp {^BUFx2_} [[$inst getMaster] getName]]
  dict lappend taps $root [list $net $weak]
}

# Each net takes two new loads at most, the second at a cost: seven new
# leaves on one BUFx12 leaf net made it 40 ps later, with its own leaves.
proc find_tap { root x y target } {
  set best ""
  set reach [expr { $::tap_reach * $::dbu }]
  if { ![dict exists $::taps $root] } {
    return {}
  }
  foreach candidate [dict get $::taps $root] {
    lassign $candidate net weak
    set used [expr { [dict exists $::tapped [$net getName]] ? [dict get $::tapped [$net getName]] : 0 }]
    if { $used >= 2 } {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
      if { !$found || $distance > $reach } {
        continue
      }
      set time [arrival_at [sta_pin $iterm] $::slow_corner]
      if { $time eq "" || $time > $target + 3.0 } {
        continue
      }
      set pads [expr { max($weak, round(($target - $time) / $::pad_delay)) }]
      if { $pads > $::most_pads } {
        continue
      }
      set cost [expr { abs($target - $time - $pads * $::pad_delay) + 0.2 * $distance / $::dbu + 3.0 * $pads + 15.0 * $used }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $net $pads $pin_x $pin_y $time]
      }
    }
  }
  return [lrange $best 1 end]
}

# ----------------------------------------------------------------------------
# New taps
# ----------------------------------------------------------------------------

set moved_leaves 0
set new_leaves 0
set pads_added 0
set skipped 0
set built {}
set idle {}
set tapped [dict create]
foreach group $groups {
  lassign $group kind leaf members target x y root
  set tap [find_tap $root $x $y $target]
  if { ![llength $tap] } {
    incr skipped
    continue
  }
  lassign $tap input pads tap_x tap_y
  dict incr tapped [$input getName]
  for { set index 0 } { $index < $pads } { incr index } {
    set input [add_clock_buffer clock_port_pad[incr pads_added] $pad_master $input $tap_x $tap_y]
  }
  if { $kind eq "move" } {
    set head $leaf
    set old [[$leaf findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $input
    lappend ::rewired [$old getName] [$input getName]
    lappend idle $old
    incr moved_leaves
  } else {
    set output [add_clock_buffer clock_port_leaf[incr new_leaves] $leaf_master $input $x $y]
    set head [[$output getFirstOutput] getInst]
    foreach member $members {
      set iterm [lindex $member 0]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      lappend ::rewired [$old getName]
    }
  }
  lappend built [list $members $head $pads $tap_x $tap_y]
}

# Idle buffers go only now, since a later group may have tapped their nets.
foreach net $idle {
  remove_idle_buffers $net
}
utl::info FLW 1112 "Port clocks: $moved_leaves leaves moved, $new_leaves new leaves, $pads_added pads, $skipped groups without a tap."

# ----------------------------------------------------------------------------
# Pad trim
# ----------------------------------------------------------------------------

# The pad count rests on estimated stage delays. Once timed, a group more
# than a pad late loses one, and one more than a pad early gains one, as does
# a group that took setup slack from a member and has room in the window.
proc setup_short { members } {
  foreach member $members {
    set inst [[lindex $member 0] getInst]
    if { [capture_slack $inst] < min([dict get $::slack_before [$inst getName]], $::setup_keep) } {
      return 1
    }
  }
  return 0
}

estimate_new
set trimmed 0
foreach item $built {
  lassign $item members head pads tap_x tap_y
  set latest [tcl::mathfunc::max {*}[lmap member $members { arrival [sta_pin [lindex $member 0]] }]]
  set wanted [tcl::mathfunc::max {*}[lmap member $members { lindex $member 2 }]]
  set feed [[$head findITerm A] getNet]
  set pads [expr { [regexp {^clock_port_pad} [[[$feed getFirstOutput] getInst] getName]] ? $pads : 0 }]
  if { $latest > $wanted + 0.6 * $pad_delay && $pads > 0 } {
    set pad [[$feed getFirstOutput] getInst]
    set above [[$pad findITerm A] getNet]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $above
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $feed
    incr trimmed
  } elseif { $pads < $most_pads && ($latest < $wanted - 1.2 * $pad_delay ||
             ([setup_short $members] && $latest + 0.8 * $pad_delay < $mean + $port_limit + 5.0)) } {
    set next [add_clock_buffer clock_port_pad[incr pads_added] $pad_master $feed $tap_x $tap_y]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $next
    incr trimmed
  }
}
estimate_new
utl::info FLW 1113 "Port clocks: $trimmed pad chains trimmed after timing."

# ----------------------------------------------------------------------------
# Hold buffers on the moved registers' data paths
# ----------------------------------------------------------------------------

# The hold repair had padded the data paths into the late registers, the
# write address above all, where four hold cells stand between m_axi_awready
# and each bit. With the capture clock earlier those cells only cost setup.
# On each moved register short of its setup slack, the hold cell of its worst
# path with the longest delay goes, if the hold slack through it at every
# corner stays above hold_keep once its own delay is gone.
proc buffer_delay { inst side } {
  set delay 0.0
  foreach edge {rise fall} {
    set input [get_property [get_pins [$inst getName]/A] arrival_${side}_$edge]
    set output [get_property [get_pins [$inst getName]/Y] arrival_${side}_$edge]
    if { $input ne "" && $output ne "" } {
      set delay [expr { max($delay, $output - $input) }]
    }
  }
  return $delay
}

set bypassed 0
set short 0
dict for {name slack_start} $slack_before {
  set inst [$block findInst $name]
  set wanted [expr { min($slack_start, $setup_keep) }]
  for { set attempt 0 } { $attempt < 4 && [capture_slack $inst] < $wanted } { incr attempt } {
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL" } {
        lappend pins [sta_pin $iterm]
      }
    }
    set worst [lindex [find_timing_paths -to $pins -path_delay max] 0]
    set best ""
    foreach pin [[$worst path] pins] {
      if { [$pin is_top_level_port] } {
        continue
      }
      set cell [sta::sta_to_db_inst [$pin instance]]
      if { $cell eq "NULL" || ![regexp {^hold} [$cell getName]] || [$cell isDoNotTouch] ||
           [[sta::sta_to_db_pin $pin] getMTerm] ne [[$cell findITerm Y] getMTerm] } {
        continue
      }
      set room [expr { [get_property $pin slack_min] - [buffer_delay $cell min] }]
      set gain [buffer_delay $cell max]
      if { $room >= $hold_keep && ($best eq "" || $gain > [lindex $best 1]) } {
        set best [list $cell $gain]
      }
    }
    if { $best eq "" } {
      break
    }
    if { ![bypass_buffer [lindex $best 0]] } {
      break
    }
    incr bypassed
    estimate_new
  }
  if { [capture_slack $inst] < $wanted } {
    incr short
  }
}
utl::info FLW 1116 "Port clocks: $bypassed hold cells removed, $short moved registers short of their setup slack."

# ----------------------------------------------------------------------------
# Figures after
# ----------------------------------------------------------------------------

set ::rewired [lsort -unique $::rewired]
utl::info FLW 1114 "Port clocks: [llength $::rewired] nets to route again."
clock_wns "after" 1115
port_skew_at "port clocks after" $::slow_corner
port_skew_at "port clocks after" $::fast_corner
clock_pin_slews "port clocks after"
