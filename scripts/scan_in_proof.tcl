# ============================================================================
# scan_in_proof.tcl  Scan inputs reach only disabled scan data pins
# ============================================================================

# ----------------------------------------------------------------------------
# Session settings
# ----------------------------------------------------------------------------

set mode     $::env(SCAN_IN_MODE)
set design   $::env(SCAN_IN_DESIGN)
set out      $::env(SCAN_IN_OUT)
set width    [expr { [info exists ::env(SCAN_IN_WIDTH)] ? $::env(SCAN_IN_WIDTH) : 20 }]
set failures {}
set started  [clock seconds]

proc fail {reason} {
  lappend ::failures $reason
  puts "SCAN-IN PROOF FAIL $::mode: $reason"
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

file mkdir $out

if { [catch {

# ============================================================================
# Inputs
# ============================================================================

foreach file [concat $::env(SCAN_IN_LIBS) $::env(SCAN_IN_NETLISTS) $::env(SCAN_IN_SDC)] {
  if { ![file readable $file] } {
    fail "missing file $file"
  }
}
if { [llength $failures] } {
  finish
}

suppress_msg 1212
foreach file $::env(SCAN_IN_LIBS) {
  read_liberty $file
}

# Warnings from here to the end of the SDC are failures, because a cell left
# unlinked or a constraint that matches nothing would hide a path.
log_begin $out/read.log

foreach file $::env(SCAN_IN_NETLISTS) {
  read_verilog $file
}
link_design $design

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach file $::env(SCAN_IN_SDC) {
  source $file
}

log_end

set read_log [open $out/read.log]
foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} [read $read_log]] {
  fail "while reading: $line"
}
close $read_log
stage read

# ============================================================================
# Ports
# ============================================================================

set ports [get_ports -quiet {scan_in[*]}]
if { [llength $ports] != $width } {
  fail "get_ports scan_in\[*\] gives [llength $ports] ports, not $width"
}
set port_names {}
for { set bit 0 } { $bit < $width } { incr bit } {
  set name "scan_in\[$bit\]"
  set port [get_ports -quiet $name]
  if { $port eq "" } {
    fail "no port $name"
  } elseif { [get_property $port direction] ne "input" } {
    fail "port $name is [get_property $port direction], not an input"
  } else {
    lappend port_names $name
  }
}

# ============================================================================
# Liberty text
# ============================================================================

proc liberty_text {file} {
  if { ![info exists ::liberty_cache($file)] } {
    set channel [open $file rb]
    if { [string match *.gz $file] } {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set ::liberty_cache($file) [string map [list "\\\r\n" " " "\\\n" " "] $text]
  }
  return $::liberty_cache($file)
}

# Index of the brace that closes the group opened at index start, skipping
# quoted strings and comments.
proc group_end {text start} {
  set depth 0
  set index $start
  while { [regexp -indices -start $index {[{}"]|/\*} $text match] } {
    set index [lindex $match 0]
    switch -- [string range $text {*}$match] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          return $index
        }
      }
      "\"" {
        set index [string first "\"" $text [expr { $index + 1 }]]
      }
      "/*" {
        set index [string first "*/" $text [expr { $index + 2 }]]
      }
    }
    if { $index < 0 } {
      break
    }
    incr index
  }
  error "unbalanced group at character $start"
}

proc cell_body {file cell} {
  set text [liberty_text $file]
  set quoted [regsub -all {\W} $cell {\\&}]
  if { ![regexp -indices "\\mcell\\s*\\(\\s*\"?$quoted\"?\\s*\\)\\s*\\\{" $text match] } {
    error "no cell $cell in $file"
  }
  set open [lindex $match 1]
  return [string range $text $open [group_end $text $open]]
}

# The attributes of the ff groups of one cell, as a list of dictionaries.
proc ff_groups {file cell} {
  set body [cell_body $file $cell]
  set groups {}
  foreach match [regexp -all -indices -inline {\mff\s*\([^)]*\)\s*\{} $body] {
    set open [lindex $match 1]
    set group [string range $body [expr { $open + 1 }] [expr { [group_end $body $open] - 1 }]]
    if { [regexp {[{}]} $group] } {
      error "nested group in an ff group of $cell"
    }
    set attributes [dict create]
    foreach statement [split $group \;] {
      if { [string trim $statement] eq "" } {
        continue
      }
      if { ![regexp {^\s*(\w+)\s*:\s*(?:"([^"]*)"|([^"\s]+))\s*$} $statement -> key quoted_value bare_value] } {
        error "unparsed statement in an ff group of $cell: [string trim $statement]"
      }
      dict set attributes $key "$quoted_value$bare_value"
    }
    lappend groups $attributes
  }
  return $groups
}

