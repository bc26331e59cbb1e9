# ============================================================================
# pdn_eco.tcl  M8 and M9 mesh rebuilt on the routed top
# ============================================================================

# Only M8, M9 and the V7 and V8 arrays of the three supplies are touched. The
# top routes signals on M2 to M7, so no signal wire moves, and the M7 straps
# and slice pins stay as drawn.
set strap_width  2.0
set strap_pitch  3.0
set column_reach 3

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set m7     [$tech findLayer M7]
set m8     [$tech findLayer M8]
set m9     [$tech findLayer M9]

set width [expr {round($strap_width * $micron)}]
set pitch [expr {round($strap_pitch * $micron)}]
set half  [expr {$width / 2}]

set power  [$block findNet VDD]
set ground [$block findNet VSS]
set switch [$block findNet VDD_SW]

# ----------------------------------------------------------------------------
# Slice pins and bump columns
# ----------------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txp_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] == 0} {
  utl::error FLW 821 "No txp_slice instance in the block."
}

# The ir check draws a hardened block's current from the middle of each of
# its pins, so a gap between a VDD_SW and a VSS strap is centred there.
set row_y0 [[$block getCoreArea] yMax]
set m7_shapes [dict create]
foreach slice $slices {
  set row_y0 [expr {min($row_y0, [[$slice getBBox] yMin])}]
  if {[$slice getOrient] ne "R0"} {
    utl::error FLW 822 "[$slice getName] is not placed R0."
  }
  lassign [$slice getLocation] origin_x origin_y
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m7} {
          continue
        }
        set pin_y0 [expr {$origin_y + [$box yMin]}]
        set pin_y1 [expr {$origin_y + [$box yMax]}]
        dict lappend m7_shapes [$net getName] \
          [list [expr {$origin_x + [$box xMin]}] $pin_y0 [expr {$origin_x + [$box xMax]}] $pin_y1]
        set pin_middle [expr {($pin_y0 + $pin_y1) / 2}]
      }
    }
  }
}

proc strap_columns {net layer} {
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $columns]
}

foreach via [$block getVias] {
  if {[string match via*_eco_* [$via getName]]} {
    utl::error FLW 823 "The M8 and M9 mesh is already in the block."
  }
}

# Bumps stand over the pdn.tcl straps, so the mesh keeps their columns.
set power_columns  [strap_columns $power $m9]
set ground_columns [strap_columns $ground $m9]
set switch_columns [strap_columns $switch $m9]

# ----------------------------------------------------------------------------
# Old M8 and M9 removed
# ----------------------------------------------------------------------------
set removed 0
foreach net [list $power $ground $switch] {
  foreach swire [$net getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getRoutingLevel] >= 7} {
          lappend doomed $box
        }
      } elseif {[$box getTechLayer] eq $m7} {
        dict lappend m7_shapes [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m8 || [$box getTechLayer] eq $m9} {
        lappend doomed $box
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
    if {[llength [$swire getWires]] == 0} {
      odb::dbSWire_destroy $swire
    }
  }
}

# ----------------------------------------------------------------------------
# Via arrays
# ----------------------------------------------------------------------------
# The new arrays copy the cuts, pitches and enclosures of those that pdngen
# drew (78 nm on V7, 114 nm on V8), which meet the deck's cut spacing.
proc via_model {bottom} {
  foreach via [[ord::get_db_block] getVias] {
    if {[$via hasParams] && [$via getBottomLayer] eq $bottom} {
      return $via
    }
  }
  utl::error FLW 824 "No generated via array above [$bottom getName]."
}

proc via_array {name model rows cols enclosure_top_y} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [$model getViaParams]
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  $params setYTopEnclosure $enclosure_top_y
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$model getViaGenerateRule]
  $via setViaParams $params
  return $via
}

proc cut_count {length cut pitch enclosure} {
  return [expr {($length - 2 * $enclosure - $cut) / $pitch + 1}]
}

set v7_model [via_model $m7]
set v8_model [via_model $m8]

