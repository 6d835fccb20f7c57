set level $::env(BLOCK)
set stage $::env(CHECK_STAGE)
set level_dir [pwd]

# targets of the specification
set targets [dict create \
  pfr_part [dict create utilization 63.0 top_layer M6 supply_layer M6 chains 8 first_port 0 pin_edges {north *}] \
  pfr_top [dict create utilization 64.0 top_layer M7 supply_layer M9 chains 8 first_port 32 \
    channel 12.0 keepout 50.0 \
    pin_edges {
      west {rec_*}
      east {rl_* fb_*}
      south {steer_*}
      north {axi_* clk rst_n scan_clk test_mode scan_en scan_in* scan_out*}
    }]]
set target [dict get $targets $level]
set utilization_tolerance 1.0
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

# the flow's settings, as the stages read them
foreach name {NETLIST SDC PARTITION_DIR} {
  if {![info exists ::env($name)]} {
    set ::env($name) $level_dir
  }
}
source $::env(PROJECT_ROOT)/flow/kit.tcl
source $::env(PROJECT_ROOT)/flow/$level/setup.tcl

read_db $stage.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {passed text} {
  global failures
  if {$passed} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc layer_index {name} {
  global layer_order
  return [lsearch -exact $layer_order $name]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}]
}

proc clip {box limit} {
  lassign $box x1 y1 x2 y2
  lassign $limit lx1 ly1 lx2 ly2
  return [list [expr {max($x1, $lx1)}] [expr {max($y1, $ly1)}] [expr {min($x2, $lx2)}] [expr {min($y2, $ly2)}]]
}

# area of a union of boxes, on the grid of their edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} continue
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
          set area [expr {$area + double([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) \
            * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# side of an instance that holds its signal pins
proc pin_side {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list west [expr {$x - $x1}] east [expr {$x2 - $x}] south [expr {$y - $y1}] north [expr {$y2 - $y}]]
  set best west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $side
    }
  }
  return $best
}

# strip of the given depth in front of one side of a box
proc strip {box side depth} {
  lassign $box x1 y1 x2 y2
  switch $side {
    west {return [list [expr {$x1 - $depth}] $y1 $x1 $y2]}
    east {return [list $x2 $y1 [expr {$x2 + $depth}] $y2]}
    south {return [list $x1 [expr {$y1 - $depth}] $x2 $y1]}
    north {return [list $x1 $y2 $x2 [expr {$y2 + $depth}]]}
  }
}

set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq $sram_master} {
    lappend macros $inst
  } else {
    lappend partitions $inst
  }
}
set wired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wired
  }
}

set partition_boxes {}
foreach inst $partitions {
  lappend partition_boxes [box_list [$inst getBBox]]
}

# utilization: cells and macros over the core, at the top over its placeable area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $partitions $inst] >= 0 || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_box [box_list $core]
set excluded {}
if {$level eq "pfr_top"} {
  set halo [expr {round($partition_halo * $dbu)}]
  foreach box $partition_boxes {
    lassign $box x1 y1 x2 y2
    lappend excluded [clip [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]] $core_box]
  }
  set xs {}
  set ys {}
  foreach box $partition_boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  # the channels are the cross between the four partitions
  set array_box [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  set vertical [list [lindex $xs 3] [lindex $ys 0] [lindex $xs 4] [lindex $ys end]]
  set horizontal [list [lindex $xs 0] [lindex $ys 3] [lindex $xs end] [lindex $ys 4]]
  lappend excluded $vertical $horizontal
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend excluded [clip [box_list [$blockage getBBox]] $core_box]
    }
  }
  set channel_x [expr {([lindex $xs 4] - [lindex $xs 3]) / double($dbu)}]
  set channel_y [expr {([lindex $ys 4] - [lindex $ys 3]) / double($dbu)}]
  result [expr {$channel_x <= [dict get $target channel] && $channel_y <= [dict get $target channel]}] \
    [format "channels %.2f and %.2f um wide, at most %.1f" $channel_x $channel_y [dict get $target channel]]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placeable [expr {$core_area - [union_area $excluded]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $placeable}]
set wanted [dict get $target utilization]
if {$stage eq "floorplan"} {
  result [expr {abs($utilization - $wanted) <= $utilization_tolerance}] \
    [format "starting utilization %.2f%% (cells %.0f um2, macros %.0f um2, placeable %.0f um2), target %.1f%% within %.1f" \
      $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
      [expr {$placeable / $dbu / $dbu}] $wanted $utilization_tolerance]
} else {
  puts [format "note: placed utilization %.2f%%, with the buffers of placement" $utilization]
}