# ============================================================================
# Boolean functions
# ============================================================================

# Liberty operators, from the loosest: + and | (or), * & and a space (and),
# ^ (exclusive or), then ! before and ' after an operand. The result is a Tcl
# expression over the array value.
proc tokens {expression} {
  set list [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S} $expression]
  foreach token $list {
    if { ![regexp {^([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])$} $token] } {
      error "unexpected character $token in \"$expression\""
    }
  }
  return $list
}

proc parse_function {expression} {
  set ::parse_tokens [tokens $expression]
  set ::parse_index 0
  set code [parse_or]
  if { $::parse_index != [llength $::parse_tokens] } {
    error "unexpected [lindex $::parse_tokens $::parse_index] in \"$expression\""
  }
  return $code
}

proc peek {} {
  return [lindex $::parse_tokens $::parse_index]
}

proc parse_or {} {
  set code [parse_and]
  while { [peek] in {+ |} } {
    incr ::parse_index
    set code "($code || [parse_and])"
  }
  return $code
}

proc parse_and {} {
  set code [parse_xor]
  while { [peek] in {* &} || [regexp {^([A-Za-z_]\w*|[01(!])$} [peek]] } {
    if { [peek] in {* &} } {
      incr ::parse_index
    }
    set code "($code && [parse_xor])"
  }
  return $code
}

proc parse_xor {} {
  set code [parse_unary]
  while { [peek] eq "^" } {
    incr ::parse_index
    set code "($code ^ [parse_unary])"
  }
  return $code
}

proc parse_unary {} {
  set token [peek]
  incr ::parse_index
  if { $token eq "!" } {
    return "(![parse_unary])"
  }
  if { $token eq "(" } {
    set code [parse_or]
    if { [peek] ne ")" } {
      error "missing ) in \"[join $::parse_tokens]\""
    }
    incr ::parse_index
  } elseif { $token in {0 1} } {
    set code $token
  } elseif { [regexp {^[A-Za-z_]\w*$} $token] } {
    set code "\$value($token)"
  } else {
    error "unexpected [expr { $token eq "" ? "end" : $token }] in \"[join $::parse_tokens]\""
  }
  while { [peek] eq "'" } {
    incr ::parse_index
    set code "(!$code)"
  }
  return $code
}

proc evaluate {code assignment} {
  array set value $assignment
  return [expr $code]
}

# ============================================================================
# Cell classes
# ============================================================================

# A cell passes the trace on when every output has a function of its inputs
# alone. Flops, latches, clock gates and macros have outputs that name an
# internal state or carry no function.
proc combinational {cell} {
  if { [info exists ::combinational_cache($cell)] } {
    return $::combinational_cache($cell)
  }
  set internal {}
  set functions {}
  set ports [$cell liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    switch -- [sta::liberty_port_direction $port] {
      internal { lappend internal [$port name] }
      output - bidirect - tristate { lappend functions [$port function] }
    }
  }
  $ports finish
  set result [expr { [llength $functions] > 0 }]
  foreach function $functions {
    if { $function eq "" } {
      set result 0
    }
    foreach token [regexp -all -inline {[A-Za-z_]\w*} $function] {
      if { $token in $internal } {
        set result 0
      }
    }
  }
  set ::combinational_cache($cell) $result
  return $result
}

proc pin_kind {pin} {
  set instance [$pin instance]
  if { [get_property $instance is_clock_gate] } {
    return "clock gate pin"
  }
  if { [get_property $instance is_macro] || [get_property $instance is_memory] } {
    return "macro pin"
  }
  if { [get_property $pin is_register_clock] } {
    return "clock pin"
  }
  switch -- [[$pin liberty_port] name] {
    D       { return "data pin" }
    SE      { return "scan enable pin" }
    default { return "pin" }
  }
}

# ============================================================================
# Fanout of each scan input
# ============================================================================

# The netlist trace follows every net to its leaf loads and every output of a
# combinational cell, whatever its timing arcs or constants. It stops at the
# first sequential, clock gate or macro pin and at output ports.
proc trace {start} {
  set endpoints {}
  set wrong [dict create]
  set visited [dict create [get_full_name $start] 1]
  set drivers [list $start]
  while { [llength $drivers] } {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set pins [$driver connected_pin_iterator]
    while { [$pins has_next] } {
      set pin [$pins next]
      if { [$pin is_hierarchical] || ![$pin is_load] } {
        continue
      }
      set name [get_full_name $pin]
      if { [$pin is_top_level_port] } {
        dict set wrong $name "output port $name"
        continue
      }
      set cell [[$pin instance] liberty_cell]
      if { $cell eq "NULL" } {
        dict set wrong $name "pin $name of [get_property [$pin instance] ref_name], which has no Liberty cell"
        continue
      }
      if { ![combinational $cell] } {
        if { [[$pin liberty_port] name] eq "SI" } {
          lappend endpoints $name
        } else {
          dict set wrong $name "[pin_kind $pin] $name ([$cell name])"
        }
        continue
      }
      set outputs [[$pin instance] pin_iterator]
      while { [$outputs has_next] } {
        set output [$outputs next]
        if { [$output is_driver] && ![dict exists $visited [get_full_name $output]] } {
          dict set visited [get_full_name $output] 1
          lappend drivers $output
        }
      }
      $outputs finish
    }
    $pins finish
  }
  return [list [lsort -unique $endpoints] $wrong]
}

set report [open $out/fanout.txt w]
puts $report [format "%-12s %6s %6s  %s" port all timing endpoints]
set endpoints [dict create]
foreach name $port_names {
  lassign [trace [sta::find_pin $name]] reached wrong
  foreach {pin phrase} $wrong {
    fail "$name reaches $phrase, not an SI pin"
  }

  # OpenSTA's own fanout search, as a second opinion. In this build
  # get_fanout takes the place of all_fanout, and -trace_arcs timing and
  # enabled are the same search. Only all passes disabled arcs and constants.
  set found {}
  foreach arcs {all timing} {
    dict set found $arcs [lsort -unique [lmap pin [get_fanout -from [get_ports $name] -flat -endpoints_only \
                                                     -trace_arcs $arcs] { get_full_name $pin }]]
  }
  set traced [lsort -unique [concat $reached [dict keys $wrong]]]
  foreach pin [dict get $found all] {
    if { $pin ni $traced } {
      fail "$name: get_fanout -trace_arcs all finds $pin, which the netlist trace does not reach"
    }
  }
  foreach pin $traced {
    if { $pin ni [dict get $found all] } {
      fail "$name: the netlist trace reaches $pin, which get_fanout -trace_arcs all does not"
    }
  }

  if { ![llength $traced] } {
    fail "$name reaches no endpoint"
  }
  foreach pin $reached {
    dict lappend endpoints $pin $name
  }
  puts $report [format "%-12s %6d %6d  %s" $name [llength [dict get $found all]] [llength [dict get $found timing]] $traced]
  if { [dict get $found timing] ne [dict get $found all] } {
    puts $report [format "%-12s %6s %6s  %s" "" "" timing [dict get $found timing]]
    puts "$name: get_fanout -trace_arcs timing stops at the mode's constants and finds\
          [join [dict get $found timing] {, }]"
  }
  puts [format "%-12s %d endpoints: %s" $name [llength $traced] [join $traced {, }]]
}
close $report
stage fanout

# ============================================================================
# Next-state functions
# ============================================================================

set cells [dict create]
foreach pin [dict keys $endpoints] {
  set cell [[[sta::find_pin $pin] instance] liberty_cell]
  dict set cells [$cell name] $cell
}

foreach name [lsort [dict keys $cells]] {
  set file [get_property [dict get $cells $name] filename]
  set copies [llength [get_lib_cells -quiet */$name]]
  if { $copies != 1 } {
    fail "cell $name is defined in $copies libraries"
    continue
  }
  if { [catch { ff_groups $file $name } groups] } {
    fail "cell $name: $groups"
    continue
  }
  if { [llength $groups] != 1 } {
    fail "cell $name has [llength $groups] ff groups in $file"
    continue
  }
  set group [lindex $groups 0]
  set leaks {}
  dict for {key text} $group {
    if { $key ne "next_state" && [regexp {\mSI\M} $text] } {
      lappend leaks $key
    }
  }
  if { [llength $leaks] } {
    fail "cell $name: SI appears in [join $leaks {, }] of its ff group"
  }
  if { ![dict exists $group next_state] } {
    fail "cell $name has no next_state in its ff group"
    continue
  }
  set next_state [dict get $group next_state]
  if { [catch { parse_function $next_state } code] } {
    fail "cell $name: cannot parse next_state \"$next_state\": $code"
    continue
  }

  # Every assignment of the other variables with SE at 0, once with SI at 0
  # and once at 1.
  set others [lsort -unique [lsearch -all -inline -not -regexp [regexp -all -inline {[A-Za-z_]\w*} $next_state] {^S[EI]$}]]
  if { [llength $others] > 16 } {
    fail "cell $name: next_state has [llength $others] variables"
    continue
  }
  set differ {}
  for { set row 0 } { $row < (1 << [llength $others]) } { incr row } {
    set assignment [list SE 0]
    for { set bit 0 } { $bit < [llength $others] } { incr bit } {
      lappend assignment [lindex $others $bit] [expr { ($row >> $bit) & 1 }]
    }
    if { [evaluate $code [concat $assignment SI 0]] != [evaluate $code [concat $assignment SI 1]] } {
      lappend differ [join [lrange $assignment 2 end] =]
    }
  }
  if { [llength $differ] } {
    fail "cell $name: next_state \"$next_state\" depends on SI with SE=0 (at [lindex $differ 0])"
    continue
  }
  puts "cell $name: next_state \"$next_state\" with SE=0 is the same for SI=0 and SI=1\
        over [expr { 1 << [llength $others] }] assignments ($file)"
}
stage functions

# ============================================================================
# Other uses of SI
# ============================================================================

# A scan cell can also pass SI to an output of its own (a scan-out pin, for
# example), and the setup false path would hide that path. No port function or
# three-state condition may name SI, and every timing arc that OpenSTA holds
# for the cell may touch SI only as a setup or hold check on it. The Liberty
# text is searched as well, because OpenSTA keeps no x_function or
# state_function.
foreach name [lsort [dict keys $cells]] {
  set cell [dict get $cells $name]
  set before [llength $failures]
  set ports [$cell liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    foreach {kind function} [list function [$port function] "three-state enable" [$port tristate_enable]] {
      if { [regexp {\mSI\M} $function] } {
        fail "cell $name: $kind \"$function\" of port [$port name] names SI"
      }
    }
  }
  $ports finish

  set checks 0
  foreach arcs [$cell timing_arc_sets] {
    set from [[$arcs from] name]
    set to   [[$arcs to] name]
    if { $from ne "SI" && $to ne "SI" } {
      continue
    }
    if { $to eq "SI" && [$arcs role] in {setup hold} } {
      incr checks
      continue
    }
    fail "cell $name: timing arc $from -> $to ([$arcs role]) is not a setup or hold check on SI"
  }

  set file [get_property $cell filename]
  if { [catch { cell_body $file $name } body] } {
    fail "cell $name: $body"
    continue
  }
  set attributes 0
  foreach {-> attribute quoted_value bare_value} [regexp -all -inline \
      {\m(function|three_state|x_function|state_function)\s*:\s*(?:"([^"]*)"|([^"\s;]+))} $body] {
    incr attributes
    if { [regexp {\mSI\M} "$quoted_value$bare_value"] } {
      fail "cell $name: $attribute \"$quoted_value$bare_value\" in $file names SI"
    }
  }
  if { [llength $failures] == $before } {
    puts "cell $name: SI in $checks setup and hold arcs only, in none of $attributes function attributes"
  }
}
stage arcs

