set "::so::activity(adc_trigger)" {173784 0.00139027}
set "::so::activity(u_basis_0.u_macro.csb0)" {5.75658e+06 0.826216}
