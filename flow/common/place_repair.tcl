# ----------------------------------------------------------------------------
# place_repair.tcl  Setup repair after placement buffering
# ----------------------------------------------------------------------------

# Run after repair_design on the placement's parasitics, ahead of detailed
# placement, which legalizes what it adds
repair_timing_helper -setup
