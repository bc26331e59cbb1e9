# ============================================================================
# txp_slice.sdc  Slice constraints for the func and shift modes
# ============================================================================

# Times in ps, loads in fF. The mode comes from sign-off (SIGNOFF_MODE) and is func
# in the implementation flow.

source /opt/signoff/sdc.tcl

set mode func
if { [info exists ::SIGNOFF_MODE] } {
  set mode $::SIGNOFF_MODE
} elseif { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}

switch -- $mode {
  func {
    set clock      clk_core
    set period     1000
    set budget     700
  }
  shift {
    set clock      scan_clk
    set period     10000
    set budget     3000
  }
  default {
    error "txp_slice.sdc: no mode $mode"
  }
}

# ============================================================================
# Clock
# ============================================================================

create_clock -name $clock -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have only a typical view, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Mode
# ============================================================================

# Scan enable is low in func, so the scan muxes pass functional data and the
# clock gates follow their enables. Shift leaves it free, because it switches
# between shift and capture, and times its paths to the SE pins.
if { $mode eq "func" } {
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Ports
# ============================================================================

# Inputs come from the top's registers, clock gate and buffers. The abstract
# views are written from a copy of this file without the driving cell, so the
# top does not count the driver twice.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Each output drives the top's isolation gate over a short strip wire.
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the slice registers. The slice
# keeps 300 ps of each boundary path in func; shift uses the top's 3 ns.
set outside [at_mean_arrival $clock]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0       [get_ports rst_n]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_inputs [get_ports {fill_valid fill_data[*] fill_info[*]}]
set_input_delay  {*}$outside -max $budget $fill_inputs
set_input_delay  {*}$outside -min 0       $fill_inputs
set_output_delay {*}$outside -max $budget [get_ports fill_credit]
set_output_delay {*}$outside -min 0       [get_ports fill_credit]

# ----------------------------------------------------------------------------
# Drain request
# ----------------------------------------------------------------------------

set drain_requests [get_ports {drain_req_valid drain_req_info[*]}]
set_input_delay {*}$outside -max $budget $drain_requests
set_input_delay {*}$outside -min 0       $drain_requests

# ----------------------------------------------------------------------------
# Drain return
# ----------------------------------------------------------------------------

set drain_returns [get_ports {drain_valid drain_data[*] drain_mask[*] drain_tag[*]}]
set_output_delay {*}$outside -max $budget $drain_returns
set_output_delay {*}$outside -min 0       $drain_returns

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -max $budget $test_inputs
set_input_delay  {*}$outside -min 0       $test_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]
