# ==============================================================================
# views.tcl : hand-off views of the final block
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend_settings.tcl]

set views $::env(VIEW_DIR)
set view  $::env(VIEW)
file mkdir $views

if {$view ni {liberty abstract constraints}} {
  utl::error FLW 20 "views.tcl: VIEW is liberty, abstract or constraints, not $view"
}

# ==============================================================================
# Timing model, one corner a session
# ==============================================================================
# write_timing_model gives every view the slow clock-to-output when several
# corners are loaded, so each corner has a session of its own. On this build
# it also ignores set_timing_derate, counts the clock port's driving cell into
# every arc and adds the SDC's output load to each load of its tables (seen
# on run r10). So the SDC is read here without its loads and port delays,
# the model is written for its structure and table shapes, and its values
# are then set from this session's own timing, with the SDC's derates and
# drivers and the drivers' own delays taken out again. A second, early view
# holds the early clock-to-output, since a Liberty arc has one delay table.

# The SDC's cell and net derates
set late_derate  1.05
set early_derate 0.95

if {$view eq "liberty"} {
  set process $::env(VIEW_CORNER)
  set corner  [string tolower $process]
  load_corners [list $corner $process]
  read_spef $::env(RUN_DIR)/6_final.spef

  foreach command {set_load set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {}
  }
  set ::clock_tree_built 1
  read_sdc $project_dir/flow/westerly_chest.sdc
  foreach command {set_load set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
  }

  set raw $views/westerly_chest_$corner.raw.lib
  write_timing_model -library_name westerly_chest_$corner $raw
  set channel [open $raw]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $raw

  # Related clock and checks of each pin
  set clock_of {}
  set arcs {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {[regexp {related_pin : "([^"]+)"} $line -> related]} {
      dict set clock_of $pin $related
    }
    if {[regexp {timing_type : (setup_rising|hold_rising)} $line -> type]} {
      dict lappend arcs $pin $type
    }
  }

  # Slacks at zero input delay and no uncertainty
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold  0 [all_clocks]
  set measured {}
  dict for {pin types} $arcs {
    if {[llength [lsort -unique $types]] == 2} {
      set_input_delay 0 -clock [get_clocks [dict get $clock_of $pin]] [get_ports $pin]
      dict set measured $pin 1
    }
  }

  # A driver's delay at a port shows at the loads of the port's net.
  proc load_arrival {name property} {
    set values {}
    foreach pin [sta::net_connected_pins [get_nets $name]] {
      if {![sta::Pin_is_top_level_port $pin]} {
        lappend values [get_property $pin $property]
      }
    }
    if {[string match *_min_* $property]} {
      return [tcl::mathfunc::min {*}$values]
    }
    return [tcl::mathfunc::max {*}$values]
  }

  set clock_arrival {}
  foreach clock {core_clk lite_clk} {
    dict set clock_arrival $clock early [load_arrival $clock arrival_min_rise]
    dict set clock_arrival $clock late  [load_arrival $clock arrival_max_rise]
    dict set clock_arrival $clock period [get_property [get_clocks $clock] period]
  }

  # Setup and hold of each input relative to its pin and the clock pin
  set constraint {}
  foreach pin [dict keys $measured] {
    set port [get_ports $pin]
    set clock [dict get $clock_of $pin]
    set period [dict get $clock_arrival $clock period]
    foreach edge {rise fall} {
      set setup_slack [get_property $port slack_max_$edge]
      set hold_slack  [get_property $port slack_min_$edge]
      if {$setup_slack ne "INF"} {
        dict set constraint $pin setup_rising $edge [expr {$period + [dict get $clock_arrival $clock early] \
          - [load_arrival $pin arrival_max_$edge] - $setup_slack}]
      }
      if {$hold_slack ne "INF"} {
        dict set constraint $pin hold_rising $edge [expr {[load_arrival $pin arrival_min_$edge] \
          - $hold_slack - [dict get $clock_arrival $clock late]}]
      }
    }
  }

  # Clock-to-output at no external load, late and early
  foreach port [all_outputs] {
    set pin [get_full_name $port]
    if {[dict exists $clock_of $pin]} {
      set_output_delay 0 -clock [get_clocks [dict get $clock_of $pin]] $port
    }
  }
  set output_arrival {}
  foreach port [all_outputs] {
    set pin [get_full_name $port]
    if {![dict exists $clock_of $pin]} {
      continue
    }
    set clock [dict get $clock_of $pin]
    foreach edge {rise fall} {
      set setup_slack [get_property $port slack_max_$edge]
      set hold_slack  [get_property $port slack_min_$edge]
      if {$setup_slack ne "INF" && $hold_slack ne "INF"} {
        dict set output_arrival $pin $edge late \
          [expr {[dict get $clock_arrival $clock period] - $setup_slack - [dict get $clock_arrival $clock late]}]
        dict set output_arrival $pin $edge early [expr {$hold_slack - [dict get $clock_arrival $clock early]}]
      }
    }
  }

  # A table keeps the model's slope over load and passes through the
  # measured arrival at no load.
  proc anchored {index values arrival derate} {
    set loads [split [string map {" " ""} $index] ,]
    set delays [split $values ,]
    set slope [expr {([lindex $delays 1] - [lindex $delays 0]) / ([lindex $loads 1] - [lindex $loads 0])}]
    set unloaded [expr {[lindex $delays 0] - $slope * [lindex $loads 0]}]
    return [join [lmap delay $delays {format %.5f [expr {$arrival + $derate * ($delay - $unloaded)}]}] ,]
  }

  proc scaled {values factor offset} {
    return [join [lmap value [split $values ,] {format %.5f [expr {$value * $factor - $offset}]}] ,]
  }

  # Model values replaced, in the view and in its early view
  set late_lines  {}
  set early_lines {}
  set changed 0
  foreach line $lines {
    set early_line ""
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set table ""
    }
    regexp {timing_type : (\w+)} $line -> type
    regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)} $line -> table
    regexp {index_1\("([^"]+)"\)} $line -> index
    if {[regexp {^library \((\w+)\)(.*)$} $line -> name tail]} {
      set early_line "library (${name}_min)$tail"
    }
    if {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail] && $table ni {rise_transition fall_transition}} {
      set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
      if {[string match *_constraint $table] && [dict exists $constraint $pin $type $edge]} {
        set line $head[format %.5f [dict get $constraint $pin $type $edge]]$tail
      } elseif {[string match *_constraint $table]} {
        # Inputs under an exception (the resets) keep the model's value, less
        # the clock driver's delay that it holds.
        set clock [dict get $clock_of $pin]
        if {$type eq "setup_rising"} {
          set line $head[scaled $values 1.0 [expr {-[dict get $clock_arrival $clock early]}]]$tail
        } else {
          set line $head[scaled $values 1.0 [dict get $clock_arrival $clock late]]$tail
        }
      } elseif {$type eq "rising_edge"} {
        if {![dict exists $output_arrival $pin $edge]} {
          utl::error FLW 22 "views.tcl: no clock-to-output measured for $pin ($edge)"
        }
        set early_line $head[anchored $index $values [dict get $output_arrival $pin $edge early] $early_derate]$tail
        set line $head[anchored $index $values [dict get $output_arrival $pin $edge late] $late_derate]$tail
      } elseif {$type eq "min_clock_tree_path"} {
        set line $head[scaled $values $early_derate [dict get $clock_arrival $pin early]]$tail
      } elseif {$type eq "max_clock_tree_path"} {
        set line $head[scaled $values $late_derate [dict get $clock_arrival $pin late]]$tail
      } else {
        utl::error FLW 23 "views.tcl: no rule for the $type arc of $pin"
      }
      incr changed
    }
    if {$early_line eq ""} {
      set early_line $line
    }
    lappend late_lines $line
    lappend early_lines $early_line
  }
  foreach {suffix written} [list "" $late_lines _min $early_lines] {
    set channel [open $views/westerly_chest_$corner$suffix.lib w]
    puts -nonewline $channel [join $written "\n"]
    close $channel
  }
  utl::report "views: [dict size $measured] inputs and [dict size $output_arrival] outputs measured, $changed values set"
}