# keep-out at the north-east corner
if {$level eq "pfr_top"} {
  set size [expr {round([dict get $target keepout] * $dbu)}]
  set keepout [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]

  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_list [$blockage getBBox]] $keepout]} {
      set blocked 1
    }
  }
  result $blocked "keep-out under a hard placement blockage"

  set unobstructed {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [covers [box_list $box] $keepout]} {
        set found 1
      }
    }
    if {!$found} {
      lappend unobstructed $layer
    }
  }
  result [expr {[llength $unobstructed] == 0}] "keep-out obstructed on M1 to M7 (missing: $unobstructed)"

  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_list [$inst getBBox]] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  result [expr {[llength $inside] == 0}] "no cell in the keep-out ([llength $inside] found: [lrange $inside 0 4])"

  # the M8 and M9 mesh may cross the keep-out, and its straps are the supply pins
  set pins_inside {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set low [expr {[layer_index [[$box getTechLayer] getName]] <= [layer_index M7]}]
        if {(!$supply || $low) && [overlaps [box_list $box] $keepout]} {
          lappend pins_inside [$bterm getName]
        }
      }
    }
  }
  set pins_inside [lsort -unique $pins_inside]
  result [expr {[llength $pins_inside] == 0}] \
    "no signal pin, and no supply pin below M8, in the keep-out ([llength $pins_inside] found: [lrange $pins_inside 0 4])"

  set crossing {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set index [layer_index [[$shape getTechLayer] getName]]
      if {$index >= 0 && $index <= [layer_index M7] && [overlaps [box_list $shape] $keepout]} {
        lappend crossing [$net getName]
        break
      }
    }
  }
  if {$wired == 0} {
    puts "note: no signal wiring yet, so only the obstructions hold M1 to M7 clear of the keep-out"
  } else {
    result [expr {[llength $crossing] == 0}] "no signal wire on M1 to M7 over the keep-out ([llength $crossing] found)"
  }

  set bump_file $level_dir/bumps.txt
  if {![file exists $bump_file]} {
    result 0 "bump table $bump_file missing"
  } else {
    set channel [open $bump_file r]
    set bumps 0
    set over {}
    while {[gets $channel line] >= 0} {
      if {[string match #* $line]} continue
      lassign $line net x y
      incr bumps
      set half [expr {round($bump_pad * $dbu / 2)}]
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      if {[overlaps [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] $keepout]} {
        lappend over "$net $x $y"
      }
    }
    close $channel
    result [expr {$bumps > 0 && [llength $over] == 0}] "no bump over the keep-out ($bumps bumps, [llength $over] over it)"
  }
}

# pin sides
set edge_rules [dict get $target pin_edges]
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} continue
  set wanted_edge ""
  foreach {edge patterns} $edge_rules {
    foreach pattern $patterns {
      if {$wanted_edge eq "" && [string match $pattern $name]} {
        set wanted_edge $edge
      }
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_list $box]
    }
  }
  if {[llength $boxes] == 0} {
    lappend unplaced $name
    continue
  }
  lassign [lindex $boxes 0] x1 y1 x2 y2
  switch $wanted_edge {
    north {set on_edge [expr {$y2 == [$die yMax]}]}
    south {set on_edge [expr {$y1 == [$die yMin]}]}
    west {set on_edge [expr {$x1 == [$die xMin]}]}
    east {set on_edge [expr {$x2 == [$die xMax]}]}
    default {set on_edge 0}
  }
  if {!$on_edge} {
    lappend misplaced "$name ($wanted_edge)"
  }
}
result [expr {[llength $unplaced] == 0}] "every signal pin placed ([llength $unplaced] unplaced: [lrange $unplaced 0 4])"
result [expr {[llength $misplaced] == 0}] "every signal pin on its edge ([llength $misplaced] off: [lrange $misplaced 0 4])"

# macro orientation: each macro's pins face open core, clear of other macros
set all_boxes {}
foreach inst [concat $macros $partitions] {
  lappend all_boxes [list $inst [box_list [$inst getBBox]]]
}
set blocked_pins {}
set depth [expr {round(1.0 * $dbu)}]
foreach inst $macros {
  set side [pin_side $inst]
  set front [strip [box_list [$inst getBBox]] $side $depth]
  set clear [covers $core_box $front]
  foreach entry $all_boxes {
    lassign $entry other box
    if {$other ne $inst && [overlaps $front $box]} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend blocked_pins "[$inst getName] [$inst getOrient] pins $side"
  }
}
result [expr {[llength $macros] > 0 && [llength $blocked_pins] == 0}] \
  "pins of [llength $macros] SRAM macros face open core ([llength $blocked_pins] blocked: [lrange $blocked_pins 0 2])"

