# TEST PINS
# Scan shift holds both test pins high for the whole mode; the flow leaves them free so that shift
# paths get hold repair.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
