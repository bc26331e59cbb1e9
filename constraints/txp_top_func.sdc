# ============================================================================
# txp_top_func.sdc  Test port exceptions of the functional modes
# ============================================================================

# Read after txp_top.sdc. It adds nothing in shift or in the flow.

set mode flow
if { [info exists ::SIGNOFF_MODE] } {
  set mode $::SIGNOFF_MODE
} elseif { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Scan inputs
# ============================================================================

# scan_en is held at 0 in func and func_off, so every scan flop loads D and
# ignores SI. The scan inputs reach only SI pins at both levels (make
# scan-in-proof reads the final netlists and the flops' next-state functions),
# so their setup is timed in shift alone. Their hold stays timed here.
if { $mode in {func func_off} } {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}
