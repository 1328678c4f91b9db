# ------------------------------------------------------------------
# scan_en_held.sdc
# Fault for the constraint check: scan_en held at its port
# ------------------------------------------------------------------

# Every clock gate's SE then sits at 1, OpenSTA passes no clock edge
# through it, and the registers behind the gates go unclocked
set_case_analysis 1 [get_ports scan_en]
