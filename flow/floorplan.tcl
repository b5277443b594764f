# ==============================================================================
# floorplan.tcl : fixed L-shaped core and notch keep-out
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ==============================================================================
# Start utilisation
# ==============================================================================
# The outline is fixed (specification, section 4.5), so this only reports what
# the netlist fills of the L, with scan flops and macro hold buffers counted.

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

set cell_area    0.0
set macro_area   0.0
set macro_inputs 0
set scan_growth  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
        incr macro_inputs
      }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set scan_growth [expr {$scan_growth + [master_area SDFHx${drive}_ASAP7_75t_$flavor] - $area}]
  }
}
set hold_area   [expr {$macro_inputs * $hold_buffers_per_input * [master_area $hold_buffer_cell]}]
set placed_area [expr {$cell_area + $scan_growth + $hold_area + $macro_area}]

set l_area [expr {$core_width * $core_height * (1.0 - $notch_width_fraction * $notch_height_fraction)}]
utl::report [format "cells %.0f um2, scan %.0f, hold %.0f (%d macro inputs), macros %.0f" \
  $cell_area $scan_growth $hold_area $macro_inputs $macro_area]
utl::report [format "start utilisation %.1f%% of an L of %.0f um2 (core box %.3f x %.3f um), target %.0f%%" \
  [expr {100.0 * $placed_area / $l_area}] $l_area $core_width $core_height [expr {100.0 * $core_utilization}]]

set site_width 0.054
set row_height 0.270

# ==============================================================================
# L outline
# ==============================================================================
# The die is the bounding box and the core polygon leaves out the north-east
# notch, so no row is made there.

set site_dbu [to_dbu $site_width]
set row_dbu  [to_dbu $row_height]
set x0 [to_dbu $core_margin]
set y0 [to_dbu $core_margin]
set x1 [expr {$x0 + [to_dbu $core_width]}]
set y1 [expr {$y0 + [to_dbu $core_height]}]
set notch_x0 [expr {$x1 - [snap_down [expr {round(($x1 - $x0) * $notch_width_fraction)}] $site_dbu]}]
set notch_y0 [expr {$y1 - [snap_down [expr {round(($y1 - $y0) * $notch_height_fraction)}] $row_dbu]}]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set outline [list $x0 $y0 $x1 $y0 $x1 $notch_y0 $notch_x0 $notch_y0 $notch_x0 $y1 $x0 $y1]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [lmap value $outline {to_microns $value}]
source $platform_dir/openRoad/make_tracks.tcl

if {[notch_box] ne [list $notch_x0 $notch_y0 $x1 $y1]} {
  utl::error FLW 5 "notch [notch_box] differs from the outline"
}
utl::report [format "notch %.3f %.3f to %.3f %.3f um" \
  [to_microns $notch_x0] [to_microns $notch_y0] [to_microns $x1] [to_microns $y1]]

# ==============================================================================
# Notch keep-out
# ==============================================================================
# A hard placement blockage keeps cells out of the notch, and an obstruction on
# every routing layer keeps the grid and signal wires out. The rail on the
# south edge of the notch straddles that edge, so the obstruction starts just
# above it to let the rail and its vias stay.

odb::dbBlockage_create $block $notch_x0 $notch_y0 $x1 $y1

set die [$block getDieArea]
set obstruction_y0 [expr {$notch_y0 + [to_dbu $notch_edge_clearance]}]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x0 $obstruction_y0 [$die xMax] [$die yMax]
  }
}

write_stage
