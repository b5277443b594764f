# ==============================================================================
# global_place.tcl : global placement, timing-driven outside CI
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
load_timing

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The CI build places for wirelength alone. Its gates are constraints, macros,
# supplies and the floorplan, which do not depend on timing, and timing-driven
# placement of the full block takes over 20 minutes.
if {[info exists ::env(PLACE_FOR_WIRELENGTH)] && $::env(PLACE_FOR_WIRELENGTH)} {
  global_placement -density $place_density -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_stage
