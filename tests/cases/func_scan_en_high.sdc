# ==============================================================================
# func_scan_en_high.sdc : scan enable held high in func, a bad input
# ==============================================================================

set_case_analysis 1 [get_ports scan_en]
