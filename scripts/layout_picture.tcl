# usage: openroad -no_init -exit scripts/layout_picture.tcl, with QT_QPA_PLATFORM=offscreen,
# DEF, LAYOUT_PICTURES (pairs of file and width in pixels) and, at the top, PARTITION_LEF set
source [file join [file dirname [info script]] .. flow kit.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMin]) / $units}]
set die_y1 [expr {double([$die yMin]) / $units}]
set die_x2 [expr {double([$die xMax]) / $units}]
set die_y2 [expr {double([$die yMax]) / $units}]
set die_width [expr {$die_x2 - $die_x1}]

proc box_um {box} {
  global units
  return [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# macros and partitions
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
if {[llength $blocks] == 0} {
  error "no macro or partition in $::env(DEF)"
}

# The two highest layers of the supply wiring are drawn, and the supply wiring below them is
# hidden with its layers, because rails and lower straps cover every row at this scale.
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      dict set supply_layers [$layer getRoutingLevel] [$layer getName]
    }
  }
}
if {[dict size $supply_layers] < 2} {
  error "fewer than two supply layers in $::env(DEF)"
}
set levels [lsort -integer [dict keys $supply_layers]]
set lowest_shown [lindex $levels end-1]
set shown_layers [list [dict get $supply_layers $lowest_shown] [dict get $supply_layers [lindex $levels end]]]
set hidden_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest_shown} {
    lappend hidden_layers [$layer getName]
  }
}

# width and pitch of the shown straps, for the caption: the commonest strap width, and the
# commonest distance between neighbouring straps of one net
proc commonest {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts [format %.3f $value]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

set strap_figures {}
foreach layer_name $shown_layers {
  set widths {}
  set pitches {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set centres {}
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
        lassign [box_um $shape] x1 y1 x2 y2
        if {$x2 - $x1 > $y2 - $y1} {
          lappend widths [expr {$y2 - $y1}]
          lappend centres [expr {($y1 + $y2) / 2}]
        } else {
          lappend widths [expr {$x2 - $x1}]
          lappend centres [expr {($x1 + $x2) / 2}]
        }
      }
    }
    set centres [lsort -real -unique $centres]
    for {set i 1} {$i < [llength $centres]} {incr i} {
      lappend pitches [expr {[lindex $centres $i] - [lindex $centres $i-1]}]
    }
  }
  lappend strap_figures [format "%s (%g um, pitch %g um)" $layer_name [commonest $widths] [commonest $pitches]]
}


# keep-outs: routing obstructions that close the same box on several layers
set keepouts [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keepouts [box_um $box] [[$box getTechLayer] getName]
}
foreach box [dict keys $keepouts] {
  if {[llength [dict get $keepouts $box]] < 2} {
    dict unset keepouts $box
  }
}

