# ----------------------------------------------------------------------------
# pdn.tcl  Slice power grid, rails to M6 supply straps
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# The M6 straps are the partition's supply pins, which the top's M7 joins
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# ============================================================================
# Macro grid
# ============================================================================

# The macros' supply pins are M4 bars across their width, reached from the
# M5 straps that pass over them
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -halo {1.5 1.08 1.5 1.08}
add_pdn_connect -grid macro_grid -layers {M4 M5}
