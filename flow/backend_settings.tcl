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
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_delay_buffer  BUFx4_ASAP7_75t_L
set clock_wire_layer    M5
set clock_layers        M4-M7
set sink_cluster_size   24
set sink_cluster_um     40
# Both trees are held to this much difference of mean insertion delay.
set tree_balance_ps     10

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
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
