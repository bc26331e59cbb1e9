# ============================================================================
# scan_enable_paths.tcl  scan_en paths in shift at one corner
# ============================================================================

# Reports the worst setup and hold of the paths from scan_en in shift before
# sign-off can run: placement parasitics unless the database has a SPEF
# beside it, propagated clocks once the tree is built.

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)

set name [file rootname [file tail $::env(PATHS_DB)]]
set built [regexp {^[4-6]_} $name]
if { $built } {
  set ::clock_tree_built 1
}

set ::SIGNOFF_MODE shift
read_sdc $::env(PATHS_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(PATHS_DB)].spef
if { [file exists $spef] } {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
if { $built } {
  set_propagated_clock [all_clocks]
}

# Paths
puts "scan_en paths of $name at $::env(PATHS_CORNER) in shift, $parasitics parasitics"
set endpoints [get_fanout -from [get_ports scan_en] -endpoints_only]
set late 0
set worst ""
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if { $slack eq "" } {
    continue
  }
  if { $slack < 0 } {
    incr late
  }
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
  }
}
if { $worst eq "" } {
  error "scan_enable_paths.tcl: no endpoint of scan_en has a hold slack"
}
puts "endpoints reached from scan_en: [llength $endpoints], [format {%d with negative hold slack, worst hold slack %.1f ps} $late $worst]"
report_checks -from [get_ports scan_en] -path_delay min -digits 1 -fields {slew capacitance fanout}
report_checks -from [get_ports scan_en] -path_delay max -digits 1
report_checks -from [get_ports scan_en] -path_delay min -group_path_count 10 -format end -digits 1
