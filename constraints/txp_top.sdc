# ============================================================================
# txp_top.sdc  Top constraints for the func, func_off and shift modes
# ============================================================================

# Times in ps, loads in fF. Sign-off names the mode in SIGNOFF_MODE. The
# implementation flow reads this file without a mode: it then times func with
# scan_en free, so that shift paths get hold repair too.

source /opt/signoff/sdc.tcl

set mode flow
if { [info exists ::SIGNOFF_MODE] } {
  set mode $::SIGNOFF_MODE
} elseif { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}

switch -- $mode {
  flow -
  func -
  func_off {
    set clock        clk_core
    set period       1000
    set axi_budget   400
    set port_budget  500
  }
  shift {
    set clock        scan_clk
    set period       10000
    set axi_budget   3000
    set port_budget  3000
  }
  default {
    error "txp_top.sdc: no mode $mode"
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

# The SRAMs have only a typical view, so they carry twice the derate of the cells.
# The slices' fakeregfile_128x64 is present when the slice netlists are read
# with the top for flat timing.
set memories [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ============================================================================
# Mode
# ============================================================================

switch -- $mode {
  flow {
    # test_mode is static, and left free it would put the power handshake
    # input on the isolation enable of every slice output.
    set_case_analysis 0 [get_ports test_mode]
  }
  func -
  func_off {
    # Scan muxes pass functional data and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # The power request and the isolation follow the sequencer.
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # scan_en stays free, because it switches between shift and capture.
    # Its paths to the SE pins of both levels are timed at the shift clock.
    # The power request is held low, so VDD_SW stays on through test.
    set_case_analysis 1 [get_ports test_mode]
  }
}

# ----------------------------------------------------------------------------
# Slices off
# ----------------------------------------------------------------------------

# Sign-off reads the layout flat, so the sequencer's outputs are held at the
# leaf pins that they reach. The isolation enable at 1 is every clamp's pass
# input at 0 (pass is the inverted enable), and each slice clock enable at 0 is
# its clock gate's ENA at 0.
if { $mode eq "func_off" } {
  set clamp_pass {}
  set gate_enables {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if { [regexp {(^|\.)u_and$} $name] && [string match AND2* $master] } {
      lappend clamp_pass [get_pins -of_objects $cell -filter "lib_pin_name == B"]
    } elseif { [regexp {(^|\.)u_icg$} $name] && [string match ICG* $master] } {
      lappend gate_enables [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    }
  }
  if { [llength $clamp_pass] == 0 || [llength $gate_enables] != 4 } {
    error "txp_top.sdc: found [llength $clamp_pass] clamps and [llength $gate_enables] slice clock gates"
  }
  # Slices isolated: every slice output is clamped to 0.
  set_case_analysis 0 $clamp_pass
  # Slice clocks stopped: no slice register or pin is clocked.
  set_case_analysis 0 $gate_enables
}

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the top's registers.
set outside [at_mean_arrival $clock]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0            [get_ports rst_n]

# ----------------------------------------------------------------------------
# Command link
# ----------------------------------------------------------------------------

set command_inputs [get_ports {cmd_valid cmd_data[*] cmd_last}]
set_input_delay  {*}$outside -max $port_budget $command_inputs
set_input_delay  {*}$outside -min 0            $command_inputs
set_output_delay {*}$outside -max $port_budget [get_ports cmd_ready]
set_output_delay {*}$outside -min 0            [get_ports cmd_ready]

# ----------------------------------------------------------------------------
# Completion
# ----------------------------------------------------------------------------

set completion_outputs [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -max $port_budget $completion_outputs
set_output_delay {*}$outside -min 0            $completion_outputs
set_input_delay  {*}$outside -max $port_budget [get_ports cpl_ready]
set_input_delay  {*}$outside -min 0            [get_ports cpl_ready]

# ----------------------------------------------------------------------------
# AXI4 read
# ----------------------------------------------------------------------------

set read_outputs [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arid[*]
                             m_axi_arcache[*] m_axi_arprot[*] m_axi_arvalid m_axi_rready}]
set read_inputs  [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rid[*] m_axi_rvalid}]
set_output_delay {*}$outside -max $axi_budget $read_outputs
set_output_delay {*}$outside -min 0           $read_outputs
set_input_delay  {*}$outside -max $axi_budget $read_inputs
set_input_delay  {*}$outside -min 0           $read_inputs

# ----------------------------------------------------------------------------
# AXI4 write
# ----------------------------------------------------------------------------

set write_outputs [get_ports {m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_awid[*]
                              m_axi_awcache[*] m_axi_awprot[*] m_axi_awvalid
                              m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready}]
set write_inputs  [get_ports {m_axi_awready m_axi_wready m_axi_bresp[*] m_axi_bid[*] m_axi_bvalid}]
set_output_delay {*}$outside -max $axi_budget $write_outputs
set_output_delay {*}$outside -min 0           $write_outputs
set_input_delay  {*}$outside -max $axi_budget $write_inputs
set_input_delay  {*}$outside -min 0           $write_inputs

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max $port_budget $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]

# scan_en changes only between shift and capture, at the 100 MHz shift clock,
# and shift leaves it free, so its setup and hold are timed there. The flow
# times it at the functional clock, so it keeps only its hold and does not
# rebuild the enable tree for a 1 GHz budget.
if { $mode eq "flow" } {
  set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Power handshake
# ----------------------------------------------------------------------------

# The power manager runs on its own clock, so neither handshake signal has a
# cycle relation to clk_core. The port delays only anchor the paths for the
# timer, so they are zero and have no reference pin: a port delay counts
# inside the bound, and one taken from the mean register arrival would carry
# the clock latency that the bound leaves out. Each path is bounded to one
# period from the port or register, without clock latency, and has no hold
# requirement.
set_input_delay  -clock $clock 0 [get_ports pwr_off_ack]
set_output_delay -clock $clock 0 [get_ports pwr_off_req]

# pwr_off_ack enters a two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports pwr_off_ack]
# An asynchronous input has no hold relation.
set_false_path -hold -from [get_ports pwr_off_ack]
# pwr_off_req leaves a register that the manager synchronizes.
set_max_delay 1000 -ignore_clock_latency -to [get_ports pwr_off_req]
# The manager samples it asynchronously, so it has no hold relation.
set_false_path -hold -to [get_ports pwr_off_req]
