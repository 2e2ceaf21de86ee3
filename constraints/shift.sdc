# scan shift: every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

source constraints/test.sdc
