# Functional mode of the 900 MHz grade: core_clk at 1.111 ns, everything else as at 800 MHz
# Times in ps, capacitance in fF.

set core_clk_period 1111
set core_clk_setup_uncertainty 33.4
source [file join [file dirname [file normalize [info script]]] func.sdc]

# A later file in the same session must not inherit the grade.
unset core_clk_period core_clk_setup_uncertainty
