# ----------------------------------------------------------------------------
# pdn.tcl  Top power grid from M1 rails to M9 straps
# ----------------------------------------------------------------------------

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and the M5/M6 mesh serve the strips and channels. M7 crosses the
# slices and joins their M6 straps. M8 and M9 carry the bump array's feed
# sideways; they hold no signals, so they are dense: every layer has about
# 0.4 ohm a square. The straps are as wide as the layers allow (2.0 um), and
# each 16 um bump pad lands on two or three straps of its net.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Slices
# ============================================================================

# The slices' supply pins are their M6 straps, reached from the M7 straps
define_pdn_grid -name slice -macro -cells mvcc_slice -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# ============================================================================
# Status table macros
# ============================================================================

# Their M4 rails run east-west, crossed by a dense M5 set joined to the core
# M6 straps
define_pdn_grid -name table -macro -cells fakeram7_256x256 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
