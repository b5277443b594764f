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
# Tree balance
# ==============================================================================
# lite_clk clocks only the AXI4-Lite channel registers, so its tree is much
# shallower than core_clk's. Buffers at its root bring the two means together,
# which keeps the skew across both clocks within budget.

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

# The first buffer measures the delay of one, and later rounds add what the
# remaining gap needs, rounded down so that the trees never cross by more
# than half a buffer.
set delay_buffers 0
set gap [tree_gap]
set per_buffer 0
while {abs($gap) > max($tree_balance_ps, $per_buffer / 2) && $delay_buffers < 40} {
  set count [expr {$per_buffer > 0 ? max(1, int(abs($gap) / $per_buffer)) : 1}]
  delay_root [expr {$gap > 0 ? "lite_clk" : "core_clk"}] $count
  set new_gap [tree_gap]
  set per_buffer [expr {abs($gap - $new_gap) / $count}]
  set gap $new_gap
}
utl::report [format "tree balance: %d buffers, core_clk minus lite_clk %.1f ps" $delay_buffers $gap]

detailed_placement
estimate_parasitics -placement
read_constraints

# ==============================================================================
# Timing repair
# ==============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization $max_utilization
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
