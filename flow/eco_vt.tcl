# ==============================================================================
# eco_vt.tcl : Vt swaps on the routed block after the ECO
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend_settings.tcl]
load_corners

set run_dir $::env(RUN_DIR)
set_dont_use [get_lib_cells $dont_use_cells]

# The routing ECO reroutes its touched nets and some neighbours, and setup
# that its sizing had met on estimates came back 2.8 ps short once extracted
# (run r11). Swaps between Vt flavours keep each cell's layout and wires, so
# this round needs no router, and it times on the ECO's own extraction.
estimate_parasitics -placement
read_spef -corner ss $run_dir/5_3_eco.spef
read_spef -corner ff $run_dir/5_3_eco.spef
set ::clock_tree_built 1
read_constraints

proc report_figures {label} {
  utl::report [format "%s Vt swaps: setup %.1f ps (TNS %.1f), hold %.1f ps, slew %d, capacitance %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc footprint {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} name
  return [list $name [$inst getLocation] [$inst getOrient]]
}

report_figures before

proc wired_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

set before {}
set masters {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set wired [wired_nets]

# ==============================================================================
# Setup by Vt swaps
# ==============================================================================

# A swap marks the cell's nets dirty for the global router, which must be
# set up first: without it the swap crashed in GlobalRouter::addDirtyNet.
# The incremental route is never ended, because ending it rips the wires of
# every dirty net, which left 32 nets open in run r11.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap -max_utilization $max_utilization \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -skip_size_down -skip_last_gasp

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [footprint $inst]} {
    utl::error FLW 70 "$name changed beyond its Vt flavour, which would need the router"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
utl::report "Vt swaps: $swapped cells"

set lost [expr {[llength $wired] - [llength [wired_nets]]}]
if {$lost} {
  utl::error FLW 71 "$lost nets lost their wires in the Vt swaps"
}

report_figures after
report_checks -path_delay max -scenes ss -group_path_count 5 -format end

write_stage