# ============================================================================
# Scan enables
# ============================================================================

# Start points of the fan-in of one pin, traced back through every input of
# each combinational cell. Ports, outputs of other cells, tie cells, floating
# inputs and nets without exactly one driver are start points. The second
# result gives the driver of every pin passed, the third the input pins of
# every cell output passed.
proc fanin_trace {pin} {
  set starts  {}
  set drivers [dict create]
  set inputs  [dict create]
  set loads   [list $pin]
  while { [llength $loads] } {
    set load  [lindex $loads 0]
    set loads [lrange $loads 1 end]

    set found {}
    set pins [$load connected_pin_iterator]
    while { [$pins has_next] } {
      set other [$pins next]
      if { ![$other is_hierarchical] && [$other is_driver] } {
        lappend found $other
      }
    }
    $pins finish
    if { [llength $found] != 1 } {
      lappend starts "[llength $found] drivers of [get_full_name $load]"
      continue
    }
    set driver [lindex $found 0]
    set name   [get_full_name $driver]
    dict set drivers [get_full_name $load] $name
    if { [dict exists $inputs $name] } {
      continue
    }
    if { [$driver is_top_level_port] } {
      lappend starts $name
      continue
    }

    set instance [$driver instance]
    set cell     [$instance liberty_cell]
    set cell_inputs {}
    if { $cell ne "NULL" && [combinational $cell] } {
      set ports [$cell liberty_port_iterator]
      while { [$ports has_next] } {
        set port [$ports next]
        if { [sta::liberty_port_direction $port] eq "input" } {
          lappend cell_inputs [$port name]
        }
      }
      $ports finish
    }
    if { ![llength $cell_inputs] } {
      lappend starts "$name ([get_property $instance ref_name])"
      continue
    }
    dict set inputs $name {}
    foreach port $cell_inputs {
      set input [$instance find_pin $port]
      if { $input eq "NULL" } {
        lappend starts "floating input [get_full_name $instance]/$port"
        continue
      }
      dict lappend inputs $name $input
      lappend loads $input
    }
  }
  return [list [lsort -unique $starts] $drivers $inputs]
}

