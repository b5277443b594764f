# ==============================================================================
# views.tcl : hand-off views of the final block, one corner a session
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend_settings.tcl]

set process $::env(VIEW_CORNER)
set corner  [string tolower $process]
set views   $::env(VIEW_DIR)
file mkdir $views
load_corners [list $corner $process]
read_spef $::env(RUN_DIR)/6_final.spef

# The views are written without the SDC's driving cell, because
# write_timing_model would count it into every arc and a top level would
# then read hold at the ports as better than it is.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $project_dir/flow/westerly_chest.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# ==============================================================================
# Timing model
# ==============================================================================

write_timing_model -library_name westerly_chest_$corner $views/westerly_chest_$corner.lib

# ==============================================================================
# Abstract, netlist and constraints
# ==============================================================================
# These do not depend on the corner and are written with the slow one.

if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/westerly_chest.lef
  write_sdc -no_timestamp $views/westerly_chest.sdc
  file copy -force $::env(RUN_DIR)/6_final.v $views/westerly_chest.v
  file copy -force $::env(RUN_DIR)/6_final.spef $views/westerly_chest.spef
  file copy -force $::env(RUN_DIR)/6_final.gds $views/westerly_chest.gds
}
