source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] spares.tcl]

# the tool's own additions, where the make include names a file of them
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc read_views {corner} {
  global tech_lef cell_lefs sram_lefs corner_libs block_lefs block_libs dont_use_cells

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
    read_lef $lef
  }
  foreach lib [concat [dict get $corner_libs $corner] [dict get $block_libs $corner]] {
    read_liberty $lib
  }
  set_dont_use $dont_use_cells
}

proc read_constraints {sdc} {
  global rc_script
  read_sdc $sdc
  source $rc_script
}

proc save_stage {name} {
  global spare_pitch spare_min_row_length spares_may_be_used
  if {$name ne "floorplan"} {
    check_spares {*}$spare_pitch $spare_min_row_length $spares_may_be_used
  }
  write_db $name.odb
  write_def $name.def
  puts "saved $name.odb and $name.def"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# rows that cross the box are cut back to whole sites on either side of it
proc remove_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set box_x1 [um $x1]
  set box_y1 [um $y1]
  set box_x2 [um $x2]
  set box_y2 [um $y2]
  set removed 0

  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $box_y1 || [$bbox yMin] >= $box_y2} continue
    if {[$bbox xMax] <= $box_x1 || [$bbox xMin] >= $box_x2} continue

    set site [$row getSite]
    set pitch [$row getSpacing]
    set origin [$row getOrigin]
    set row_x [lindex $origin 0]
    set row_y [lindex $origin 1]
    set orient [$row getOrient]
    set name [$row getName]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    incr removed

    set left_sites [expr {max(0, ($box_x1 - $row_x) / $pitch)}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $pitch
    }
    set right_start [expr {int(ceil(double($box_x2 - $row_x) / $pitch))}]
    set right_sites [expr {$sites - $right_start}]
    if {$right_start > 0 && $right_sites > 0} {
      set right_x [expr {$row_x + $right_start * $pitch}]
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $pitch
    }
  }
  return $removed
}

# a row piece too short to hold a cell between its two end taps is dropped
proc remove_short_rows {min_width} {
  set removed 0
  foreach row [[ord::get_db_block] getRows] {
    set bbox [$row getBBox]
    if {[$bbox dx] < [um $min_width]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  return $removed
}

# cells whose names match are held inside the box, which other cells may share
proc hold_in_region {name x1 y1 x2 y2 patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[matches_any [$inst getName] $patterns]} {
      $group addInst $inst
      incr members
    }
  }
  return $members
}

proc place_fixed_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

proc report_stage_timing {name} {
  set report $name.timing.rpt
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set summary [format "%s setup: worst slack %.1f ps, total negative slack %.1f ps" $name $wns $tns]
  puts $summary

  set channel [open $report w]
  puts $channel $summary
  close $channel
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew cap fanout input_pin} -digits 1 >> $report
  if {[llength [info procs report_by_register]] > 0} {
    report_by_register $report
  }
}

# after the tree, port budgets count from the mean clock arrival at the registers
proc read_tree_constraints {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# the timer takes extracted parasitics only through a SPEF file
proc read_routed_parasitics {spef} {
  global rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
}

proc snap_to_pitch {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(SDF|DFF|ICG)} [$master getName]]
}

# The tree builder puts macros on a tree of their own, which arrives far from the
# registers, so their clock pins come off before the tree and go back after it.
proc detach_macro_clocks {} {
  global sram_master
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend detached [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "macro clock pins detached: [llength $detached]"
  return $detached
}

# the leaf net of the register nearest to a point, among those that the root reaches through buffers
proc nearest_leaf {root x y} {
  set frontier [list $root]
  set seen [dict create]
  set best_net $root
  set best_distance -1
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} continue
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[is_register $inst] && ![string match ICG* $master]} {
          lassign [$inst getLocation] sink_x sink_y
          set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best_net $net
          }
        }
      }
    }
    set frontier $next
  }
  return [list $best_net [dbu_to_um [expr {max(0, $best_distance)}]]]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A macro's clock pin loads a leaf as much as a dozen registers do, so each macro gets a
# buffer of its own, fed from the net that drives the leaf of the nearest register, and
# placed beside that register so that it arrives with the registers.
proc hang_macro_clocks {detached} {
  global macro_clock_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $macro_clock_buffer]
  foreach entry $detached {
    lassign $entry name root
    set iterm [[$block findInst $name] findITerm clk]
    lassign [box_centre [$iterm getBBox]] x y
    lassign [nearest_leaf [$block findNet $root] $x $y] leaf distance
    set parent [leaf_input $leaf]
    if {$parent eq "NULL"} {
      $iterm connect $leaf
      puts [format "  %s clock on %s, %.1f um from its register" $name [$leaf getName] $distance]
      continue
    }

    set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
    $buffer setLocation {*}[nearest_leaf_location $leaf $x $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "  %s clock buffered from %s, %.1f um from its register" $name [$parent getName] $distance]
  }
}

