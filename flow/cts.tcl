# ==============================================================================
# cts.tcl : clock trees, tree balance and timing repair at SS and FF
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend_settings.tcl]
load_corners

set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
estimate_parasitics -placement
read_constraints

# ==============================================================================
# Clock gates
# ==============================================================================
# The tree builder starts each gated tree at its gate, wherever placement left
# it (up to 121 um from its registers in run r10). Each gate is moved to the
# centre of its registers and takes the stronger SLVT cell, which shortens the
# gated branches that arrive last.

set clock_gate_master [[ord::get_db] findMaster $clock_gate_cell]
set clock_gates 0
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
  if {!$sinks} {
    continue
  }
  $inst swapMaster $clock_gate_master
  set x [expr {round($sum_x / $sinks - [$clock_gate_master getWidth] / 2)}]
  set y [expr {round($sum_y / $sinks - [$clock_gate_master getHeight] / 2)}]
  $inst setLocation $x $y
  incr clock_gates
}
utl::report "clock gates: $clock_gates moved to their registers as $clock_gate_cell"
detailed_placement
estimate_parasitics -placement

# ==============================================================================
# Macro clock pins
# ==============================================================================
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and joined to register leaves afterwards.

set macro_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set macro_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# ==============================================================================
# Trees
# ==============================================================================
# Clock buffers are the SLVT ones named in backend_settings.tcl. Dummy loads
# are left out, because the tree builder finds no physical master for them
# with two corners loaded (CTS-0118).

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_um \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

# ==============================================================================
# Macros onto register leaves
# ==============================================================================
# A leaf is a net reached from the macro's old clock net through buffers alone
# that clocks registers. Gated branches are never used, because the macro must
# see every edge. A macro clock pin loads 25 fF, so each macro gets a buffer
# of its own beside the nearest leaf buffer, fed from the same parent net,
# and reaches its clock at the depth of the registers.

proc ungated_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDFH|DFFHQN)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

dict for {name root_name} $macro_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach leaf [ungated_leaves [$block findNet $root_name]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 40 "no register leaf of $root_name for $name"
  }

  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$label]
  set net [odb::dbNet_create $block clknet_macro_$label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "%-24s beside %-28s %6.1f um away" $name [$best getName] [to_microns $best_distance]]
}
global_connect

# ==============================================================================
# Propagated clocks
# ==============================================================================

set ::clock_tree_built 1
detailed_placement
estimate_parasitics -placement
read_constraints

# ==============================================================================
# Register clock arrivals
# ==============================================================================
# The same figures as the final target report: every register clock pin,
# macros listed apart, at both corners.

proc report_clock_arrivals {label} {
  mean_clock_arrival core_clk ss
  set latencies [::clock_arrival::latencies {}]
  set macros [::clock_arrival::macros]
  foreach corner {ss ff} {
    set both {}
    foreach clock {core_clk lite_clk} {
      set registers {}
      set macro_pins {}
      dict for {pin corners} [dict get $latencies $clock] {
        if {![dict exists $corners $corner]} {
          continue
        }
        set time [expr {[dict get $corners $corner] * 1e12}]
        if {[[[$pin instance] cell] name] in $macros} {
          lappend macro_pins $time
        } else {
          lappend registers $time
          lappend both $time
        }
      }
      set registers [lsort -real $registers]
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set line [format "%-8s %-8s %-2s registers %5d min %6.1f mean %6.1f max %6.1f skew %5.1f" \
        $label $clock $corner [llength $registers] [lindex $registers 0] $mean [lindex $registers end] \
        [expr {[lindex $registers end] - [lindex $registers 0]}]]
      if {[llength $macro_pins]} {
        set macro_pins [lsort -real $macro_pins]
        append line [format ", macros %6.1f to %6.1f" [lindex $macro_pins 0] [lindex $macro_pins end]]
      }
      utl::report $line
    }
    set both [lsort -real $both]
    utl::report [format "%-8s both     %-2s skew %5.1f" $label $corner [expr {[lindex $both end] - [lindex $both 0]}]]
  }
}

report_clock_arrivals tree

# ==============================================================================
# Branch balance
# ==============================================================================
# The tree builder balances gated branches against ungated ones only
# coarsely (core_clk registers spread over 83 ps at SS on the r10 placement),
# and it ignores latency set on pins. Every clock net is given
# the latest arrival of the registers and macros below it, and from the root
# down each net that can take a whole buffer's delay without passing the
# target gets a copy of its own driver in front of its loads. A second pass
# on fresh arrivals takes what the first left. The target is a percentile so
# that a few late outliers do not set it.

proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master]} {
      return [[$inst findITerm A] getNet]
    }
    if {[string match {ICG*} $master]} {
      return [[$inst findITerm CLK] getNet]
    }
    return NULL
  }
  return NULL
}

