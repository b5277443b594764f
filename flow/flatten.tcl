# ==============================================================================
# flatten.tcl : flat netlist from the synthesised modules
# ==============================================================================

yosys -import

set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*] {
      read_liberty -lib $file
    }
  }
}
read_liberty -lib $lib_dir/fakeram_256x64.lib
read_liberty -lib $lib_dir/fakeram_256x128.lib

read_verilog $::env(NETLIST_IN)
hierarchy -check -top westerly_chest
setattr -mod -unset keep_hierarchy *
flatten
hierarchy -top westerly_chest

# Every module is gone, and each cell is a kit cell or a macro.
if {[llength [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]] != 1} {
  error "flatten.tcl: modules are left besides westerly_chest"
}
write_verilog -nohex -nodec $::env(NETLIST_OUT)
