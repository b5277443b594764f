# ==============================================================================
# backend_settings.tcl : settings of the stages from clock tree to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set dont_use_cells      {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}
set hold_delay_cells    {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}
set filler_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# SLVT clock buffers: on the placed design they gave a mean insertion of
# 418 ps at SS against 483 ps in LVT, and a register spread (1st to 99th
# percentile) of 66 ps against 86 ps, before any repair (run r08).
set clock_root_buffer   BUFx12_ASAP7_75t_SL
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_delay_buffer  BUFx4_ASAP7_75t_L
set clock_wire_layer    M5
set clock_layers        M4-M7
set sink_cluster_size   24
set sink_cluster_um     40
# Clock gates are moved to their registers with this cell. Early branches
# are delayed towards this percentile of the register arrivals, by buffers
# reckoned at the delay below.
set clock_gate_cell     ICGx2_ASAP7_75t_SL
set branch_percentile   99.5
set branch_buffer_ps    25
# Both trees are held to this much difference of mean insertion delay.
set tree_balance_ps     10

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Hold is repaired first by delay cells at the endpoints (below), then by
# repair_timing -hold -allow_setup_violations for what those leave. Without
# that option the repair skips every driver whose worst setup path already
# misses: on the first full-size tree it inserted 8 buffers and left hold at
# -71 ps. With it alone, 176 buffers gave +12 ps of hold but cost 14 ps of
# setup, while the endpoint cells gave the same hold at no setup cost
# (run r08). A hold miss fails at any clock rate, a setup miss only lowers it.
set setup_margin_ps     5
set hold_margin_ps      12
set max_utilization     80

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Overflow gathers only where the pilot nets turn west over the east TRS
# macro at the notch corner (x 120 to 132 um, y 60 to 90 um), while the block
# as a whole uses under a quarter of its tracks. Light adjustments leave that
# corner room. M2 keeps more in reserve for pin access beside the M1 rails.
set layer_adjustments   {M2 0.30 M3 0.15 M4 0.10 M5 0.10 M6 0.05 M7 0.05}
set critical_nets_pct   10

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set route_end_iteration 64

# ------------------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------------------
# The front stages time SS alone. From the tree on, FF is loaded beside it so
# that hold is repaired where it binds. The fakeram views are typical only and
# serve both corners. The SDC is read by each stage once its parasitics are
# estimated, because its port budgets count from the mean clock arrival.

# The SDC holds scan_en in both modes, as sign-off does. The repair stages
# free it again, so that hold on the scan paths is repaired in the same pass
# as the functional paths and the scan_en net itself gets buffered.

proc read_constraints {} {
  read_sdc $::project_dir/flow/westerly_chest.sdc
  unset_case_analysis [get_ports scan_en]
}

proc load_corners {{corners {ss SS ff FF}}} {
  set flavors {LVT 1}
  foreach master [lsort -unique [lmap inst [$::block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
      dict set flavors [dict get {SL SLVT L LVT R RVT} $tag] 1
    }
  }

  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach flavor [dict keys $flavors] {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib*] {
          read_liberty -corner $corner $file
        }
      }
    }
    read_liberty -corner $corner $::platform_dir/lib/NLDM/$::bank_macro.lib
    read_liberty -corner $corner $::platform_dir/lib/NLDM/$::trs_macro.lib
  }

  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  set_wire_rc -clock -layer $::clock_wire_layer
}

# ------------------------------------------------------------------------------
# Hold at the endpoint
# ------------------------------------------------------------------------------
# repair_timing -hold buffers at the driver of a short path. Where that driver
# also starts a long path, as a shift register's output does through its
# placement buffers, the delay lands on the long path too: on the first
# full-size tree one such buffer cost a lane multiplier path 98 ps (run r08).
# Here delay cells go in front of the violating endpoint pin alone, and only
# where that pin's own setup slack covers about two and a half times the
# missing hold, since a delay cell is that much slower at SS than at FF.
# repair_timing -hold then takes what is left.

set hold_cells_by_deficit {
  30 HB4xp67_ASAP7_75t_L
  18 HB3xp67_ASAP7_75t_L
  10 HB2xp67_ASAP7_75t_L
  0  HB1xp67_ASAP7_75t_L
}

set endpoint_hold_cells 0

proc hold_endpoints {} {
  set pins [all_registers -data_pins]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*"] -filter "direction == input"] {
    if {[get_property $pin is_clock] ne "1"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc repair_endpoint_hold {margin_ps passes {parasitics -placement}} {
  set total 0
  set skipped {}
  set pins [hold_endpoints]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set todo {}
    foreach pin $pins {
      set hold [get_property $pin slack_min]
      if {$hold eq "INF" || $hold >= $margin_ps} {
        continue
      }
      set deficit [expr {$margin_ps - $hold}]
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < 2.5 * $deficit + 20} {
        dict set skipped [get_full_name $pin] [format "hold %.1f setup %.1f" $hold $setup]
        continue
      }
      foreach {floor cell} $::hold_cells_by_deficit {
        if {$deficit > $floor} {
          break
        }
      }
      lappend todo $pin $cell
    }
    set count [expr {[llength $todo] / 2}]
    utl::report "endpoint hold pass $pass: $count delay cells"
    if {$count == 0} {
      break
    }
    # Each insertion updates the parasitics of its nets. On global-route
    # parasitics that is a maze route per cell, which took the global-route
    # stage over 48 minutes without ending a pass, and one incremental route
    # of the new nets after a pass took over 21 minutes (run r10). So the
    # first pass reads global-route slack, and the cells go in on placement
    # estimates, which later passes read too. The stage routes again after.
    if {$parasitics eq "-global_routing"} {
      estimate_parasitics -placement
      set parasitics -placement
    }
    foreach {pin cell} $todo {
      # At the pin itself: a macro's origin lies tens of microns from its pins,
      # and cells put there in run r10 drove 25 fF of wire, over the limit.
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      # Names stay unique across stages: a later stage skips those in use.
      while {[$::block findInst hold_endpoint_[incr ::endpoint_hold_cells]] ne "NULL"} {}
      set index $::endpoint_hold_cells
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [to_microns $x] [to_microns $y]] \
        -buffer_name hold_endpoint_$index -net_name hold_endpoint_net_$index
    }
    incr total $count
    if {$parasitics ne "none"} {
      estimate_parasitics $parasitics
    }
  }
  utl::report "endpoint hold: $total delay cells, [dict size $skipped] endpoints left to repair_timing"
  dict for {name why} $skipped {
    utl::report "  left: $name $why"
  }
  return $total
}
