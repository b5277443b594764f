# ==============================================================================
# global_route.tcl : global route on M2 to M7 and repair on its parasitics
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend_settings.tcl]
load_corners

set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# ==============================================================================
# Global route
# ==============================================================================
# Timing-critical nets are routed first and resistance-aware, which moves
# them to the wider M5 to M7 tracks. This is the reassignment of critical
# wires to low-RC layers of "Timing Criticality-Aware Design Optimization
# Using BEOL Air Gap Technology on Consecutive Metal Layers" (section 3.2)
# and "Selection of Airgap Layers for Circuit Timing Optimization"
# (section 4), with the kit's thicker upper layers in place of air gaps.

set congestion_report $::env(RUN_DIR)/5_1_congestion.rpt
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $congestion_report \
  -critical_nets_percentage $critical_nets_pct \
  -resistance_aware \
  -verbose

estimate_parasitics -global_routing
utl::report "after global route"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ==============================================================================
# Repair on global route parasitics
# ==============================================================================
# Setup is repaired after the tree and not here: on the full design,
# repair_timing -setup on global-route parasitics had not finished its first
# pass after 26 minutes (run r08), since each move reroutes its nets. Design
# rules and hold are repaired here, hold by delay cells at the endpoints, so
# that the router sees them. The repairs work on placement estimates once
# the first slack is read, and the block is then routed again from scratch:
# a full route takes about 6 minutes, while an incremental route of the
# 2,000 nets that 1,006 delay cells changed had not ended after 21 minutes
# (run r10).

repair_design
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_endpoint_hold $hold_margin_ps 4 -global_routing
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_utilization \
  -allow_setup_violations
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement -verbose

global_route \
  -congestion_iterations 100 \
  -congestion_report_file $congestion_report \
  -critical_nets_percentage $critical_nets_pct \
  -resistance_aware \
  -verbose

# ==============================================================================
# Antennas
# ==============================================================================
# The ASAP7 technology LEF has no antenna rules, so there is nothing for
# diodes to repair. The check still runs to show that.

check_antennas -report_file $::env(RUN_DIR)/5_1_antennas.rpt

# ==============================================================================
# Figures
# ==============================================================================

estimate_parasitics -global_routing
report_clock_skew -setup
report_clock_skew -hold
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_stage
