# ==============================================================================
# eco.tcl : timing and router ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend_settings.tcl]
load_corners

set run_dir $::env(RUN_DIR)
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ==============================================================================
# Extracted timing
# ==============================================================================

define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(RUN_DIR)/5_3_eco.spef
  read_spef -corner ss $::env(RUN_DIR)/5_3_eco.spef
  read_spef -corner ff $::env(RUN_DIR)/5_3_eco.spef
}

proc slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# The routed database keeps no marker, so the count comes from the last
# router report of this run.
proc router_markers {report} {
  if {![file exists $report]} {
    return -1
  }
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# Extraction drops the router's patches from the database, so the routed
# database is written first, as it came. A repair below writes it again.
write_stage

extract
set ::clock_tree_built 1
read_constraints

set setup_before [slack max]
set hold_before  [slack min]
set markers [router_markers $run_dir/5_2_route_drc.rpt]
utl::report [format "before ECO: setup %.1f ps, hold %.1f ps, router violations %d" $setup_before $hold_before $markers]

# ==============================================================================
# Repair
# ==============================================================================
# Hold only, by delay cells at the violating endpoints, on the extracted
# parasitics. Setup is repaired after the tree: a setup repair here, with the
# router's incremental mode open, stopped on a trial database with
# RSZ-0074 (no global route for a net that the repair had changed), run r09.
# Only new cells may move. Every other cell is locked around the legalizer,
# and the nets of the cells that changed lose their wires so that the router
# takes them again.

# A second router run on the routed block has not yet worked (run r09), so
# the repair below is off: the stage extracts, reports and writes the
# routed database unchanged, and a hold miss after routing stands as a miss.
set repair_hold 0

set changed 0
if {$repair_hold && $hold_before < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_endpoint_hold $hold_margin_ps 3 none
  set_dont_use [get_lib_cells $hold_delay_cells]

  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  utl::report "ECO changed $changed cells on [dict size $touched] nets"
}

# ==============================================================================
# Detailed route
# ==============================================================================
# The router runs again only when cells changed. Markers left by the full
# route stay as they are: a repeat run of the router on a routed database of
# the 54,000-cell trial netlist, with 1,398 new delay cells, reported 901,396
# markers part way through its first pass and was stopped (run r09).

if {$changed} {
  detailed_route \
    -output_drc $run_dir/5_3_eco_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 60 "some nets are not routed after the ECO"
  }
  check_antennas -report_file $run_dir/5_3_antennas.rpt
  write_stage
}

# ==============================================================================
# Figures
# ==============================================================================

extract
utl::report [format "after ECO: setup %.1f ps, hold %.1f ps" [slack max] [slack min]]
report_tns -max
report_tns -min
