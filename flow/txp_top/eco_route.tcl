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
# scan enable net net10601, a 3 nm M2 path of its own, both ends without
# extension, bridges the end of an M2 wire (whose default extension already
# covers it) and a via, on a boundary between two of the router's work areas,
# beside the SE pin of u_agen_dst.last[0][1], whose access points all lie in
# the other area (DRT-1231, also with no edit and with pin_access run first).
# Routing the whole net again cost about a thousand violations and stopped on
# another pin, so only such pieces are cut out: each net with a path shorter
# than its layer's pitch whose two points carry a zero extension gets its wire
# written again without that path. The wire is read back from a DEF of the
# design, since the database's wire decoder gives no patch rectangle in Tcl.

# Nets that carry a stub, from a scan of every wire.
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
      if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT } {
        set pitch [[$decoder getLayer] getPitch]
        set last ""
        set points 0
      } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint_ext] x y ext
        incr points
        if { $points == 2 && $ext == 0 && $last ne "" && abs($x - [lindex $last 0]) + abs($y - [lindex $last 1]) < $pitch } {
          lappend nets $net
          break
        }
        set last [expr { $ext == 0 ? [list $x $y] : "" }]
      } elseif { $op == $odb::dbWireDecoder_POINT } {
        incr points
        set last ""
      } else {
        set last ""
      }
    }
  }
  return $nets
}

# The ROUTED text of one net in a DEF, as a list of its path statements.
proc eco_def_paths { def_text name } {
  set at [string first " - $name " $def_text]
  if { $at < 0 } {
    return {}
  }
  set stop [string first ";" $def_text $at]
  set text [string range $def_text $at [expr { $stop - 1 }]]
  set routed [string first "+ ROUTED " $text]
  if { $routed < 0 } {
    return {}
  }
  set body [string range $text [expr { $routed + 9 }] end]
  foreach word {"+ USE" "+ SOURCE" "+ WEIGHT" "+ PROPERTY"} {
    set cut [string first $word $body]
    if { $cut >= 0 } {
      set body [string range $body 0 [expr { $cut - 1 }]]
    }
  }
  set paths {}
  foreach statement [split [string map {"\n" " " " NEW " "\x01"} $body] "\x01"] {
    lappend paths [string trim $statement]
  }
  return $paths
}

# Writes one DEF path statement with the encoder: a layer, points with '*'
# for a repeated coordinate and an optional extension, and an optional via or
# patch rectangle. With no encoder the statement is only parsed.
proc eco_encode_path { encoder tech block statement } {
  if { $encoder eq "" } {
    set encoder eco_parse_only
  }
  set words [regexp -all -inline {\(|\)|[^\s()]+} $statement]
  set layer [$tech findLayer [lindex $words 0]]
  if { $layer eq "NULL" } {
    utl::error FLW 766 "ECO: unknown layer in '$statement'."
  }
  $encoder newPath $layer ROUTED
  set i 1
  set x ""
  set y ""
  set n [llength $words]
  while { $i < $n } {
    set word [lindex $words $i]
    if { $word eq "(" } {
      set close [lsearch -start $i $words ")"]
      set values [lrange $words [expr { $i + 1 }] [expr { $close - 1 }]]
      lassign $values vx vy ext
      if { $vx ne "*" } { set x $vx }
      if { $vy ne "*" } { set y $vy }
      if { [llength $values] == 3 } {
        $encoder addPoint $x $y $ext
      } elseif { [llength $values] == 2 } {
        $encoder addPoint $x $y
      } else {
        utl::error FLW 767 "ECO: unparsed point in '$statement'."
      }
      set i [expr { $close + 1 }]
    } elseif { $word eq "RECT" } {
      if { [lindex $words [expr { $i + 1 }]] ne "(" || [lindex $words [expr { $i + 6 }]] ne ")" } {
        utl::error FLW 768 "ECO: unparsed patch in '$statement'."
      }
      $encoder addRect {*}[lrange $words [expr { $i + 2 }] [expr { $i + 5 }]]
      set i [expr { $i + 7 }]
    } elseif { [set via [$tech findVia $word]] ne "NULL" } {
      $encoder addTechVia $via
      incr i
    } elseif { [set via [$block findVia $word]] ne "NULL" } {
      $encoder addVia $via
      incr i
    } else {
      utl::error FLW 769 "ECO: unparsed word '$word' in '$statement'."
    }
  }
}

proc eco_parse_only { args } {}

proc eco_is_stub_statement { tech statement } {
  if { ![regexp {^(\S+) \( (\d+) (\d+) 0 \) \( (\S+) (\S+) 0 \)$} $statement -> layer x1 y1 x2 y2] } {
    return 0
  }
  if { $x2 eq "*" } { set x2 $x1 }
  if { $y2 eq "*" } { set y2 $y1 }
  set pitch [[$tech findLayer $layer] getPitch]
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) < $pitch }]
}

