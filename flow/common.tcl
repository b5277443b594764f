# ==============================================================================
# common.tcl : database, libraries and geometry shared by stages
# ==============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

source $flow_dir/settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# ------------------------------------------------------------------------------
# L outline
# ------------------------------------------------------------------------------
# The notch is the north-east corner of the core box. Its west edge is snapped
# to the site grid and its south edge to the row grid.

proc notch_box {} {
  set core  [$::block getCoreArea]
  set site  [[lindex [$::block getRows] 0] getSite]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set width  [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set x0 [expr {[$core xMax] - [snap_down [expr {round($width * $::notch_width_fraction)}] $step_x]}]
  set y0 [expr {[$core yMax] - [snap_down [expr {round($height * $::notch_height_fraction)}] $step_y]}]
  return [list $x0 $y0 [$core xMax] [$core yMax]]
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

proc load_timing {} {
  set flavors {}
  foreach master [lsort -unique [lmap inst [$::block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
      dict set flavors [dict get {SL SLVT L LVT R RVT} $tag] 1
    }
  }
  dict set flavors LVT 1
  foreach flavor [dict keys $flavors] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*] {
        read_liberty $file
      }
    }
  }
  read_liberty $::platform_dir/lib/NLDM/$::bank_macro.lib
  read_liberty $::platform_dir/lib/NLDM/$::trs_macro.lib

  read_sdc $::project_dir/flow/westerly_chest.sdc
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc write_stage {} {
  write_db $::env(OUTPUT_DB)
}