# signal ports by the die edge that they lie on
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [box_um [$bterm getBBox]] x1 y1 x2 y2
  set distances [list [expr {$x1 - $die_x1}] west [expr {$die_x2 - $x2}] east \
    [expr {$y1 - $die_y1}] south [expr {$die_y2 - $y2}] north]
  set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  set along [expr {$edge in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
  set name [$bterm getName]
  regexp {^[^_\[]+} $name word
  dict lappend ports $edge [list $along $word $name]
}

# A bank is labelled by its number, the macros of another unit once by the unit's name, and a
# partition by its instance name.
set block_labels [dict create]
foreach inst $blocks {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_bank\[(\d+)\]} $name -> bank]} {
    set label "bank $bank"
  } elseif {[regexp {^u_([^.]+)\.} $name -> unit]} {
    set label $unit
  } else {
    set label $name
  }
  dict lappend block_labels $label [box_um [$inst getBBox]]
}
dict for {label boxes} $block_labels {
  set x1 Inf
  set y1 Inf
  set x2 -Inf
  set y2 -Inf
  foreach box $boxes {
    set x1 [expr {min($x1, [lindex $box 0])}]
    set y1 [expr {min($y1, [lindex $box 1])}]
    set x2 [expr {max($x2, [lindex $box 2])}]
    set y2 [expr {max($y2, [lindex $box 3])}]
  }
  dict set block_labels $label [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# channels: the gaps between neighbouring blocks that are wide enough to hold rows and narrow
# enough not to be a region of their own, one ruler each, near the low end of the blocks'
# common side so that it clears their labels
proc channel_rulers {minimum maximum} {
  global blocks
  set spans [dict create]
  foreach a $blocks {
    lassign [box_um [$a getBBox]] ax1 ay1 ax2 ay2
    set east {}
    set north {}
    foreach b $blocks {
      lassign [box_um [$b getBBox]] bx1 by1 bx2 by2
      set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
      set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
      if {$bx1 >= $ax2 && $overlap_y > 0 && ($east eq "" || $bx1 < [lindex $east 0])} {
        set east [list $bx1 [expr {max($ay1, $by1) + 0.08 * $overlap_y}]]
      }
      if {$by1 >= $ay2 && $overlap_x > 0 && ($north eq "" || $by1 < [lindex $north 0])} {
        set north [list $by1 [expr {max($ax1, $bx1) + 0.08 * $overlap_x}]]
      }
    }
    if {$east ne "" && [lindex $east 0] - $ax2 >= $minimum && [lindex $east 0] - $ax2 <= $maximum} {
      set key [list x $ax2 [lindex $east 0]]
      if {![dict exists $spans $key] || [lindex $east 1] < [dict get $spans $key]} {
        dict set spans $key [lindex $east 1]
      }
    }
    if {$north ne "" && [lindex $north 0] - $ay2 >= $minimum && [lindex $north 0] - $ay2 <= $maximum} {
      set key [list y $ay2 [lindex $north 0]]
      if {![dict exists $spans $key] || [lindex $north 1] < [dict get $spans $key]} {
        dict set spans $key [lindex $north 1]
      }
    }
  }
  dict for {key across} $spans {
    lassign $key axis from to
    if {$axis eq "x"} {
      gui::add_ruler $from $across $to $across channel
    } else {
      gui::add_ruler $across $from $across $to channel
    }
  }
  return [dict size $spans]
}

# Signal ports are grouped by the name's first word and split where the edge has a wide gap
# between them. A group gets a ruler outside its edge and a single port a label, each on the
# first track out from the edge where its text clears the marks already there. Without draw,
# only the number of tracks on each edge is returned.
proc port_marks {step gap character draw} {
  global ports die_x1 die_y1 die_x2 die_y2
  set tracks [dict create]
  dict for {edge list} $ports {
    set runs {}
    foreach port [lsort -real -index 0 $list] {
      lassign $port along word name
      set last [lindex $runs end]
      if {$last ne "" && [lindex $last 0] eq $word && $along - [lindex $last 2] <= $gap} {
        lset runs end 2 $along
        lset runs end 3 [expr {[lindex $last 3] + 1}]
      } else {
        lappend runs [list $word $along $along 1 $name]
      }
    }
    set track_ends {}
    foreach run $runs {
      lassign $run word from to members name
      set label [expr {$members == 1 ? $name : "${word}_*"}]
      set middle [expr {($from + $to) / 2}]
      if {$edge in {west east}} {
        set half [expr {max(($to - $from) / 2, $step / 2)}]
      } else {
        set half [expr {max(($to - $from) / 2, ([string length $label] + 8) * $character / 2)}]
      }
      set track 0
      while {$track < [llength $track_ends] && [lindex $track_ends $track] > $middle - $half} {
        incr track
      }
      lset track_ends $track [expr {$middle + $half}]
      dict set tracks $edge [llength $track_ends]
      if {!$draw} continue
      # rulers on the west and east edges carry their text along them, so they stand further
      # out, clear of the text of the north and south ports at the corners
      set offset [expr {($track + ($edge in {west east} ? 3 : 1)) * $step}]
      switch $edge {
        west { set line [list [expr {$die_x1 - $offset}] $from [expr {$die_x1 - $offset}] $to] }
        east { set line [list [expr {$die_x2 + $offset}] $from [expr {$die_x2 + $offset}] $to] }
        south { set line [list $from [expr {$die_y1 - $offset}] $to [expr {$die_y1 - $offset}]] }
        north { set line [list $from [expr {$die_y2 + $offset}] $to [expr {$die_y2 + $offset}]] }
      }
      if {$members == 1} {
        lassign $line x y
        add_label -position [list $x $y] -anchor center -color cyan -size 10 $label
      } else {
        gui::add_ruler {*}$line $label
      }
    }
  }
  return $tracks
}

proc draw_pictures {} {
  global block blocks block_labels keepouts ports shown_layers hidden_layers strap_figures
  global die_x1 die_y1 die_x2 die_y2 die_width

  # supply wiring and cells, no signal routing
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  foreach layer $hidden_layers {
    gui::set_display_controls "Layers/$layer" visible false
  }
  foreach layer $shown_layers colour {"#e08030c0" "#3080e090"} {
    gui::set_display_controls "Layers/$layer" color $colour
  }

  # blocks and keep-outs filled by highlight groups
  foreach inst $blocks {
    set group [expr {[[$inst getMaster] getName] eq $::sram_master ? 1 : 5}]
    gui::highlight_inst [$inst getName] $group
  }
  if {[dict size $keepouts] > 0} {
    select -type Obstruction -highlight 4
  }
  gui::clear_selections

  foreach {picture width} $::env(LAYOUT_PICTURES) {
    gui::clear_labels
    gui::clear_rulers
    set detailed [expr {$width >= 800}]
    set font [expr {$detailed ? 13 : 8}]

    # Margins in pixels leave room for the port marks and the caption. The port marks are laid
    # out once to count their tracks, since the north and south margins follow from that.
    set step 22
    set margins [dict create west 8 east 8 south 8 north 8]
    if {$detailed} {
      set margins [dict create west 20 east 20 south 60 north 20]
      foreach edge {west east} {
        if {[dict exists $ports $edge]} {
          dict set margins $edge 140
        }
      }
    }
    set scale [expr {$die_width / ($width - [dict get $margins west] - [dict get $margins east])}]
    set mark_arguments [list [expr {$step * $scale}] [expr {40 * $scale}] [expr {8 * $scale}]]
    if {$detailed} {
      dict for {edge tracks} [port_marks {*}$mark_arguments 0] {
        if {$edge in {south north}} {
          dict incr margins $edge [expr {($tracks + 1) * $step}]
        }
      }
    }
    set area [list [expr {$die_x1 - [dict get $margins west] * $scale}] \
      [expr {$die_y1 - [dict get $margins south] * $scale}] \
      [expr {$die_x2 + [dict get $margins east] * $scale}] [expr {$die_y2 + [dict get $margins north] * $scale}]]

    dict for {label place} $block_labels {
      lassign $place x y
      if {!$detailed && [dict size $block_labels] > 8 && [string match "bank *" $label]} continue
      add_label -position [list $x $y] -anchor center -color white -size $font $label
    }
    dict for {box layers} $keepouts {
      lassign $box x1 y1 x2 y2
      set layers [lsort -dictionary $layers]
      set label [expr {$detailed ? "keep-out, [lindex $layers 0] to [lindex $layers end]" : "keep-out"}]
      add_label -position [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] -anchor center \
        -color white -size $font $label
    }
    if {$detailed} {
      puts "$picture: [channel_rulers 5.0 50.0] channels, port mark tracks [port_marks {*}$mark_arguments 1]"
      add_label -position [list [expr {($die_x1 + $die_x2) / 2}] [expr {[lindex $area 1] + 20 * $scale}]] \
        -anchor center -color white -size 11 \
        "[$block getName]: supply straps on [join $strap_figures { and }], signal routing hidden"
    }

    save_image -area $area -width $width $picture
  }
}

# The display controls take effect only in a running interface, so the drawing runs inside one.
# An error there does not end this script, so it is kept and reported after the interface closes.
foreach {picture width} $::env(LAYOUT_PICTURES) {
  file delete $picture
}
set drawing_error ""
gui::show {
  if {[catch draw_pictures message]} {
    set ::drawing_error $message
  }
} false
if {$drawing_error ne ""} {
  puts "Error: $drawing_error"
  exit 1
}
foreach {picture width} $::env(LAYOUT_PICTURES) {
  if {![file exists $picture] || [file size $picture] == 0} {
    puts "Error: $picture was not written"
    exit 1
  }
  puts "wrote $picture, $width pixels wide"
}