# Cuts the stubs; returns the nets whose stub this cannot cut, for routing.
proc eco_cut_stubs { def_file } {
  set nets [eco_stub_nets]
  if { $nets eq {} } {
    utl::info FLW 762 "ECO: no wire stubs."
    return {}
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  write_def $def_file
  set channel [open $def_file]
  set def_text [read $channel]
  close $channel
  set cut {}
  set left {}
  foreach net $nets {
    set name [$net getName]
    set paths [eco_def_paths $def_text $name]
    set keep [lmap statement $paths { expr { [eco_is_stub_statement $tech $statement] ? [continue] : $statement } }]
    set stubs [expr { [llength $paths] - [llength $keep] }]
    if { $paths eq {} || $stubs == 0 || [catch { foreach statement $keep { eco_encode_path "" $tech $block $statement } }] } {
      lappend left $net
      continue
    }
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach statement $keep {
      eco_encode_path $encoder $tech $block $statement
    }
    $encoder end
    lappend cut "$name ($stubs of [llength $paths] paths)"
  }
  file delete $def_file
  utl::info FLW 762 "ECO: wire stubs cut from [llength $cut] nets: [join $cut {, }]; [llength $left] nets with other stubs routed again: [join [lmap net $left { $net getName }] {, }]."
  return $left
}

# The router's own check reads about 900 markers in T07 with no edit at all
# (916 after one iteration on a copy of T07 with only the stub net routed
# again; 1,023 and 895 after the 0th and 1st iterations of the first round):
# M1 and M2 spacing between signal vias at cell pins and the supply rails,
# most of them around the designed clock tree's gates in the strip. They lie
# on nets that no round touches, further iterations do not clear them (each
# takes about 20 minutes over the whole die), and sign-off's DRC deck is the
# judge of the layout. The router therefore runs two iterations (0 and 1) by
# default, and the markers on the nets that the round routed again are
# counted apart from the rest.
proc eco_marker_summary { drc_report nets } {
  set mine [dict create]
  foreach net $nets {
    dict set mine "net:[$net getName]" 1
  }
  set total 0
  set own 0
  set kinds [dict create]
  set channel [open $drc_report]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> kind] } {
      incr total
    } elseif { [regexp {srcs: (.*)$} $line -> sources] } {
      foreach source [split [string trim $sources]] {
        if { [dict exists $mine $source] } {
          incr own
          dict incr kinds $kind
          break
        }
      }
    }
  }
  close $channel
  # The nets routed again that still carry a marker, for the next round.
  set marked [dict create]
  set channel [open $drc_report]
  while { [gets $channel line] >= 0 } {
    if { [regexp {srcs: (.*)$} $line -> sources] } {
      foreach source [split [string trim $sources]] {
        if { [dict exists $mine $source] } {
          dict set marked [string range $source 4 end] 1
        }
      }
    }
  }
  close $channel
  set channel [open $drc_report.nets w]
  foreach name [dict keys $marked] {
    puts $channel $name
  }
  close $channel
  utl::info FLW 770 "ECO: [expr { $total - $own }] router markers on nets left alone, $own on nets routed again ([join [lmap {k n} $kinds { list $k $n }] {, }])."
}

# A second detailed_route in one session reuses the router's design, so a
# failure ends the round.
#
# A net that the round before routed again and left with a marker (a list in
# TOP_ECO_PRIOR_NETS, which that round wrote beside its report) is routed
# again here too: the first round left a 2 nm M4 short to VSS and a V3 cut
# spacing marker on clock_h_west_repeater_out.
proc eco_prior_nets {} {
  if { ![info exists ::env(TOP_ECO_PRIOR_NETS)] || $::env(TOP_ECO_PRIOR_NETS) eq "" } {
    return {}
  }
  set channel [open $::env(TOP_ECO_PRIOR_NETS)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set nets {}
  foreach name $names {
    if { $name eq "" } {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 771 "ECO: net $name of the round before is not in the design."
    }
    lappend nets $net
  }
  utl::info FLW 772 "ECO: [llength $nets] nets with markers from the round before routed again: [join $names {, }]."
  return $nets
}

proc eco_route { drc_report before rewired } {
  set nets [concat [dict values [eco_touched_nets $before $rewired]] [eco_prior_nets] \
              [eco_cut_stubs [file rootname $drc_report]_stubs.def]]
  eco_destroy_wires $nets
  set end_iter [expr { [info exists ::env(TOP_ECO_DRT_END_ITER)] ? $::env(TOP_ECO_DRT_END_ITER) : 1 }]
  detailed_route -output_drc $drc_report -droute_end_iter $end_iter -drc_report_iter_step 1 -verbose 1
  eco_marker_summary $drc_report $nets
}
