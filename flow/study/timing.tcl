# ==============================================================================
# timing.tcl : area and worst slack of a synthesised study netlist
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(STUDY_DIR)/study.sdc

set cells [get_cells *]
set flops 0
set area 0.0
foreach cell $cells {
  set master [get_lib_cell -of_objects $cell]
  set area [expr {$area + [get_property $master area]}]
  if {[string match "DFF*" [get_property $master name]]} { incr flops }
}
puts [format "STUDY %s cells %d flops %d area %.2f setup_ws %.1f" \
  $::env(VARIANT) [llength $cells] $flops $area [get_property [lindex [find_timing_paths -path_delay max] 0] slack]]
report_checks -path_delay max -format full -digits 1
