# ==============================================================================
# settings.tcl : own flow stage settings for westerly_chest
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The core box was sized once from the frozen RTL at 53% start utilisation
# (specification, section 4.5) and is now fixed.
set core_width             293.652
set core_height            196.020
set core_utilization       0.53
set notch_width_fraction   0.40
set notch_height_fraction  0.45
set core_margin            2.16
set notch_edge_clearance   0.048
set hold_buffers_per_input 5
set hold_buffer_cell       BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set bank_macro             fakeram_256x64
set trs_macro              fakeram_256x128
set macro_pin_channel      10.0
set macro_back_gap         2.16
set macro_halo             2.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_layer_horizontal   M4
set pin_layer_vertical     M5
set pin_pitch_horizontal   0.192
set pin_pitch_vertical     0.240

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set tap_cell               TAPCELL_ASAP7_75t_L
set m5_strap_offset        0.300
set m5_strap_width         0.120
set m5_strap_spacing       0.072
set m5_strap_pitch         5.40
set tap_distance           25
set block_supply_layer     M9

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains            8
set lite_chain             7
set scan_row_height        10.0

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------
set place_density          0.62
set min_routing_layer      M2
set max_routing_layer      M7
