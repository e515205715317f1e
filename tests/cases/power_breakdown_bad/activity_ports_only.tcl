set "::so::activity(adc_sleep)" {0 0}
set "::so::activity(adc_trigger)" {173784 0.00139027}
set "::so::activity(clk_adc)" {1.24999e+08 0.499981}
set "::so::activity(clk_aon)" {2.39984e+07 0.499915}
set "::so::activity(clk_core)" {1.59995e+08 0.499999}
