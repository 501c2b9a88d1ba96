# ===========================================================================
# pdn.tcl -- power grid, Metal1 to TopMetal1
# ===========================================================================

# Strap sizes and pitches (um)
set rail_width     0.44
set tm1_width      4.0
set tm1_pitch      100.8
set tm1_offset     25.2
set sram_m5_width  2.0
set sram_m5_pitch  40.32
set sram_m5_offset 10.08

# ---------------------------------------------------------------------------
# Global connections
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. Nothing goes on TopMetal2,
# which belongs to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

# The rails run parallel to Metal5, so they rise straight to TopMetal1, and
# Metal5 outside the SRAMs stays free for the east-west buses.
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset $tm1_offset -extend_to_boundary

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The stock grid never reaches the SRAMs. Their VDD!, VDDARRAY! and VSS! pins
# run upright on Metal4 and only part of the height for some. Denser Metal5
# straps across the whole macro land on every one of them.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
  -offset $sram_m5_offset

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
