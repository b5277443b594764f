# ==============================================================================
# eco.tcl : timing and router ECO on the routed database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend_settings.tcl]

set run_dir $::env(RUN_DIR)
define_process_corner -ext_model_index 0 X

# ==============================================================================
# Extraction session
# ==============================================================================
# extract_parasitics rewrites every wire of the block in memory, in order from
# its driver and without the router's patches. A router run after it read
# those wires: in run r09 it reported 901,396 markers part way through its
# first pass, and on a small block it stopped on "pin not visited" and then
# crashed (run r15). The routed block is therefore extracted by a second
# session of this script, and the session that repairs and routes reads only
# the SPEF. It extracts for itself once its database is written.

if {[info exists ::env(ECO_EXTRACT_SPEF)]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit
}

load_corners
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set routed_spef $run_dir/5_3_eco_routed.spef
exec env ECO_EXTRACT_SPEF=$routed_spef openroad -no_init -no_splash -threads [ord::thread_count] \
  -exit [info script] >& $run_dir/5_3_eco_extract.log

# Placement estimates come first and the SPEF over them. Every net then times
# on its extracted parasitics, and a net that a repair changes is estimated
# again from placement. The SDC follows the SPEF, as its port budgets count
# from the mean clock arrival.
estimate_parasitics -placement
read_spef -corner ss $routed_spef
read_spef -corner ff $routed_spef
set ::clock_tree_built 1
read_constraints

# ==============================================================================
# Figures
# ==============================================================================

proc slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc negative_slack {side} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

# The routed database keeps no marker, so the count before the ECO comes from
# the report of the full route.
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

# The signal nets that the router's report names in its markers.
proc marker_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

proc report_figures {label markers} {
  utl::report [format "%s ECO: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), slew %d, capacitance %d, router markers %d" \
    $label [slack max] [negative_slack max] [slack min] [negative_slack min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $markers]
}

set markers [router_markers $run_dir/5_2_route_drc.rpt]
report_figures before $markers

# ==============================================================================
# Repair
# ==============================================================================
# A cell has changed when it is new, has moved or has a new footprint. A swap
# between Vt flavours keeps the cell's layout and its wires.

proc footprint {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} name
  return [list $name [$inst getLocation] [$inst getOrient]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

proc wired_net_count {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

set wired_before [wired_net_count]
global_route -start_incremental

# repair_design swaps a delay cell that drives a slow net for a buffer, which
# took hold at a TRS macro to -31.6 ps (run r15). The delay cells stay as
# they are through every repair, and their nets get buffers instead.
set hold_cells [get_cells -filter "ref_name =~ HB*"]
set_dont_touch $hold_cells

# Design rules
repair_design -max_utilization $max_utilization

# Hold
# The margin is smaller than the earlier stages' because these parasitics are
# extracted as sign-off's are. At 12 ps it would have taken 1,042 endpoints,
# at 5 ps it takes 63 (run r15).
set eco_hold_margin_ps 5
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_endpoint_hold $eco_hold_margin_ps 2 none
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization $max_utilization \
  -allow_setup_violations
set_dont_use [get_lib_cells $hold_delay_cells]

# Setup
# Sizing and Vt swaps alone. Rebuffering builds its trees from global routes,
# which are stale here for every net changed above, and it stopped on
# RSZ-0074 in run r09.
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $max_utilization \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap

unset_dont_touch $hold_cells

# ==============================================================================
# Legalise the changed cells
# ==============================================================================

set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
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
utl::report "ECO changed $changed cells on [dict size $touched] nets"

# ==============================================================================
# Route the changed nets
# ==============================================================================
# Only the touched nets lose their wires. Every other net keeps its wires and
# its guides, and the router leaves it alone unless a marker lies on it. With
# the guides of the untouched nets taken off, the router left markers that it
# could not clear (run r15).

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Ending the incremental route also rips the wires of every net that a Vt
# swap marked dirty, so the router runs whenever a net lost its wires, even
# with no cell changed (32 nets were left open so in run r11).
set unwired [expr {$wired_before - [wired_net_count]}]
utl::report "nets without wires after the global route: $unwired"

# A pin can lose its access to a moved neighbour, and the router then stops
# with DRT-1231 on a net that was not touched. That net loses its wires too
# and the router runs again.
if {$changed || $unwired} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $run_dir/5_3_eco_drc.rpt \
        -droute_end_iter $route_end_iteration \
        -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    # The router names either the net or the pin (run r19: "Pin .../SE does
    # not have access point"), so the nets are taken from both.
    set stranded {}
    foreach {line name} [regexp -all -inline {DRT-1231\][^\n]* net (\S+?)\.?\n} $output] {
      lappend stranded [$block findNet $name]
    }
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
      }
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} {
          lappend stranded [$iterm getNet]
        }
      }
    }
    if {$message ne "DRT-1231" || ![llength $stranded] || $attempt == 3} {
      error $message
    }
    foreach net $stranded {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  # Markers that the router keeps through all its passes lie between a
  # rerouted net and wires that it does not rip. In run r19, 32 markers (13
  # shorts) on 22 nets stood through 64 passes; with those nets' wires
  # destroyed, one more route cleared them in three passes.
  for {set round 1} {[detailed_route_num_drvs] > 0 && $round <= 2} {incr round} {
    set marked [marker_nets $run_dir/5_3_eco_drc.rpt]
    utl::report "router markers [detailed_route_num_drvs]: round $round reroutes [llength $marked] nets"
    if {![llength $marked]} {
      break
    }
    foreach net $marked {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route \
      -output_drc $run_dir/5_3_eco_drc.rpt \
      -droute_end_iter $route_end_iteration \
      -verbose 1
  }
  if {![design_is_routed]} {
    utl::error FLW 60 "some nets are not routed after the ECO"
  }
  set markers [detailed_route_num_drvs]
  check_antennas -report_file $run_dir/5_3_antennas.rpt
}

write_stage

# ==============================================================================
# Figures after the ECO
# ==============================================================================
# The session still holds the router's memory (25.4 GB at its peak on six
# threads), and extraction and two SPEF reads come on top of it. In run r15
# the stage ended here without a message while another run was routing.

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/5_3_eco.spef
read_spef -corner ss $run_dir/5_3_eco.spef
read_spef -corner ff $run_dir/5_3_eco.spef
read_constraints
report_figures after $markers
report_check_types -max_slew -max_capacitance -violators
report_design_area