# ----------------------------------------------------------------------------
# M8 straps
# ----------------------------------------------------------------------------
set x0 [[$block getCoreArea] xMax]
set x1 [[$block getCoreArea] xMin]
set y0 [[$block getCoreArea] yMax]
set y1 [[$block getCoreArea] yMin]
dict for {name shapes} $m7_shapes {
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    set x0 [expr {min($x0, $sx0)}]
    set x1 [expr {max($x1, $sx1)}]
    set y0 [expr {min($y0, $sy0)}]
    set y1 [expr {max($y1, $sy1)}]
  }
}

set wire [dict create]
foreach net [list $power $ground $switch] {
  dict set wire [$net getName] [odb::dbSWire_create $net ROUTED]
}

set first [expr {$pin_middle - ($pitch - $width) / 2 - $width}]
while {$first - 2 * $pitch >= $y0} {
  set first [expr {$first - 2 * $pitch}]
}

set m8_straps [dict create]
set region_span [dict create]
set m8_count 0
set v7_count 0
for {set bottom $first; set index 0} {$bottom + $width <= $y1} {incr bottom $pitch; incr index} {
  set top [expr {$bottom + $width}]
  set region [expr {($bottom + $top) / 2 < $row_y0 ? "strip" : "row"}]
  if {![dict exists $region_span $region]} {
    dict set region_span $region $bottom
  }
  dict lappend region_span $region $top
  if {$index % 2} {
    set net $ground
  } elseif {$region eq "strip"} {
    set net $power
  } else {
    set net $switch
  }
  set name [$net getName]
  set swire [dict get $wire $name]
  odb::dbSBox_create $swire $m8 $x0 $bottom $x1 $top STRIPE
  dict lappend m8_straps $name [list $bottom $top]
  incr m8_count

  foreach shape [dict get $m7_shapes $name] {
    lassign $shape sx0 sy0 sx1 sy1
    set overlap_y0 [expr {max($bottom, $sy0)}]
    set overlap_y1 [expr {min($top, $sy1)}]
    set rows [cut_count [expr {$overlap_y1 - $overlap_y0}] 32 78 4]
    if {$rows < 2} {
      continue
    }
    set cols [cut_count [expr {$sx1 - $sx0}] 32 78 22]
    set via [via_array via7_8_eco_${cols}_${rows} $v7_model $rows $cols 4]
    odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] [expr {($overlap_y0 + $overlap_y1) / 2}] STRIPE
    incr v7_count
  }
}

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------
# Each bump column gets a group of straps of its own net, so a pad lands only
# on its own rail and the thin M9 carries the current in parallel. VDD and
# VDD_SW share columns and meet end to end at the slice row edge.
set strip_bottom [lindex [dict get $region_span strip] 0]
set row_bottom   [lindex [dict get $region_span row] 0]
set row_top      [lindex [dict get $region_span row] end]
set m9_span [dict create \
  VDD    [list $strip_bottom [lindex [dict get $m8_straps VDD] end 1]] \
  VDD_SW [list $row_bottom $row_top] \
  VSS    [list $strip_bottom $row_top]]

set v8_side [cut_count $width 40 114 20]
set v8 [via_array via8_9_eco_${v8_side} $v8_model $v8_side $v8_side 20]
set v8_count 0
foreach {net columns} [list $power $power_columns $switch $switch_columns $ground $ground_columns] {
  set name [$net getName]
  set swire [dict get $wire $name]
  set spans [dict get $m8_straps $name]
  lassign [dict get $m9_span $name] bottom top
  foreach column $columns {
    for {set j -$column_reach} {$j <= $column_reach} {incr j} {
      set x [expr {$column + $j * $pitch}]
      odb::dbSBox_create $swire $m9 [expr {$x - $half}] $bottom [expr {$x + $half}] $top STRIPE
      foreach span $spans {
        lassign $span strap_bottom strap_top
        odb::dbSBox_create $swire $v8 $x [expr {($strap_bottom + $strap_top) / 2}] STRIPE
        incr v8_count
      }
    }
  }
}

puts "Removed $removed M8, M9, V7 and V8 shapes, added $m8_count M8 straps, $v7_count V7 and $v8_count V8 arrays"