if {$level eq "pfr_part"} {
  set columns [dict create]
  foreach inst $macros {
    dict lappend columns [lindex [box_list [$inst getBBox]] 0] $inst
  }
  set column_x [lsort -integer [dict keys $columns]]
  set counts {}
  foreach x $column_x {
    lappend counts [llength [dict get $columns $x]]
  }
  result [expr {[llength $column_x] == 4 && [llength [lsort -unique $counts]] == 1}] \
    "banks in four equal columns (columns [llength $column_x], banks $counts)"
  set west_flush [expr {[lindex $column_x 0] == [$core xMin]}]
  set east_x [lindex [box_list [[lindex [dict get $columns [lindex $column_x end]] 0] getBBox]] 2]
  set east_flush [expr {$east_x == [$core xMax]}]
  result [expr {$west_flush && $east_flush}] "outer bank columns flush with the west and east core edges"
  set sides {}
  foreach x $column_x {
    lappend sides [lsort -unique [lmap inst [dict get $columns $x] {pin_side $inst}]]
  }
  result [expr {$sides eq {east west east west}}] "bank pins face the two shared channels (columns: $sides)"
}

if {$level eq "pfr_top"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set wrong {}
  foreach inst $partitions {
    set centre [expr {([lindex [box_list [$inst getBBox]] 1] + [lindex [box_list [$inst getBBox]] 3]) / 2}]
    set north_row [expr {$centre > $middle}]
    set wanted_orient [expr {$north_row ? "MX" : "R0"}]
    set wanted_side [expr {$north_row ? "south" : "north"}]
    set side [pin_side $inst]
    if {[$inst getOrient] ne $wanted_orient || $side ne $wanted_side} {
      lappend wrong "[$inst getName] [$inst getOrient] pins $side"
    }
  }
  result [expr {[llength $partitions] == 4 && [llength $wrong] == 0}] \
    "four partitions, north row mirrored, pins facing the horizontal channel ([llength $wrong] wrong: $wrong)"
}

# routing layers
set top_layer [dict get $target top_layer]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $range -] 1]
  result [expr {[layer_index $highest] <= [layer_index $top_layer]}] "$kind routing layers $range, at most $top_layer"
}
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {[layer_index $layer] > [layer_index $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {[llength $high_pins] == 0}] "signal pins at or below $top_layer ([llength $high_pins] above)"
result [expr {$supply_layers eq [dict get $target supply_layer]}] \
  "supply pins on [dict get $target supply_layer] (found: $supply_layers)"
if {$level eq "pfr_top"} {
  set master [[lindex $partitions 0] getMaster]
  # the pin layer keeps windows down to half a micrometre below the pin edge
  set outline [list 0 0 [$master getWidth] [expr {[$master getHeight] - round(0.5 * $dbu)}]]
  set closed {}
  foreach obstruction [$master getObstructions] {
    if {[covers [box_list $obstruction] $outline]} {
      lappend closed [[$obstruction getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {[lsearch -exact $closed $layer] < 0} {
      lappend open_layers $layer
    }
  }
  set partition_pins {}
  set highest_pin 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend partition_pins $layer
        set highest_pin [expr {max($highest_pin, [layer_index $layer])}]
      }
    }
  }
  set partition_pins [lsort -unique $partition_pins]
  result [expr {[llength $open_layers] == 0 && $highest_pin <= [layer_index M6]}] \
    "partition abstract closed on M1 to M6 and pinned on $partition_pins, so only M7 crosses it (open: $open_layers)"
}
set wired_high {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [layer_index [[$shape getTechLayer] getName]] > [layer_index $top_layer]} {
      lappend wired_high [$net getName]
      break
    }
  }
}
if {$wired == 0} {
  puts "note: no signal wiring yet, so wires above $top_layer are not judged"
} else {
  result [expr {[llength $wired_high] == 0}] "no signal wire above $top_layer ([llength $wired_high] nets)"
}

# scan chains, once stitched
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return unclocked
}