# ==============================================================================
# Constraints, one mode a session
# ==============================================================================
# The port delays name a register clock pin as reference. It is the register
# nearest the mean arrival at SS, the corner loaded here.

if {$view eq "constraints"} {
  set mode $::env(SIGNOFF_MODE)
  load_corners {ss SS}
  read_spef $::env(RUN_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $project_dir/flow/westerly_chest.sdc
  write_sdc -no_timestamp $views/westerly_chest_$mode.sdc
}

# ==============================================================================
# Abstract
# ==============================================================================
# write_abstract_lef -bloat_occupied_layers covers the whole bounding box on
# every layer that holds a shape, the notch and the supply pins included, and
# takes in the Pad layer for the notch's routing blockage alone. The
# technology LEF has no OVERLAP layer to give the L, so the obstructions are
# written again here: the L alone, on each layer up to the supply layer, less
# every pin and its spacing, so that the top level reaches the pilot pins from
# the notch and the supply straps from above.

if {$view eq "abstract"} {
  set stock $views/westerly_chest_stock.lef
  write_abstract_lef -bloat_occupied_layers $stock
  set channel [open $stock]
  set text [read $channel]
  close $channel
  file delete $stock
  set start [string first "\n  OBS\n" $text]
  set stop  [string first "\nEND westerly_chest\n" $text]
  if {$start < 0 || $stop < $start} {
    utl::error FLW 21 "views.tcl: write_abstract_lef gave no OBS section"
  }
  set stock_layers [lmap {match name} [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $stop]] {set name}]

  set die [$block getDieArea]
  lassign [notch_box] notch_x0 notch_y0
  set outline [list \
    [list [$die xMin] [$die yMin] [$die xMax] $notch_y0] \
    [list [$die xMin] $notch_y0 $notch_x0 [$die yMax]]]

  proc subtract_box {boxes hole} {
    lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$hole_x0 >= $x1 || $hole_x1 <= $x0 || $hole_y0 >= $y1 || $hole_y1 <= $y0} {
        lappend result $box
        continue
      }
      set middle_y0 [expr {max($y0, $hole_y0)}]
      set middle_y1 [expr {min($y1, $hole_y1)}]
      if {$hole_y0 > $y0} { lappend result [list $x0 $y0 $x1 $hole_y0] }
      if {$hole_y1 < $y1} { lappend result [list $x0 $hole_y1 $x1 $y1] }
      if {$hole_x0 > $x0} { lappend result [list $x0 $middle_y0 $hole_x0 $middle_y1] }
      if {$hole_x1 < $x1} { lappend result [list $hole_x1 $middle_y0 $x1 $middle_y1] }
    }
    return $result
  }

  # Pin holes by layer
  set holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        dict lappend holes [$layer getName] [list \
          [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
          [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
      }
    }
  }

  # Obstructions by layer
  set top_level [[$tech findLayer $block_supply_layer] getRoutingLevel]
  set obstructions "  OBS\n"
  foreach name $stock_layers {
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      continue
    }
    set boxes $outline
    if {[dict exists $holes $name]} {
      foreach hole [dict get $holes $name] {
        set boxes [subtract_box $boxes $hole]
      }
    }
    append obstructions "    LAYER $name ;\n"
    foreach box $boxes {
      append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $box {to_microns $value}]]
    }
  }
  append obstructions "  END"

  set channel [open $views/westerly_chest.lef w]
  puts -nonewline $channel "[string range $text 0 $start]$obstructions[string range $text $stop end]"
  close $channel
}
