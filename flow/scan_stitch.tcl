# ==============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ==============================================================================
# Clock of each scan flop
# ==============================================================================
# The CLK net is followed back through clock gates and buffers to its port.

proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {ICG*} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match {BUF*} $master] || [string match {CKINVDC*} $master] || [string match {INV*} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

set core_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $clock {
    core_clk { lappend core_flops $inst }
    lite_clk { lappend lite_flops $inst }
    default  { utl::error FLW 20 "[$inst getName] is clocked from '$clock'" }
  }
}

# ==============================================================================
# Order by location
# ==============================================================================
# Flops are taken in horizontal bands, west to east in even bands and east to
# west in odd ones, so consecutive flops in a chain are neighbours.

proc snake_order {flops} {
  set band_height [to_dbu $::scan_row_height]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# ==============================================================================
# Chains
# ==============================================================================

set core_chains [expr {$scan_chains - 1}]
set ordered [snake_order $core_flops]
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set size [expr {$total / $core_chains + ($chain < $total % $core_chains ? 1 : 0)}]
  dict set chains $chain [lrange $ordered $start [expr {$start + $size - 1}]]
  incr start $size
}
dict set chains $lite_chain [snake_order $lite_flops]

# scan_in drives the first SI, each QN the next SI, and the last QN takes over
# the buffer that drove scan_out from a tie cell.
proc port_net {name} {
  return [[$::block findBTerm $name] getNet]
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {chain flops} $chains {
  if {![llength $flops]} {
    utl::error FLW 21 "scan chain $chain has no flops"
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_net [port_net "scan_out\[$chain\]"]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last [lindex $flops end]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
  utl::report [format "chain %d: %d flops" $chain [llength $flops]]
}

# ==============================================================================
# Unused ties
# ==============================================================================

foreach inst [$block getInsts] {
  if {![string match {TIE*} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

global_connect

write_stage
