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
