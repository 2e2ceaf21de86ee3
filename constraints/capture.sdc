# scan capture: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source constraints/test.sdc
