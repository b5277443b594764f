# ==============================================================================
# supply_straps.tcl : M8 supply straps between the grid's own
# ==============================================================================
# Run r21 missed the static drop limit on VDD (2.20%) in the rows above the
# estimate banks, where the macro clock buffers and tree leaves gather. Each
# M7 strap takes its current from M8 only every 21.6 um, so three M8 straps
# are added between each pair of the grid's own, at a quarter of their pitch,
# with the same vias to M7 and M9. Only supply nets use M8 and M9, so the
# routed signals are not touched. A strap keeps to the span that both
# neighbours share, which keeps it off the notch, and a via is copied only
# where the strap that it reaches on M7 or M9 lies under it.

source [file join [file dirname [info script]] common.tcl]

set m8 [$tech findLayer M8]

proc covered {boxes x y} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc strap_boxes {swire layer} {
  set boxes {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq "STRIPE"} {
      lappend boxes $box
    }
  }
  return [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set added_straps 0
  set added_vias 0
  foreach swire [$net getSWires] {
    set straps [strap_boxes $swire $m8]
    set ends [concat [strap_boxes $swire [$tech findLayer M7]] [strap_boxes $swire [$tech findLayer M9]]]
    set vias {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      if {[$via getBottomLayer] eq $m8 || [$via getTopLayer] eq $m8} {
        lappend vias $box
      }
    }

    foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
      set x_min [expr {max([$lower xMin], [$upper xMin])}]
      set x_max [expr {min([$lower xMax], [$upper xMax])}]
      if {$x_max <= $x_min} {
        continue
      }
      foreach quarter {1 2 3} {
        set shift [expr {$quarter * ([$upper yMin] - [$lower yMin]) / 4}]
        odb::dbSBox_create $swire $m8 $x_min [expr {[$lower yMin] + $shift}] $x_max [expr {[$lower yMax] + $shift}] STRIPE
        incr added_straps

        # Vias of the lower strap, moved up with it
        foreach via $vias {
          lassign [$via getViaXY] x y
          if {$y < [$lower yMin] || $y > [$lower yMax] || $x < $x_min || $x > $x_max} {
            continue
          }
          if {![covered $ends $x [expr {$y + $shift}]]} {
            continue
          }
          if {[$via getBlockVia] ne "NULL"} {
            odb::dbSBox_create $swire [$via getBlockVia] $x [expr {$y + $shift}] STRIPE
          } else {
            odb::dbSBox_create $swire [$via getTechVia] $x [expr {$y + $shift}] STRIPE
          }
          incr added_vias
        }
      }
    }
  }
  utl::report "$net_name: $added_straps M8 straps and $added_vias vias added"
  if {$added_straps == 0} {
    utl::error FLW 80 "no M8 strap added on $net_name"
  }
}

write_stage
