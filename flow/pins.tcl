# ==============================================================================
# pins.tcl : port pins by interface on their edges
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1

proc ports_matching {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# First track and pitch of a layer along x or y.
proc track_grid {layer direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# True where an M5 pin at x would touch the core grid's M5 straps, which run
# right up to the notch edge. Each strap period holds a VDD and a VSS strap.
proc on_m5_strap {x} {
  set core_x [[$::block getCoreArea] xMin]
  set period [to_dbu $::m5_strap_pitch]
  set clearance [to_dbu [expr {0.040 + 0.012}]]
  set strap_from [expr {[to_dbu $::m5_strap_offset] - $clearance}]
  set strap_to [expr {[to_dbu [expr {$::m5_strap_offset + 2 * $::m5_strap_width + $::m5_strap_spacing}]] + $clearance}]
  set phase [expr {($x - $core_x) % $period}]
  return [expr {$phase >= $strap_from && $phase <= $strap_to}]
}

# Spreads pins evenly around the middle of a span, on the layer's tracks. The
# pin reaches from the edge at fixed into the core (inward is +1 or -1). With
# avoid_straps, a pin that would land on an M5 strap moves to the next track.
proc spread {names layer pitch span_from span_to fixed direction inward {avoid_straps 0}} {
  lassign [track_grid $layer $direction] track track_pitch
  set pitch [to_dbu $pitch]
  set length [expr {$pitch * ([llength $names] - 1)}]
  if {$length > $span_to - $span_from} {
    utl::error FLW 3 "[llength $names] pins do not fit between [to_microns $span_from] and [to_microns $span_to] um"
  }
  set position [expr {($span_from + $span_to - $length) / 2}]
  set position [expr {$track + (($position - $track) / $track_pitch) * $track_pitch}]
  set depth [to_dbu 0.240]
  set width [to_dbu 0.024]
  set middle [expr {$fixed + $inward * $depth / 2}]
  foreach name $names {
    while {$avoid_straps && [on_m5_strap $position]} {
      incr position $track_pitch
    }
    if {$direction eq "x"} {
      set location [list [to_microns $position] [to_microns $middle]]
      set size [list [to_microns $width] [to_microns $depth]]
    } else {
      set location [list [to_microns $middle] [to_microns $position]]
      set size [list [to_microns $depth] [to_microns $width]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr position $pitch
  }
}

# ==============================================================================
# Pilot stream, notch edge
# ==============================================================================
# The pins sit on the north-facing edge of the notch and reach south into the
# core, so no shape lies inside the notch.

set pilot [ports_matching {s_axis_pilot_*}]
spread $pilot $pin_layer_vertical $pin_pitch_vertical $notch_x0 $notch_x1 $notch_y0 x -1 1

# ==============================================================================
# Estimate stream, west edge
# ==============================================================================

set banks [instances_of $bank_macro]
set bank_top [[[lindex $banks 0] getBBox] yMax]
set estimate [ports_matching {m_axis_est_*}]
spread $estimate $pin_layer_horizontal $pin_pitch_horizontal \
  [expr {$bank_top + [to_dbu $macro_halo]}] [$core yMax] [$die xMin] y 1

# ==============================================================================
# AXI4-Lite, clocks, resets and scan, south edge
# ==============================================================================

set bank_west [$die xMax]
foreach inst $banks {
  set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
}
set south [concat \
  [ports_matching {s_axil_*}] \
  [ports_matching {core_clk lite_clk core_rst_n lite_rst_n}] \
  [ports_matching {scan_*}]]
spread $south $pin_layer_vertical $pin_pitch_vertical \
  [$core xMin] [expr {$bank_west - [to_dbu $macro_halo]}] [$die yMin] x 1

# ==============================================================================
# Every port placed
# ==============================================================================

set placed [llength [concat $pilot $estimate $south]]
set ports  [llength [ports_matching *]]
if {$placed != $ports} {
  utl::error FLW 4 "$placed of $ports ports have a pin"
}

write_stage
