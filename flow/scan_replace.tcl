# ==============================================================================
# scan_replace.tcl : plain flops swapped for SDFH scan flops
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ==============================================================================
# Synchronizer first stages
# ==============================================================================
# A flop whose D is reached from a reset port through buffers alone is the first
# stage of a reset synchronizer. It may go metastable, so it stays a plain flop
# and never enters a chain.

proc reset_first_stages {} {
  set found {}
  foreach port {core_rst_n lite_rst_n} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 10 "no port $port"
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {BUF*} $master] || [string match {HB*} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[string match {DFFHQN*} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      }
    }
  }
  return $found
}

set first_stages [reset_first_stages]
if {[llength $first_stages] != 2} {
  utl::error FLW 11 "expected 2 reset synchronizer first stages, found [llength $first_stages]"
}
foreach inst $first_stages {
  utl::report "kept plain: [$inst getName]"
}

# ==============================================================================
# Replacement
# ==============================================================================
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name with its nets. SE joins scan_en here, SI is stitched after
# placement.

set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  if {$inst in $first_stages} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
utl::report "replaced $replaced flops with scan flops"

global_connect

write_stage
