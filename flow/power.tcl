# ==============================================================================
# power.tcl : tap cells and the VDD/VSS grid from M1 to M9
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ==============================================================================
# Tap cells
# ==============================================================================

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ==============================================================================
# Supplies
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $block_supply_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.60 -offset 7.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.800 -pitch 21.60 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 21.60 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so sparse M7 straps join them. The default
# via arrays break the V6 and V8 spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Macro grid
# ==============================================================================
# The macros' supply pins run east-west on M4. M5 straps over each macro tie
# them to the M6 straps of the core grid. The first strap stands clear of the
# pin edge so the signal pins keep their M5 access.

define_pdn_grid -name macros -macro -cells [list $bank_macro $trs_macro] \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains CORE

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.500
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ==============================================================================
# Checks
# ==============================================================================

# Logic cells are not placed yet, so only the grid, taps and macros are checked.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage
