# Hand-written constraints: shift mode without exceptions
create_clock -name clk_test -period 40.000 [get_ports clk_test]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
