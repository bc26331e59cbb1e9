# ============================================================================
# eco_route.tcl  Detailed routing of an ECO round's changed nets
# ============================================================================

# Every net on a new, resized or moved cell, every net whose pins were moved
# by hand, and every net of a cell that abuts a changed one in its row loses
# its wires and is routed again; the rest stays.
proc eco_touched_nets { before rewired } {
  set block [ord::get_db_block]
  set gap [expr { [$block getDbUnitsPerMicron] * 3 / 10 }]
  set touched [dict create]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq \
           [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    lappend changed $inst
  }

  # Neighbours by row: instances are indexed by their bottom edge.
  set rows [dict create]
  foreach inst [$block getInsts] {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set cells $changed
  foreach inst $changed {
    set box [$inst getBBox]
    foreach other [dict get $rows [$box yMin]] {
      set other_box [$other getBBox]
      if { [$other_box xMax] >= [$box xMin] - $gap && [$other_box xMin] <= [$box xMax] + $gap } {
        lappend cells $other
      }
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  # A neighbour's clock nets keep their wires, so the tree stays as routed.
  foreach inst [lrange $cells [llength $changed] end] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $rewired {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      dict set touched $name $net
    }
  }
  utl::info FLW 760 "ECO: [llength $changed] changed cells, [dict size $touched] nets routed again."
  return $touched
}

proc eco_destroy_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# T07 carries one wire piece that the router cannot take on an ECO: on the
# scan enable net net10601, a 3 nm M2 stub without extensions ends on a
# boundary between two of the router's work areas, beside the SE pin of
# u_agen_dst.last[0][1], whose access points all lie in the other area
# (DRT-1231, also with no edit at all). Every net with a stub shorter than its
# layer's pitch loses its wires before routing. One decoder serves every net,
# since a decoder for each net crashed the session.
proc eco_stub_nets {} {
  set nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    $decoder begin [$net getWire]
    set last ""
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
        set pitch [[$decoder getLayer] getPitch]
        set last ""
      } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint_ext] x y ext
        if { $ext == 0 && $last ne "" && abs($x - [lindex $last 0]) + abs($y - [lindex $last 1]) < $pitch } {
          lappend nets $net
          break
        }
        set last [expr { $ext == 0 ? [list $x $y] : "" }]
      } else {
        set last ""
      }
    }
  }
  utl::info FLW 762 "ECO: [llength $nets] nets with wire stubs routed again: [join [lmap net $nets { $net getName }] {, }]."
  return $nets
}

# A second detailed_route in one session reuses the router's design, so a
# failure ends the round.
proc eco_route { drc_report before rewired } {
  eco_destroy_wires [concat [dict values [eco_touched_nets $before $rewired]] [eco_stub_nets]]
  detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
}