# Value of a driver in the fan-in with scan_en at 0, from the Liberty
# functions of the cells alone, so constants set on inner pins play no part.
proc cone_value {name drivers inputs} {
  if { $name eq "scan_en" } {
    return 0
  }
  if { [info exists ::cone_values($name)] } {
    if { $::cone_values($name) eq "loop" } {
      error "combinational loop through $name"
    }
    return $::cone_values($name)
  }
  set ::cone_values($name) loop
  set driver   [sta::find_pin $name]
  set function [[$driver liberty_port] function]
  set code     [parse_function $function]
  set assignment {}
  foreach input [dict get $inputs $name] {
    lappend assignment [[$input liberty_port] name] \
                       [cone_value [dict get $drivers [get_full_name $input]] $drivers $inputs]
  }
  set ::cone_values($name) [evaluate $code $assignment]
  return $::cone_values($name)
}

if { [get_ports -quiet scan_en] eq "" } {
  fail "no port scan_en"
} elseif { [set value [sta::pin_sim_logic_value [sta::find_pin scan_en]]] ne "0" } {
  fail "port scan_en is $value under the $mode constants"
}

set held 0
foreach pin [dict keys $endpoints] {
  set instance [[sta::find_pin $pin] instance]
  set enable [$instance find_pin SE]
  if { $enable eq "NULL" } {
    fail "flop [get_full_name $instance] has no SE pin"
    continue
  }
  set enable_name [get_full_name $enable]
  set reached [join [dict get $endpoints $pin] {, }]

  lassign [fanin_trace $enable] starts drivers inputs
  set found [lsort -unique [lmap start [get_fanin -to $enable -flat -startpoints_only -trace_arcs all] {
    get_full_name $start
  }]]
  set before [llength $failures]
  if { $found ne "scan_en" } {
    fail "SE pin $enable_name: get_fanin -trace_arcs all finds [join $found {, }], not scan_en alone"
  }
  if { $starts ne "scan_en" } {
    fail "SE pin $enable_name has fan-in from [join $starts {, }], not from scan_en alone"
  } elseif { [catch { cone_value [dict get $drivers $enable_name] $drivers $inputs } value] } {
    fail "SE pin $enable_name: $value"
  } elseif { $value ne "0" } {
    fail "SE pin $enable_name is $value with scan_en at 0 through the functions of its fan-in, reached from $reached"
  }

  set value [sta::pin_sim_logic_value $enable]
  if { $value ne "0" } {
    fail "SE pin $enable_name is $value under the $mode constants, reached from $reached"
  }
  if { [llength $failures] == $before } {
    incr held
  }
}
puts "$held of [dict size $endpoints] SE pins are driven from scan_en alone and are 0 under the $mode constants"
stage enables

