# ==============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf
# ==============================================================================

# ==============================================================================
# Chains as stitched
# ==============================================================================
# Each chain is traced from its scan_in port through buffers. The head net is
# the output of the scan_in port buffer, and the tail pin is the input of the
# buffer that drives scan_out. The first SI and the last QN are joined to
# them directly, because buffers that placement put on the old end wires run
# to where the old end flops were (one ran 80 um into the block and cost
# 101 ps of setup on scan_out[6]). They are removed with the other buffers
# left without a load.

proc scan_loads {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {SDFH*} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

proc trace_chain {chain} {
  set head [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$head getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set head [[[$iterm getInst] findITerm Y] getNet]
      break
    }
  }
  set net $head
  set flops {}
  while {1} {
    set found [scan_loads $net]
    if {[llength $found] == 0} {
      break
    }
    if {[llength $found] > 1} {
      utl::error FLW 50 "scan chain $chain forks after [llength $flops] flops"
    }
    set inst [lindex $found 0]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {![llength $flops]} {
    utl::error FLW 51 "scan chain $chain reaches no flop"
  }

  set driver [net_driver [[$::block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 52 "scan_out\[$chain\] is not driven by a buffer"
  }
  set tail [[$driver getInst] findITerm A]
  return [list $head $tail $flops]
}

# ==============================================================================
# Order
# ==============================================================================
# Every chain starts and ends at the scan pins on the south edge. Flops are
# grouped by the net that clocks them, and the groups are swept by angle
# around the pins in wedges of equal size. Even wedges run outwards and odd
# ones back, so each pair of wedges makes one chain that leaves and returns
# to the pins. A wedge is crossed in bands of 20 um, alternately, and inside
# a group the flops follow nearest neighbours, so a hop leaves its clock leaf
# only between groups.

proc leaf_groups {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  return [dict values $groups]
}

proc flop_xy {inst} {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  return [list $x $y]
}

proc nearest_path {flops x y} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[flop_xy $inst]]
  }
  set path {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      lassign $item inst fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend path $inst
    set left [lreplace $left $best $best]
  }
  return $path
}

proc sweep_order {flops chains origin_x origin_y} {
  set keyed {}
  foreach group [leaf_groups $flops] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
      lassign [flop_xy $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group] - $origin_x}]
    set y [expr {$sum_y / [llength $group] - $origin_y}]
    lappend keyed [list [expr {atan2(max($y, 0.0), $x)}] [expr {hypot($x, $y)}] $group]
  }
  set keyed [lsort -real -index 0 $keyed]

  set wedges [expr {2 * $chains}]
  set total [llength $flops]
  set wedge_groups [lrepeat $wedges {}]
  set counted 0
  foreach item $keyed {
    set wedge [expr {min($wedges - 1, int(($counted + [llength [lindex $item 2]] / 2.0) * $wedges / $total))}]
    lset wedge_groups $wedge [concat [lindex $wedge_groups $wedge] [list $item]]
    incr counted [llength [lindex $item 2]]
  }

  set band_size [to_dbu 20.0]
  set order {}
  set x $origin_x
  set y $origin_y
  for {set wedge 0} {$wedge < $wedges} {incr wedge} {
    set outwards [expr {$wedge % 2 == 0}]
    set banded {}
    foreach item [lindex $wedge_groups $wedge] {
      set band [expr {int([lindex $item 1] / $band_size)}]
      set rank [expr {$outwards ? $band : -$band}]
      set along [expr {$band % 2 ? -[lindex $item 0] : [lindex $item 0]}]
      lappend banded [list $rank $along $item]
    }
    set banded [lsort -integer -index 0 [lsort -real -index 1 $banded]]
    foreach item [lmap entry $banded {lindex $entry 2}] {
      set path [nearest_path [lindex $item 2] $x $y]
      lassign [flop_xy [lindex $path end]] x y
      lappend order {*}$path
    }
  }
  return $order
}

# ==============================================================================
# Restitch
# ==============================================================================

proc restitch {head tail flops} {
  set previous $head
  set freed {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      lappend freed $old
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {[$tail getNet] ne $previous} {
    lappend freed [$tail getNet]
    $tail disconnect
    $tail connect $previous
  }
  return $freed
}

# Buffers that fed an SI in the old order and now drive nothing are removed,
# back to the first net that still has a load.
proc remove_unloaded {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$net getBTerms] ne "" || [$net isSpecial]} {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
      lappend nets $upstream
    }
  }
  return $removed
}

proc hop_figures {flops origin_x origin_y} {
  lassign [flop_xy [lindex $flops 0]] x y
  set ends [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
  lassign [flop_xy [lindex $flops end]] x y
  set ends [expr {max($ends, abs($x - $origin_x) + abs($y - $origin_y)) / double($::dbu)}]
  set total 0.0
  set longest 0.0
  set leaf_changes 0
  set previous ""
  foreach inst $flops {
    lassign [flop_xy $inst] x y
    if {$previous ne ""} {
      lassign [flop_xy $previous] px py
      set hop [expr {(abs($x - $px) + abs($y - $py)) / double($::dbu)}]
      set total [expr {$total + $hop}]
      set longest [expr {max($longest, $hop)}]
      if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        incr leaf_changes
      }
    }
    set previous $inst
  }
  return [list $total $longest $leaf_changes $ends]
}

# ==============================================================================
# Reorder
# ==============================================================================

set traced {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set traced $chain [trace_chain $chain]
}

set pin_x 0.0
set pin_y 0.0
foreach name [list {*}[lmap chain [dict keys $traced] {string cat "scan_in\[$chain\]"}] \
                   {*}[lmap chain [dict keys $traced] {string cat "scan_out\[$chain\]"}]] {
  set box [[$block findBTerm $name] getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set pin_x [expr {$pin_x / (2 * $scan_chains)}]
set pin_y [expr {$pin_y / (2 * $scan_chains)}]

set core_flops {}
dict for {chain found} $traced {
  if {$chain != $lite_chain} {
    lappend core_flops {*}[lindex $found 2]
  }
}
set core_chains [expr {$scan_chains - 1}]
set ordered [sweep_order $core_flops $core_chains $pin_x $pin_y]
set total [llength $ordered]
set orders {}
set start 0
set index 0
dict for {chain found} $traced {
  if {$chain == $lite_chain} {
    dict set orders $chain [sweep_order [lindex $found 2] 1 $pin_x $pin_y]
    continue
  }
  set size [expr {$total / $core_chains + ($index < $total % $core_chains ? 1 : 0)}]
  dict set orders $chain [lrange $ordered $start [expr {$start + $size - 1}]]
  incr start $size
  incr index
}

set freed {}
dict for {chain found} $traced {
  lassign $found head tail old
  set new [dict get $orders $chain]
  lassign [hop_figures $old $pin_x $pin_y] old_length old_longest old_changes old_ends
  lassign [hop_figures $new $pin_x $pin_y] new_length new_longest new_changes new_ends
  lappend freed {*}[restitch $head $tail $new]
  utl::report [format "scan chain %d: %5d flops, wire %6.0f um (was %6.0f), longest hop %5.1f um (%5.1f), leaf changes %4d (%4d), ends %5.1f um from the pins (%5.1f)" \
    $chain [llength $new] $new_length $old_length $new_longest $old_longest $new_changes $old_changes $new_ends $old_ends]
}
utl::report "scan reorder: [remove_unloaded [lsort -unique $freed]] unloaded buffers removed"
