# ============================================================================
# scan_in_case.sdc  Clock and scan enable of the scan input cases
# ============================================================================

create_clock -name clk_core -period 1000 [get_ports clk]

set_case_analysis 0 [get_ports scan_en]