# ============================================================================
# Exception
# ============================================================================

# The constraints as OpenSTA holds them are written out and read back in a
# child interpreter, in which object queries return their names and every
# command other than a path exception is ignored.
write_sdc -no_timestamp $out/constraints.sdc
set reader [interp create]
$reader eval {
  set exceptions {}
  proc unknown {args} {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    proc $query {args} "return \[list [string range $query 4 end-1]:\[lindex \$args end\]\]"
  }
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    proc $command {args} "lappend ::exceptions [list $command] \$args"
  }
}
set channel [open $out/constraints.sdc]
set written [read $channel]
close $channel
$reader eval $written
set exceptions [$reader eval { set exceptions }]
interp delete $reader

set claimed [lmap name $port_names { string cat port: $name }]
set matching 0
foreach {command arguments} $exceptions {
  set flags {}
  set objects {}
  set named 0
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set argument [lindex $arguments $index]
    if { $argument eq "-comment" } {
      incr index
    } elseif { [regexp {^-(rise_|fall_)?(from|to|through)$} $argument] } {
      incr index
      set list [concat {*}[lindex $arguments $index]]
      dict lappend objects $argument {*}$list
      if { [lsearch -glob $list {port:scan_in\[*}] >= 0 } {
        set named 1
      }
    } elseif { [string match -* $argument] } {
      lappend flags $argument
    }
  }
  if { !$named } {
    continue
  }
  set from [expr { [dict exists $objects -from] ? [lsort [dict get $objects -from]] : {} }]
  if { $command eq "set_false_path" && $flags eq "-setup" && [dict keys $objects] eq "-from" } {
    if { $from ne [lsort $claimed] } {
      set covered [llength [lsearch -all -glob $from {port:scan_in\[*}]]
      fail "the setup false path covers $covered of $width scan_in ports and [expr { [llength $from] - $covered }] other objects"
      continue
    }
    incr matching
  } else {
    fail "exception $command $flags [dict keys $objects] names a scan_in port"
  }
}
if { $matching != 1 } {
  fail "$matching setup false paths from exactly scan_in\[0\] to scan_in\[[expr { $width - 1 }]\] in $out/constraints.sdc"
}
stage exception

if { ![llength $failures] } {
  puts "SCAN-IN PROOF PASS $mode: [llength $port_names] ports, [dict size $endpoints] endpoints, all SI pins\
        with SE at 0 from scan_en alone, [dict size $cells] cells ([join [lsort [dict keys $cells]] {, }]), 1 exception of $width ports"
}

} message] } {
  fail "error: $message"
}

finish
