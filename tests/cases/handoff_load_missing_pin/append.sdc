set_case_analysis 0 [get_pins {u_nowhere/A}]
