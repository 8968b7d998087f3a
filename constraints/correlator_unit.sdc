# Correlator unit constraints

# clk_core at its functional period, for the unit synthesis that the
# equivalence check with the release 1.0 correlator reads
create_clock -name clk -period 8.695 [get_ports clk]
