# ------------------------------------------------------------------
# unmatched.sdc
# Fault for the constraint check: a name that matches nothing
# ------------------------------------------------------------------

# Must be refused, no such port exists
set_false_path -to [get_ports drain_dta*]
