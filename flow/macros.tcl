# ==============================================================================
# macros.tcl : bank row and TRS pair placed by query
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set core [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]
set core_x1 [to_microns [$core xMax]]
set core_y1 [to_microns [$core yMax]]
lassign [notch_box] notch_x0 notch_y0

proc macro_width {inst} {
  return [to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [to_microns [[$inst getMaster] getHeight]]
}

# Pins sit on the west side at R0, so MY turns them east.
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ==============================================================================
# Bank row
# ==============================================================================
# Seven banks along the south core edge, ending at the east edge: one single
# bank at the west end facing west, then three facing pairs that share a pin
# channel. The backs of neighbouring pairs are kept apart by a narrow gap.

set banks [instances_of $bank_macro]
if {[llength $banks] != 7} {
  utl::error FLW 1 "expected 7 $bank_macro macros, found [llength $banks]"
}
set bank_width [macro_width [lindex $banks 0]]
set pair_width [expr {2 * $bank_width + $macro_pin_channel}]
set row_width  [expr {$bank_width + 3 * ($macro_back_gap + $pair_width)}]
set x [expr {$core_x1 - $row_width}]

place [lindex $banks 0] $x $core_y0 R0
set x [expr {$x + $bank_width + $macro_back_gap}]
foreach {west east} [lrange $banks 1 end] {
  place $west $x $core_y0 MY
  place $east [expr {$x + $bank_width + $macro_pin_channel}] $core_y0 R0
  set x [expr {$x + $pair_width + $macro_back_gap}]
}

# ==============================================================================
# TRS pair
# ==============================================================================
# Two macros against the west-facing edge of the notch, flush with the north
# core edge, facing each other across their channel.

set trs [instances_of $trs_macro]
if {[llength $trs] != 2} {
  utl::error FLW 2 "expected 2 $trs_macro macros, found [llength $trs]"
}
set trs_width  [macro_width [lindex $trs 0]]
set trs_height [macro_height [lindex $trs 0]]
set east_x [expr {[to_microns $notch_x0] - $trs_width}]
set west_x [expr {$east_x - $macro_pin_channel - $trs_width}]
# The macro pins land on M4 tracks only from a y on the 48 nm grid, and
# place_macro would round up past the core edge.
set trs_y  [expr {floor(($core_y1 - $trs_height) / 0.048) * 0.048}]

place [lindex $trs 0] $west_x $trs_y MY
place [lindex $trs 1] $east_x $trs_y R0

# ==============================================================================
# Rows and halos
# ==============================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach inst [concat $banks $trs] {
  set box [$inst getBBox]
  utl::report [format "%-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [to_microns [$box xMin]] [to_microns [$box yMin]]]
}

write_stage
