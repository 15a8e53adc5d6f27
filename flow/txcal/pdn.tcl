# -----------------------------------------------------------------------------
# pdn.tcl : txcal supply grid, rails to TopMetal1 pins
# -----------------------------------------------------------------------------

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# TopMetal1 straps are the block's supply pins; TopMetal2 is left to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2  -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 across their height;
# Metal5 straps cross those pins and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
    -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
