# ============================================================================
# scan_in_partial.sdc  Setup false path from one scan input only
# ============================================================================

set_false_path -setup -from [get_ports {scan_in[0]}]
