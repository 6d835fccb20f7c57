# Spare cells for metal-only changes. Each cluster holds one cell of each kind and a
# tie cell that holds every spare input low. The clusters sit on a regular grid of
# tiles over the rows, one in each tile that holds enough rows, at the row point
# nearest the tile's centre.

set spare_prefix spare_
set spare_kinds {
  inv_small INVx1_ASAP7_75t_R
  inv_large INVx4_ASAP7_75t_R
  buf_small BUFx2_ASAP7_75t_R
  buf_large BUFx4_ASAP7_75t_R
  nand2     NAND2x1_ASAP7_75t_R
  nor2      NOR2x1_ASAP7_75t_R
  aoi21     AOI21x1_ASAP7_75t_R
  aoi22     AOI22x1_ASAP7_75t_R
  oai21     OAI21x1_ASAP7_75t_R
  oai22     OAI22x1_ASAP7_75t_R
  xor2      XOR2x1_ASAP7_75t_R
  mux2      AO22x1_ASAP7_75t_R
  flop      SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spares_may_be_used 0

# the row pieces inside a box, as {x1 y1 x2 y2} in database units
proc rows_in_box {x1 y1 x2 y2} {
  set pieces {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px1 [expr {max([$box xMin], $x1)}]
    set px2 [expr {min([$box xMax], $x2)}]
    if {[$box yMin] < $y1 || [$box yMin] >= $y2 || $px2 <= $px1} continue
    lappend pieces [list $px1 [$box yMin] $px2 [$box yMax]]
  }
  return $pieces
}

# cluster places: {index x y} in database units, from the rows alone, so that every
# stage finds the same list
proc spare_clusters {pitch_x pitch_y min_row_length} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step_x [um $pitch_x]
  set step_y [um $pitch_y]
  set columns [expr {int(ceil(double([$core dx]) / $step_x))}]
  set rows [expr {int(ceil(double([$core dy]) / $step_y))}]
  set clusters {}
  set index 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x1 [expr {[$core xMin] + $column * $step_x}]
      set y1 [expr {[$core yMin] + $row * $step_y}]
      set x2 [expr {min($x1 + $step_x, [$core xMax])}]
      set y2 [expr {min($y1 + $step_y, [$core yMax])}]
      set centre_x [expr {($x1 + $x2) / 2}]
      set centre_y [expr {($y1 + $y2) / 2}]

      set length 0
      set best {}
      set best_distance -1
      foreach piece [rows_in_box $x1 $y1 $x2 $y2] {
        lassign $piece px1 py1 px2 py2
        incr length [expr {$px2 - $px1}]
        set x [expr {min(max($centre_x, $px1), $px2)}]
        set distance [expr {abs($x - $centre_x) + abs($py1 - $centre_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set best [list $x $py1 $px1 $px2]
        }
      }
      if {$length < [um $min_row_length]} continue
      lappend clusters [list $index {*}$best]
      incr index
    }
  }
  return $clusters
}

proc spare_name {index kind} {
  return [format "%s%02d_%s" $::spare_prefix $index $kind]
}

# Spares go in after global placement and are legalized with the rest. Gates get
# dont_touch, so that no repair sizes or removes them. Flops stay free, since the
# tree builder stops on a dont_touch flop, and their clock pins are tied like the rest.
proc insert_spares {pitch_x pitch_y min_row_length} {
  global spare_kinds spare_tie
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site [um 0.054]
  set count 0
  set area 0.0

  foreach cluster [spare_clusters $pitch_x $pitch_y $min_row_length] {
    lassign $cluster index x y row_x1 row_x2
    set width 0
    foreach {kind master_name} $spare_kinds {
      incr width [[$db findMaster $master_name] getWidth]
    }
    set x [expr {max($row_x1, min($x - $width / 2, $row_x2 - $width))}]
    set x [expr {$x - ($x % $site)}]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] [spare_name $index tie]]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block [spare_name $index low]]
    $low setSigType SIGNAL
    [$tie findITerm L] connect $low
    set x [expr {$x + [[$tie getMaster] getWidth]}]

    foreach {kind master_name} $spare_kinds {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master [spare_name $index $kind]]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      set x [expr {$x + [$master getWidth]}]
      set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
      incr count
    }
  }

  global_connect
  set gates {}
  foreach inst [spare_instances] {
    if {![string match *_flop [$inst getName]]} {
      lappend gates [$inst getName]
    }
  }
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets ${::spare_prefix}*_low]
  puts [format "spares: %d cells in %d clusters, %.2f um2" $count [expr {$count / ([llength $spare_kinds] / 2)}] $area]
}

# Once legal, the clusters hold their places: the repairs that follow place cells again
# and had carried clusters up to 15 um from their tiles, out of reach of the sites between.
proc hold_spares {} {
  set count 0
  foreach inst [spare_instances] {
    $inst setPlacementStatus FIRM
    incr count
  }
  puts "spares: $count cells held in place"
}

proc spare_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${::spare_prefix}* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Every planned spare must still be there with its master. Unless used spares are
# allowed (a metal-only change), each input is still on its cluster's tie net and
# each output is open. Returns the spares in use; a lost spare stops the stage.
proc check_spares {pitch_x pitch_y min_row_length {allow_used 0}} {
  global spare_kinds spare_tie
  set block [ord::get_db_block]
  set lost {}
  set used {}
  set count 0
  foreach cluster [spare_clusters $pitch_x $pitch_y $min_row_length] {
    set index [lindex $cluster 0]
    set low [spare_name $index low]
    foreach {kind master_name} [concat $spare_kinds [list tie $spare_tie]] {
      set name [spare_name $index $kind]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        lappend lost $name
        continue
      }
      if {$kind ne "tie"} {
        incr count
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $low)} {
          lappend used $name
          break
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && $kind ne "tie"} {
          lappend used $name
          break
        }
      }
    }
  }
  if {[llength $lost] > 0} {
    error "spares lost: [llength $lost] ([lrange $lost 0 9])"
  }
  if {[llength $used] > 0 && !$allow_used} {
    error "spares in use: [lsort -unique $used]"
  }
  puts [format "spares: %d present, %d in use" $count [llength [lsort -unique $used]]]
  return [lsort -unique $used]
}

# hand-off list of the spares, by name
proc write_spares {file_name} {
  set channel [open $file_name w]
  puts $channel "# spare cells of [[ord::get_db_block] getName] from the routed database (flow/spares.tcl)"
  puts $channel "# name master x_um y_um"
  set lines {}
  foreach inst [spare_instances] {
    lassign [$inst getLocation] x y
    lappend lines [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [dbu_to_um $x] [dbu_to_um $y]]
  }
  foreach line [lsort $lines] {
    puts $channel $line
  }
  close $channel
}
