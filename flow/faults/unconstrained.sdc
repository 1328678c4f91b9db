# ------------------------------------------------------------------
# unconstrained.sdc
# Fault for the constraint check: an output without a budget
# ------------------------------------------------------------------

unset_output_delay -clock core_clk -max [get_ports drain_valid]
unset_output_delay -clock core_clk -min [get_ports drain_valid]
