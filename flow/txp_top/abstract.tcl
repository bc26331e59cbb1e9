# ============================================================================
# abstract.tcl  Slice LEF and one corner's Liberty from its database
# ============================================================================

# One corner a session: with several corners loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the top.

set corner  $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# ---------------------------------------------------------------------------
# Stage of the database
# ---------------------------------------------------------------------------
# The stage number leads the name of an ORFS result (3_place, 4_cts,
# 6_final); the slice flow's own copies are named placed.odb and scanned.odb.
set name [file rootname [file tail $::env(ABSTRACT_DB)]]
if { ![regexp {^([0-9])_} $name -> stage] } {
  set stage [dict get {placed 3 scanned 3 routed 5 final 6} $name]
}
set spef [file rootname $::env(ABSTRACT_DB)].spef
if { $stage >= 4 } {
  set ::clock_tree_built 1
}

# The SDC is a copy of the slice's without set_driving_cell, since a driving
# cell on the clock port would enter every arc of the model. Its func mode
# holds scan_en at 0, which would leave that pin without a check. The top
# times scan_en in shift, so the views keep its setup and hold.
read_sdc $::env(ABSTRACT_SDC)
unset_case_analysis [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
if { $stage >= 6 && [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

# The top supplies the clock's source latency.
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
set lib_file $out_dir/txp_slice_$corner.lib
write_timing_model -library_name txp_slice_$corner -cell_name txp_slice $lib_file

# Before its tree the slice's clock is one unbuffered net per gate, and the
# model's clock tree path (over 3 ns on a placed slice) is no latency that the
# top will see. The path is set to zero there, as for the top's own ideal clock.
if { $stage < 4 } {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
  set zeroed [regsub -all $pattern $text {\10.00000\20.00000\3} text]
  if { $zeroed != 2 } {
    error "abstract.tcl: found $zeroed clock tree paths in $lib_file, expected 2"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel $text
  close $channel
}

# Every slice input leads to a cell of the platform's libraries, whose limit
# on a pin's edge is 320 ps. The timing model's checks at its inputs are
# scalar, taken with a sharp edge, so without a limit the top's repair and
# sign-off would accept any edge there (run T07 reached the fill bus pins
# with edges of 200 to 1,200 ps at SS). The timer takes a library's default
# limit for outputs only, so each input gets its own.
set edge_limit 320
set channel [open $lib_file]
set text [read $channel]
close $channel
if { [regsub {(\n\s*time_unit\s*:\s*"1ps";)} $text "\\1\n  default_max_transition         : $edge_limit;" text] != 1 } {
  error "abstract.tcl: no time unit of 1ps in $lib_file"
}
set inputs [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $edge_limit;" text]
if { $inputs == 0 } {
  error "abstract.tcl: no input pins in $lib_file"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/txp_slice.lef
}
puts "Slice views of $corner from [file tail $::env(ABSTRACT_DB)] (stage $stage)"
