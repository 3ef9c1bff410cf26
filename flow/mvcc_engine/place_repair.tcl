# ----------------------------------------------------------------------------
# place_repair.tcl  Setup repair after detailed placement
# ----------------------------------------------------------------------------

# The stock place stage only repairs slew and load. The top's reset and
# status fan-out span the die, so setup is repaired here before the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
