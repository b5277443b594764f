# ==============================================================================
# detail_place.tcl : port buffers, design repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_timing

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# ==============================================================================
# Repair
# ==============================================================================

buffer_ports -inputs -outputs
repair_design

# Sizing and buffering on the placed cells close what placement left, mostly
# the fanout of operand registers into the multipliers (run r06).
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 4
global_connect

# ==============================================================================
# Legal placement
# ==============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# ==============================================================================
# Figures
# ==============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage
