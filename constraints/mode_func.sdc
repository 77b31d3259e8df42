# TEST PINS
# Functional operation ties both test pins low; the flow leaves them free so that gated and bypassed
# registers stay timed there.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