proc balance_branches {clock target} {
  mean_clock_arrival $clock ss
  set latencies [dict get [::clock_arrival::latencies {}] $clock]
  set latest {}
  set children {}
  set roots {}
  set times {}
  dict for {pin corners} $latencies {
    if {![dict exists $corners ss]} {
      continue
    }
    set time [expr {[dict get $corners ss] * 1e12}]
    lappend times $time
    set net [[sta::sta_to_db_pin $pin] getNet]
    set child ""
    while {$net ne "NULL"} {
      set name [$net getName]
      if {![dict exists $latest $name] || [dict get $latest $name] < $time} {
        dict set latest $name $time
      }
      if {$child ne ""} {
        dict set children $name $child 1
      }
      set parent [clock_parent $net]
      if {$parent eq "NULL"} {
        dict set roots $name 1
      }
      set child $name
      set net $parent
    }
  }
  if {$target eq ""} {
    set times [lsort -real $times]
    set target [lindex $times [expr {int([llength $times] * $::branch_percentile / 100.0) - 1}]]
  }

  set inserted 0
  set todo [lmap root [dict keys $roots] {list $root 0.0}]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item name added
    set count [expr {int(($target - [dict get $latest $name] - $added) / $::branch_buffer_ps)}]
    set driver [net_driver [$::block findNet $name]]
    if {$count > 0 && $driver ne "NULL"} {
      set cell [[[$driver getInst] getMaster] getName]
      if {![string match {BUF*} $cell]} {
        set cell $::clock_root_buffer
      }
      lassign [$driver getAvgXY] found x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net $name -buffer_cell $cell -location [list [to_microns $x] [to_microns $y]] \
          -buffer_name clkbuf_branch_[incr ::branch_buffers]
      }
      incr inserted $count
      set added [expr {$added + $count * $::branch_buffer_ps}]
    }
    if {[dict exists $children $name]} {
      foreach child [dict keys [dict get $children $name]] {
        lappend todo [list $child $added]
      }
    }
  }
  utl::report [format "branch balance %s: %d buffers towards %.1f ps" $clock $inserted $target]
  detailed_placement
  estimate_parasitics -placement
  return $target
}

set branch_buffers 0
set target [balance_branches core_clk ""]
balance_branches core_clk $target
read_constraints
report_clock_arrivals branches

# ==============================================================================
# Tree balance
# ==============================================================================
# lite_clk clocks only the AXI4-Lite channel registers, so its tree is much
# shallower than core_clk's. Buffers at the root of the earlier clock bring
# the two means together, which keeps the skew across both clocks within
# budget. Only the earlier clock is delayed. A loop that delayed either one
# crossed over on the r10 placement and raised core_clk's mean by 81 ps.

proc tree_gap {} {
  return [expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival lite_clk ss]}]
}

proc delay_root {clock count} {
  set root [[$::block findBTerm $clock] getNet]
  lassign [[lindex [$root getITerms] 0] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set name ${clock}_delay_[incr ::delay_buffers]
    insert_buffer -net [$root getName] -buffer_cell $::clock_delay_buffer \
      -location [list [to_microns $x] [to_microns $y]] -buffer_name $name
  }
  estimate_parasitics -placement
}

# The first buffer measures the delay of one. On the r10 placement the next
# fifteen added 24 ps each against the first one's 18 ps, and crossed the
# means by 72 ps, so each round adds only seven tenths of what the gap asks
# for, at the largest delay per buffer seen so far.
proc balance_trees {label} {
  set gap [tree_gap]
  set early [expr {$gap > 0 ? "lite_clk" : "core_clk"}]
  set added 0
  set per_buffer 0
  while {abs($gap) > $::tree_balance_ps && ($gap > 0) == ($early eq "lite_clk") && $added < 40} {
    set count [expr {$per_buffer > 0 ? max(1, int(0.7 * abs($gap) / $per_buffer)) : 1}]
    delay_root $early $count
    incr added $count
    set new_gap [tree_gap]
    set per_buffer [expr {max($per_buffer, abs($gap - $new_gap) / $count)}]
    set gap $new_gap
  }
  utl::report [format "tree balance %s: %d buffers on %s, core_clk minus lite_clk %.1f ps" $label $added $early $gap]
  if {$added} {
    detailed_placement
    estimate_parasitics -placement
    read_constraints
  }
}

set delay_buffers 0
balance_trees tree
report_clock_arrivals balanced

# ==============================================================================
# Scan chain order
# ==============================================================================

source $flow_dir/scan_reorder.tcl
estimate_parasitics -placement

# ==============================================================================
# Timing repair
# ==============================================================================
# Setup repair resizes registers, and with them the clock pin loads. The
# trees are balanced again after it, so that hold is repaired on the final
# clocks.

repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization $max_utilization
balance_trees repair
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_endpoint_hold $hold_margin_ps 4
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_utilization \
  -allow_setup_violations
set_dont_use [get_lib_cells $hold_delay_cells]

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
report_clock_skew -setup
report_clock_skew -hold
report_clock_arrivals repaired
foreach clock {core_clk lite_clk} {
  foreach corner {ss ff} {
    utl::report [format "insertion %-8s %-2s %7.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_stage
