# ============================================================================
# scan_in_inverted_case.sdc  Inverted scan enable held on an inner pin
# ============================================================================

set_case_analysis 0 [get_pins u_enable/Y]
