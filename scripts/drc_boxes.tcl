# ============================================================================
# drc_boxes.tcl  Die and macro boxes of a database, in um
# ============================================================================

read_db $::env(BOXES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES_FILE) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
