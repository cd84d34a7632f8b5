# Functional mode holds the clock gates' test enable low and selects the synchronized resets.
set_case_analysis 0 [get_ports scan_en]
# test_mode low passes the synchronized resets, so the raw pins reach only the synchronizers.
set_case_analysis 0 [get_ports test_mode]
