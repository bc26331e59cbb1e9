# ============================================================================
# handoff_views.tcl  Top LEF and one corner's Liberty
# ============================================================================

# One corner a session: with several corners loaded, every view would get the
# slow corner's clock-to-output and hide hold misses above the block.

set design  $::env(HANDOFF_DESIGN)
set corner  $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The model is written in func. The SDC is a copy without set_driving_cell,
# since a driving cell on the clock port would enter every arc of the model.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# func holds scan_en at 0, which would leave its pin without a check. Shift
# times it, so the views keep its setup and hold.
unset_case_analysis [get_ports scan_en]

# The chip supplies the clock's source latency.
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
puts "Views of $design at $corner from [file tail $::env(HANDOFF_DB)]"
