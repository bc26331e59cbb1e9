# ============================================================================
# flat_timing.tcl  Flat timing of the top and its slices
# ============================================================================

# ----------------------------------------------------------------------------
# Session settings
# ----------------------------------------------------------------------------

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set design      $::env(FLAT_DESIGN)
set out         $::env(FLAT_OUT)
set checks      [expr { [info exists ::env(FLAT_CHECKS)] ? $::env(FLAT_CHECKS) : "timing" }]
set partitions  [expr { [info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : "" }]
set stopped     [expr { [info exists ::env(FLAT_STOPPED)] ? $::env(FLAT_STOPPED) : "" }]
set path_count  [expr { [info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10 }]
set slack_floor [expr { [info exists ::env(FLAT_SLACK_FLOOR)] ? $::env(FLAT_SLACK_FLOOR) : 0.0 }]
set label       $mode/$corner
set failures    {}
set started     [clock seconds]

proc fail {reason} {
  lappend ::failures $reason
  puts "FLAT FAIL $::label: $reason"
}

proc finish {} {
  if { [llength $::failures] } {
    exit 1
  }
  exit 0
}

proc stage {name} {
  puts [format "%-12s %5d s" $name [expr { [clock seconds] - $::started }]]
}

proc partition_of {name} {
  foreach instance $::partitions {
    if { [string match $instance/* $name] } {
      return $instance
    }
  }
  return ""
}

proc picoseconds {seconds} {
  return [format %.1f [expr { round($seconds * 1e13) / 10.0 + 0.0 }]]
}

file mkdir $out

if { [catch {

# ============================================================================
# Inputs
# ============================================================================

# FLAT_SPEF holds FILE for the top's own nets and INSTANCE=FILE for each copy
# of a partition.
set parasitics {}
foreach entry $::env(FLAT_SPEF) {
  if { [regexp {^([^=]+)=(.+)$} $entry -> instance file] } {
    lappend parasitics $instance $file
  } else {
    lappend parasitics {} $entry
  }
}

set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) [dict values $parasitics] $::env(FLAT_SDC)]
foreach file $inputs {
  if { ![file readable $file] } {
    fail "missing file $file"
  }
}
if { [llength $failures] } {
  finish
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# Warning 1212 is the ASAP7 libraries' timing groups on output pins.
suppress_msg 1212
foreach file $::env(FLAT_LIBS) {
  read_liberty $file
}

# Warnings from here to the end of the SDC are failures, because they mean a
# netlist, SPEF or constraint that does not match the design.
log_begin $out/read.log

foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
link_design $design

foreach instance $partitions {
  if { [get_cells -quiet $instance] eq "" } {
    fail "no instance $instance in $design"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

foreach {instance file} $parasitics {
  if { $instance eq "" } {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The layout has its clock tree, so the SDC's port budgets count from the
# propagated mean arrival of every register of both levels.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach file $::env(FLAT_SDC) {
  source $file
}
set_propagated_clock [all_clocks]

# Sign-off's derates, set again after the SDC. The top's SDC derates only its
# own SRAMs, and the slice's register files have only a typical view too.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set memories [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x256}]
if { [llength $memories] } {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late  1.10 -cell_delay $memories
}

log_end
stage read

set read_log [open $out/read.log]
set read_problems [regexp -all -inline -line {^(?:Warning|Error).*$} [read $read_log]]
close $read_log
foreach line [lrange $read_problems 0 9] {
  fail "while reading: $line"
}
if { [llength $read_problems] > 10 } {
  fail "[expr { [llength $read_problems] - 10 }] more warnings while reading, in $out/read.log"
}

# ============================================================================
# Annotation
# ============================================================================

# A driver with no load, such as an unread input or a dummy clock load, has no
# wire to extract and is left out of the count.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] eq "wire" } {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set report [open $out/annotation.rpt]
set unannotated {}
set counts 0
set section ""
foreach line [split [read $report] \n] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section] } {
    incr counts
  } elseif { [regexp {^\s+(\S+)$} $line -> name] && $section ne "" } {
    if { [loaded $name] } {
      lappend unannotated "$name ($section)"
    }
  } elseif { [string trim $line] ne "" } {
    fail "unparsed line in $out/annotation.rpt: $line"
  }
}
close $report
if { $counts != 2 } {
  fail "cannot read $out/annotation.rpt"
}
if { [llength $unannotated] } {
  fail "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
}
stage annotation

# ============================================================================
# Constrained endpoints
# ============================================================================

# Registers in a partition whose clock the mode stops have no clock, so their
# inputs are counted apart. Any other unconstrained endpoint fails.
check_setup -verbose -unconstrained_endpoints -loops -generated_clocks > $out/check_setup.rpt
set report [open $out/check_setup.rpt]
set heading ""
set resting 0
foreach line [split [read $report] \n] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line] } {
    set heading unconstrained
    set loose {}
  } elseif { [regexp {^Warning} $line] } {
    set heading other
    fail "check_setup: $line"
  } elseif { $heading eq "unconstrained" } {
    set name [string trim $line]
    if { [lsearch -exact $stopped [lindex [split $name /] 0]] >= 0 && [string first / $name] > 0 } {
      incr resting
    } else {
      lappend loose $name
      if { [llength $loose] == 1 } {
        fail "check_setup: unconstrained endpoint $name"
      }
    }
  } elseif { $heading eq "" } {
    fail "unparsed line in $out/check_setup.rpt: $line"
  }
}
close $report
if { [info exists loose] && [llength $loose] > 1 } {
  fail "check_setup: [llength $loose] unconstrained endpoints in all"
}
if { $resting } {
  puts "$resting unconstrained endpoints lie in [join $stopped {, }], whose clock $mode stops"
}
stage check_setup

# ============================================================================
# Timing
# ============================================================================

if { "timing" in $checks } {
  set summary [open $out/timing.tsv w]

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------

  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if { $worst > 1e6 } {
      fail "$check: no timed path"
      continue
    }
    set total [total_negative_slack -$side]
    set violators [sta::endpoint_violation_count $side]
    puts $summary [join [list $mode $corner $check all [format %.1f $worst] [format %.1f $total] $violators] \t]
    puts [format "%-6s WNS %8.1f ps  TNS %10.1f ps  %d violating endpoints" $check $worst $total $violators]
    if { $worst < $slack_floor } {
      fail [format "%s slack %.1f ps on %d endpoints, below %.1f ps" $check $worst $violators $slack_floor]
    }
    report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/$check.rpt

    # Port budgets count from the mean arrival of every register read here,
    # those of the slices too, so paths between registers are listed apart.
    set inner [lindex [find_timing_paths -from [all_registers] -to [all_registers] -path_delay $side \
                         -group_path_count 1 -sort_by_slack] 0]
    if { $inner ne "" } {
      set slack [picoseconds [$inner slack]]
      puts $summary [join [list $mode $corner $check registers $slack - -] \t]
      puts [format "%-6s WNS %8.1f ps between registers" $check $slack]
    }
  }
  stage slack

  # --------------------------------------------------------------------------
  # Slice boundary
  # --------------------------------------------------------------------------

  # Pins of each partition, or the design's own ports when it is timed alone.
  set boundary [dict create into {} out {}]
  if { [llength $partitions] } {
    foreach instance $partitions {
      foreach pin [get_pins -of_objects [get_cells $instance]] {
        if { [sta::is_clock $pin] } {
          continue
        }
        set direction [expr { [get_property $pin direction] eq "input" ? "into" : "out" }]
        dict lappend boundary $direction $pin
      }
    }
  } else {
    foreach port [get_ports *] {
      if { [sta::is_clock [sta::find_pin [get_full_name $port]]] } {
        continue
      }
      set direction [expr { [get_property $port direction] eq "input" ? "into" : "out" }]
      dict lappend boundary $direction $port
    }
  }

  # Inside a partition, or for a design timed alone, anything but a port.
  proc inside {name} {
    if { ![llength $::partitions] } {
      return [expr { [get_ports -quiet $name] eq "" }]
    }
    return [expr { [partition_of $name] ne "" }]
  }

  # Clock arrival at the register that launched a path, empty for a port.
  proc launch_clock {start side} {
    if { [get_cells -quiet -of_objects $start] eq "" } {
      return ""
    }
    set times {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if { [get_property $pin is_register_clock] } {
        lappend times [get_property $pin arrival_${side}_rise]
      }
    }
    if { ![llength $times] } {
      return ""
    }
    return [tcl::mathfunc::$side {*}$times]
  }

  # A path is split at the last point inside the partition going out and the
  # first one going in, which is the slice's own port buffer on either side.
  proc path_facts {end direction} {
    set points [get_property $end points]
    set split ""
    foreach point $points {
      if { [inside [get_full_name [get_property $point pin]]] } {
        set split [get_property $point arrival]
        if { $direction eq "into" } {
          break
        }
      }
    }
    return [list [picoseconds [$end slack]] [get_property $end startpoint] $split \
              [get_property [lindex $points end] arrival] [picoseconds [$end margin]] \
              [picoseconds [$end target_clk_delay]] [get_full_name [get_property $end endpoint]]]
  }

  # The part on the capture side holds the setup or hold time of the check.
  proc path_row {facts direction side} {
    lassign $facts slack start split arrival check capture endpoint
    set launch [launch_clock $start $side]
    set before -
    set after -
    if { $split ne "" } {
      set after [format %.1f [expr { $arrival - $split + $check }]]
      if { $launch ne "" } {
        set before [format %.1f [expr { $split - $launch }]]
      }
    }
    set launch [expr { $launch eq "" ? "-" : [format %.1f $launch] }]
    if { $direction eq "into" } {
      return [list $slack $launch $before $after $capture $endpoint]
    }
    return [list $slack $launch $after $before $capture $endpoint]
  }

  # One search a direction and check finds the worst path to every endpoint.
  # Flat, only paths between registers count, which leaves out the test ports
  # that reach a slice without a register in the top. The worst of each slice
  # is that of its own endpoints going in and of its own startpoints going out.
  set report_options [list -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  sta::parse_report_path_options report_checks report_options full 0

  set table [open $out/boundary.txt w]
  foreach direction {into out} {
    set pins [dict get $boundary $direction]
    set phrase [dict get {into into out {out of}} $direction]
    if { ![llength $pins] } {
      fail "no boundary pins $direction"
      continue
    }
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -sort_by_slack]
      set kept {}
      set worst_of [dict create]
      foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        if { [llength $partitions] && ([$start is_top_level_port] || [$finish is_top_level_port]) } {
          continue
        }
        lappend kept $end
        set owner [partition_of [get_full_name [expr { $direction eq "into" ? $finish : $start }]]]
        if { $owner ne "" && ![dict exists $worst_of $owner] } {
          dict set worst_of $owner [picoseconds [$end slack]]
        }
      }
      set kept [lrange $kept 0 [expr { $path_count - 1 }]]

      # An arrival query frees the path ends, so they are reported first.
      sta::redirect_file_begin $out/boundary_${direction}_$check.rpt
      sta::report_path_ends $kept
      sta::redirect_file_end
      set facts [lmap end $kept { path_facts $end $direction }]
      set rows [lmap fact $facts { path_row $fact $direction $side }]

      puts $table "Worst $check paths $phrase the slices, in ps."
      puts $table [format "  %9s %9s %9s %9s %9s  %s" slack launch top slice capture endpoint]
      if { ![llength $rows] } {
        puts $table "  none"
        if { [llength $stopped] < max(1, [llength $partitions]) } {
          fail "no $check path $phrase the slices"
        }
        puts $summary [join [list $mode $corner $check $direction - - -] \t]
        continue
      }
      foreach row $rows {
        puts $table [format "  %9s %9s %9s %9s %9s  %s" {*}$row]
      }
      puts $summary [join [list $mode $corner $check $direction [lindex $rows 0 0] - -] \t]
      foreach instance $partitions {
        set slack [expr { [dict exists $worst_of $instance] ? [dict get $worst_of $instance] : "-" }]
        puts $table [format "  %-10s worst %s" $instance $slack]
        puts $summary [join [list $mode $corner $check $direction,$instance $slack - -] \t]
      }
      puts $table ""
    }
  }
  close $table
  close $summary
  stage boundary
  puts [read [open $out/boundary.txt]]
}

# ============================================================================
# Clock
# ============================================================================

if { "clock" in $checks } {
  source [file join [file dirname [info script]] clock_flat.tcl]
  stage clock
}

} message] } {
  fail "error: $message"
}

if { ![llength $failures] } {
  puts "FLAT PASS $label"
}
finish
