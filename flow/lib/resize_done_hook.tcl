# Functional mode again, as the SDC has it
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