# the input net of the buffer that drives a leaf, or NULL where no buffer drives it
proc leaf_input {leaf} {
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    return [[$inst findITerm A] getNet]
  }
  return NULL
}

# A forwarded clock port leaves the tree builder's net, which does not balance ports, and
# is driven after the tree by a buffer from the leaf of the register nearest to the port.
proc detach_clock_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  $bterm disconnect

  # A net that keeps the port's name would be written out as the port itself, and
  # the netlist would then join the buffer's input to its output.
  if {[$net getName] eq $port} {
    $net rename ${port}_tree
  }
  return [list $port [$net getName]]
}

proc hang_clock_port {detached buffer} {
  set block [ord::get_db_block]
  lassign $detached port root
  set bterm [$block findBTerm $port]
  set bpin [lindex [$bterm getBPins] 0]
  lassign [box_centre [$bpin getBBox]] x y
  lassign [nearest_leaf [$block findNet $root] $x $y] leaf distance

  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] ${port}_driver]
  lassign [nearest_leaf_location $leaf $x $y] driver_x driver_y
  $driver setLocation $driver_x $driver_y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $leaf
  set net [odb::dbNet_create $block ${port}_forward]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  $bterm connect $net
  puts [format "%s driven from %s, whose register is %.1f um from the port" $port [$leaf getName] $distance]
}

# the place on a leaf net nearest to a point, for a new cell that it drives
proc nearest_leaf_location {net x y} {
  set best {}
  set best_distance -1
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list $sink_x $sink_y]
    }
  }
  return $best
}

# one corner's figures of a stage, for the run table
proc report_corner {name corner} {
  set report $name.$corner.rpt
  set channel [open $report w]
  puts $channel [format "%s at %s" $name $corner]
  puts $channel [format "setup: worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]
  puts $channel [format "hold: worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -min] [total_negative_slack -min]]
  close $channel
  report_design_area >> $report
  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  report_clock_latency -include_internal_latency -digits 1 >> $report
  global skew_clocks
  foreach clock $skew_clocks {
    report_clock_tree_skew $clock $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  puts [exec head -3 $report]
}

# The abstract closes every layer over the whole outline, and so covers the pins too. On
# the pin layer the obstruction is cut back to leave a window above each pin on the north
# edge, through which the top reaches the pin from its channel.
proc open_pin_windows {lef_file layer margin depth} {
  set channel [open $lef_file r]
  set lines [split [read $channel] "\n"]
  close $channel

  # pins on the layer, and the line of the layer's obstruction
  set windows {}
  set pin_bottom ""
  set section ""
  set current_layer ""
  set obstruction_line -1
  set index 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {set section pin}
      OBS {set section obs}
      LAYER {set current_layer [lindex $words 1]}
      RECT {
        if {$current_layer eq $layer && $section eq "pin"} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          lappend windows [list [expr {$x1 - $margin}] [expr {$x2 + $margin}]]
          if {$pin_bottom eq "" || $y1 < $pin_bottom} {
            set pin_bottom $y1
          }
        } elseif {$current_layer eq $layer && $section eq "obs"} {
          set obstruction_line $index
          lassign [lrange $words 1 4] obs_x1 obs_y1 obs_x2 obs_y2
        }
      }
    }
    incr index
  }
  if {[llength $windows] == 0 || $obstruction_line < 0} {
    error "no pins or no obstruction on $layer in $lef_file"
  }

  set cut [expr {$pin_bottom - $depth}]
  set rects [list [format "     RECT %.3f %.3f %.3f %.3f ;" $obs_x1 $obs_y1 $obs_x2 $cut]]
  set left $obs_x1
  foreach window [lsort -real -index 0 $windows] {
    lassign $window low high
    if {$low > $left} {
      lappend rects [format "     RECT %.3f %.3f %.3f %.3f ;" $left $cut $low $obs_y2]
    }
    set left [expr {max($left, $high)}]
  }
  if {$left < $obs_x2} {
    lappend rects [format "     RECT %.3f %.3f %.3f %.3f ;" $left $cut $obs_x2 $obs_y2]
  }
  set lines [lreplace $lines $obstruction_line $obstruction_line {*}$rects]

  set channel [open $lef_file w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts "pin windows opened on $layer: [llength $windows] pins, obstruction cut back to $cut"
}

# Setup repair may remove the buffer that placement put behind an input port, and sign-off
# wants one between every port and the logic. Each input whose net reaches a pin of another
# cell than a buffer gets a new buffer in front of those pins. Clock nets are left alone.
proc restore_port_buffers {buffer_cell} {
  set restored {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]]} {
        lappend pins [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
      }
    }
    if {[llength $pins] > 0} {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name port_buffer -net_name port_buffer_net
      lappend restored [$term getName]
    }
  }
  puts "port buffers restored: [llength $restored] $restored"
  return [llength $restored]
}