# whether a net reaches another through buffers and an even number of inverters
proc reaches {from to} {
  set frontier [list [list $from 0]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry net parity
      if {$net eq $to && $parity == 0} {
        return 1
      }
      if {[dict exists $seen $net,$parity] || [dict size $seen] > 200} continue
      dict set seen $net,$parity 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set flip 0
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          set flip 1
        } else {
          continue
        }
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$parity ^ $flip}]]
        }
      }
    }
    set frontier $next
  }
  return 0
}

if {$stage eq "place"} {
  set chain_file $level_dir/scan_chains.txt
  if {![file exists $chain_file]} {
    result 0 "chain definitions $chain_file missing"
  } else {
    set chains [dict create]
    set channel [open $chain_file r]
    # instance names hold backslashes, so lines are split on blanks rather than read as lists
    while {[gets $channel line] >= 0} {
      if {[string match #* $line]} continue
      set fields [split $line " "]
      if {[lindex $fields 0] eq "chain"} {
        lassign $fields keyword chain in_port out_port length
        dict set chains $chain [dict create in $in_port out $out_port length $length stages {}]
      } else {
        lassign $fields chain position name
        dict with chains $chain {
          lappend stages $name
        }
      }
    }
    close $channel

    set count [dict get $target chains]
    set first [dict get $target first_port]
    set lengths {}
    set ports_right 1
    dict for {chain entry} $chains {
      lappend lengths [llength [dict get $entry stages]]
      if {[dict get $entry in] ne "scan_in\[[expr {$first + $chain}]\]" \
          || [dict get $entry out] ne "scan_out\[[expr {$first + $chain}]\]"} {
        set ports_right 0
      }
    }
    set lengths [lsort -integer $lengths]
    result [expr {[dict size $chains] == $count && $ports_right}] \
      "$count chains on scan_in and scan_out $first to [expr {$first + $count - 1}] ([dict size $chains] found)"
    result [expr {[llength $lengths] > 0 && [lindex $lengths end] - [lindex $lengths 0] <= 1}] \
      "chain lengths within one flop ([lindex $lengths 0] to [lindex $lengths end])"

    # the netlist itself is traced from each scan input to its scan output, through the
    # buffers and inverter pairs that placement may have put on a chain net
    set broken {}
    set listed [dict create]
    set roots [dict create]
    dict for {chain entry} $chains {
      set net [[$block findBTerm [dict get $entry in]] getNet]
      set intact 1
      foreach name [dict get $entry stages] {
        dict incr listed $name
        set inst [$block findInst $name]
        if {!$intact} continue
        if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL" || ![reaches $net [[$inst findITerm SI] getNet]]} {
          lappend broken "chain $chain at $name"
          set intact 0
          continue
        }
        dict set roots [clock_source [$inst findITerm CLK]] 1
        set net [[$inst findITerm QN] getNet]
      }
      if {$intact && ![reaches $net [[$block findBTerm [dict get $entry out]] getNet]]} {
        lappend broken "chain $chain does not reach [dict get $entry out]"
      }
    }
    result [expr {[llength $broken] == 0}] "chains traced through the netlist ([llength $broken] broken: [lrange $broken 0 2])"
    result [expr {[dict size $roots] == 1}] "one clock root for the group's chains ([dict keys $roots])"

    # spare flops stay off the chains while their clock is tied low
    set missing {}
    set repeated {}
    set plain {}
    set spare_flops 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[string match SDF* $master] && [regexp {^spare_\d+_flop$} $name]} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne "NULL" && [$clock_net getName] eq [regsub {flop$} $name low]} {
          incr spare_flops
          continue
        }
      }
      if {[string match SDF* $master]} {
        if {![dict exists $listed $name]} {
          lappend missing $name
        } elseif {[dict get $listed $name] > 1} {
          lappend repeated $name
        }
      } elseif {[regexp {^DFF} $master]} {
        set excluded_flop 0
        foreach pattern $scan_exclude_patterns {
          if {[string match $pattern $name]} {
            set excluded_flop 1
          }
        }
        if {!$excluded_flop} {
          lappend plain $name
        }
      }
    }
    result [expr {[llength $missing] == 0 && [llength $repeated] == 0}] \
      "every scan flop in exactly one chain ([llength $missing] missing, [llength $repeated] repeated, $spare_flops spare flops tied off)"
    result [expr {[llength $plain] == 0}] \
      "plain flops only where the settings keep them out ([llength $plain] others: [lrange $plain 0 4])"
  }
}

if {$failures > 0} {
  puts "$level $stage: $failures checks failed"
  exit 1
}
puts "$level $stage: every check passed"
