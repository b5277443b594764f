# ==============================================================================
# detail_route.tcl : detailed route of the globally routed block
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend_settings.tcl]

if {![grt::have_routes]} {
  utl::error FLW 50 "the input database has no global route"
}

# ==============================================================================
# Detailed route
# ==============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route \
  -output_drc $::env(RUN_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(RUN_DIR)/5_2_maze.log \
  -droute_end_iter $route_end_iteration \
  -verbose 1

# ==============================================================================
# Checks
# ==============================================================================

check_antennas -report_file $::env(RUN_DIR)/5_2_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 51 "some nets are not routed"
}
utl::report "router violations: [detailed_route_num_drvs]"
report_design_area

write_stage
