# ----------------------------------------------------------------------------
# final_rc.tcl  M8 and M9 resistance for the drop analysis
# ----------------------------------------------------------------------------

# The platform gives the two top layers no resistance, and the drop analysis
# stops on the grid's M8 and M9 straps without it. The values are the
# extraction rules' sheet figures, in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
