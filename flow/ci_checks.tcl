# ==============================================================================
# ci_checks.tcl : constraint, macro and supply gates on a placed database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set failures {}
proc fail {message} {
  lappend ::failures $message
  utl::warn FLW 30 $message
}

# ==============================================================================
# Constraints
# ==============================================================================
# OpenSTA only warns about an SDC name that matches nothing, so its warnings
# are counted while the SDC is read.

rename ::sta::sta_warn ::sta::sta_warn_logged
proc ::sta::sta_warn {id message} {
  fail "SDC: STA-$id $message"
  ::sta::sta_warn_logged $id $message
}
load_timing
rename ::sta::sta_warn {}
rename ::sta::sta_warn_logged ::sta::sta_warn

# Missing port delays are left to sign-off, which holds every port to its
# budget. In shift OpenSTA passes no edge through a clock gate whose SE is 1,
# so the gated registers read as unclocked there and only func is checked.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$mode eq "func"} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_report [string trim [utl::redirectStringEnd]]
  if {$setup_report ne ""} {
    puts $setup_report
    fail "check_setup reports problems"
  }
}

# ==============================================================================
# Macros
# ==============================================================================

set core [$block getCoreArea]
set grid [expr {round([$tech getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name has orientation [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# ==============================================================================
# Supplies
# ==============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are not on a supply net of their kind"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid $net: $message"
  }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {[llength $failures]} {
  utl::error FLW 31 "[llength $failures] CI checks failed"
}
utl::report "CI checks passed"
