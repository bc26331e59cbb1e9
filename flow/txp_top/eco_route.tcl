# ============================================================================
# eco_route.tcl  Detailed routing of an ECO round's changed nets
# ============================================================================

# Every net on a new, resized or moved cell, every net whose pins were moved
# by hand, and every net of a cell that abuts a changed one in its row loses
# its wires and is routed again; the rest stays. A cell placed beside an old
# one can leave that one's pins without an access point for the old wires
# (DRT-1231, seen on a flop's SE pin in the first round): that cell's small
# nets are routed again too, and the router is run once more.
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

# The pin that the router named in its last DRT-1231 message, from this
# step's log.
proc eco_pin_without_access {} {
  if { [info exists ::env(RUN_LOG_NAME_STEM)] } {
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  } else {
    set log [lindex [lsort -command { apply {{a b} { expr { [file mtime $a] - [file mtime $b] }}} } \
                       [glob -directory $::env(LOG_DIR) *.log]] end]
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if { [llength $found] == 0 } {
    return ""
  }
  return [lindex $found end]
}

proc eco_route { drc_report before rewired } {
  set block [ord::get_db_block]
  eco_destroy_wires [dict values [eco_touched_nets $before $rewired]]
  for { set attempt 1 } { $attempt <= 2 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $drc_report -droute_end_iter 64 \
                     -drc_report_iter_step 5 -verbose 1 } message] } {
      return
    }
    set pin [eco_pin_without_access]
    if { ![string match *DRT-1231* $message] || $pin eq "" } {
      error $message
    }
    set slash [string last / $pin]
    set name [string range $pin 0 [expr { $slash - 1 }]]
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if { $inst eq "NULL" } {
      error "eco_route.tcl: no instance for the pin $pin"
    }
    # A net of many pins, such as the scan enable, stays: routed again, it
    # took other SE pins' access points.
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] <= 16 } {
        lappend nets $net
      }
    }
    utl::warn FLW 761 "ECO: $pin has no access point; the nets of [$inst getName] are routed again."
    eco_destroy_wires $nets
  }
  error "eco_route.tcl: detailed routing stopped on pins without access points twice"
}
