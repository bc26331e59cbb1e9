# ============================================================================
# route_part.tcl  One part of the slice's detailed route
# ============================================================================

# The slice's detailed route takes longer than a working session can hold,
# and the router keeps no state of its own between runs. It therefore runs in
# parts of ROUTE_PART_ITERATIONS iterations, each from the database that the
# part before wrote, so that a stopped route resumes from its last part. A
# part that starts on wires keeps them, routes what has no wire, and then
# takes up the violations that the wires hold.
#
# A part that ends with violations writes ROUTE_PART_OUT. A part that ends
# with none repairs antennas as the stock route stage does and writes
# 5_2_route.odb, from which the stock flow goes on with fill. Either way it
# writes the count of violations to ROUTE_PART_STATUS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_PART_IN) 5_1_grt.sdc

if { ![grt::have_routes] } {
  utl::error FLW 990 "Route part: $::env(ROUTE_PART_IN) carries no global routes."
}
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    incr wired
  }
}
utl::info FLW 991 "Route part: $::env(ROUTE_PART_IN) has $wired signal nets with wires."

set_propagated_clock [all_clocks]

# The router writes its report at the end of the part; a report that is
# missing then is a failure, not a clean route.
set report $::env(ROUTE_PART_REPORT)
file delete -force $report
set arguments [list -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 \
  -drc_report_iter_step 5]
detailed_route {*}$arguments -droute_end_iter $::env(ROUTE_PART_ITERATIONS)

proc violations { report } {
  if { ![file exists $report] } {
    utl::error FLW 992 "Route part: the router wrote no report $report."
  }
  set count 0
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    }
  }
  close $stream
  return $count
}

set count [violations $report]
utl::info FLW 993 "Route part: $count violations after $::env(ROUTE_PART_ITERATIONS) iterations."

if { $count > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_PART_OUT)
} else {
  # Antennas, as the stock route stage repairs them, with each repair routed
  # again to no violations.
  set passes 0
  if { [repair_antennas] } {
    detailed_route {*}$arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    incr passes
  }
  while { [check_antennas] && $passes < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    incr passes
  }
  set count [violations $report]
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  if { ![design_is_routed] } {
    utl::error FLW 994 "Route part: the design has unrouted nets."
  }
  utl::info FLW 995 "Route part: $passes antenna repairs, $count violations."
  report_design_area
  if { $count == 0 } {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  } else {
    orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_PART_OUT)
  }
}

set stream [open $::env(ROUTE_PART_STATUS) w]
puts $stream $count
close $stream
