set db [ord::get_db]
set partition [$db findMaster $partition_master]
set part_width [dbu_to_um [$partition getWidth]]
set part_height [dbu_to_um [$partition getHeight]]

# outline from the partition array, the two bands and the channels
# Partition origins lie on the pitch of the pins' tracks, so the west band and both channels
# grow to the next whole pitch.
set track_pitch $macro_track_pitch
set west_band [expr {ceil(($core_margin + $west_band_width) / $track_pitch) * $track_pitch - $core_margin}]
set column_step [expr {ceil(($part_width + $channel_width) / $track_pitch) * $track_pitch}]
set row_step [expr {ceil(($part_height + $channel_width) / $track_pitch) * $track_pitch}]
set channel_x_width [expr {$column_step - $part_width}]
set channel_y_width [expr {$row_step - $part_height}]
puts [format "channels %.3f um (vertical) and %.3f um (horizontal)" $channel_x_width $channel_y_width]
set core_width [expr {ceil(($west_band + $column_step + $part_width + $east_band_width) / $site_width) * $site_width}]
set core_height [expr {ceil(($row_step + $part_height) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $tracks_script

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [dbu_to_um [$core xMin]]
set core_y1 [dbu_to_um [$core yMin]]
set core_x2 [dbu_to_um [$core xMax]]
set core_y2 [dbu_to_um [$core yMax]]
set die [$block getDieArea]
set die_x1 [dbu_to_um [$die xMin]]
set die_y1 [dbu_to_um [$die yMin]]
set die_x2 [dbu_to_um [$die xMax]]
set die_y2 [dbu_to_um [$die yMax]]
puts [format "top die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}]]

# partitions in two rows, the north row mirrored so that both face the channel
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} continue
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "partition number not found in [$inst getName]"
  }
  lappend partitions [list $index $inst]
}
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
foreach entry [lsort -integer -index 0 $partitions] {
  lassign $entry index inst
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set x [snap_to_pitch [expr {$core_x1 + $west_band + $column * $column_step}] $track_pitch]
  set y [snap_to_pitch [expr {$core_y1 + $row * $row_step}] $track_pitch]
  place_fixed_macro $inst $x $y [expr {$row == 0 ? "R0" : "MX"}]
  remove_rows_in [expr {$x - $partition_halo}] [expr {$y - $partition_halo}] \
    [expr {$x + $part_width + $partition_halo}] [expr {$y + $part_height + $partition_halo}]
}

# channels between the partitions, the vertical one soft-blocked so that only repeaters go there
set channel_x1 [expr {$core_x1 + $west_band + $part_width}]
set channel_x2 [expr {$channel_x1 + $channel_x_width}]
set channel_y1 [expr {$core_y1 + $part_height}]
set channel_y2 [expr {$channel_y1 + $channel_y_width}]
create_blockage -region [list $channel_x1 $core_y1 $channel_x2 $channel_y1] -soft
create_blockage -region [list $channel_x1 $channel_y2 $channel_x2 $core_y2] -soft

# monitor keep-out at the north-east corner
set keepout_x1 [expr {$die_x2 - $keepout_size}]
set keepout_y1 [expr {$die_y2 - $keepout_size}]
create_blockage -region [list $keepout_x1 $keepout_y1 $die_x2 $die_y2]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region [list $keepout_x1 $keepout_y1 $die_x2 $die_y2] -layer $layer
}
remove_rows_in $keepout_x1 $keepout_y1 $die_x2 $die_y2

# east band: list store at the south end, feedback queue under the keep-out
set band_x1 [expr {$channel_x2 + $part_width}]
set sram [$db findMaster $sram_master]
set macro_width [dbu_to_um [$sram getWidth]]
set macro_height [dbu_to_um [$sram getHeight]]
set south_y $core_y1
set north_y [expr {floor(($keepout_y1 - $keepout_gap - $macro_height) / $macro_track_pitch) * $macro_track_pitch}]
foreach {patterns y} [list $list_store_macros $south_y $queue_macros $north_y] {
  set pair {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend pair [$inst getName]
      }
    }
  }
  set pair [lsort -unique $pair]
  if {[llength $pair] != 2} {
    error "expected two macros for $patterns, found [llength $pair]"
  }
  set west_x [expr {$band_x1 + $partition_halo}]
  set east_x [expr {$core_x2 - $macro_width}]
  foreach name $pair x [list $west_x $east_x] orient {MY R0} {
    place_fixed_macro [$block findInst $name] $x $y $orient
    remove_rows_in [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
      [expr {$x + $macro_width + $macro_halo}] [expr {$y + $macro_height + $macro_halo}]
  }
}

# the rest of the east column is a hard blockage that carries wiring and grid
set middle_y1 [expr {$core_y1 + $south_region_height}]
set middle_y2 [expr {$keepout_y1 - $north_region_height}]
create_blockage -region [list $band_x1 $middle_y1 $core_x2 $middle_y2]
remove_rows_in $band_x1 $middle_y1 $core_x2 $middle_y2
if {$keepout_x1 > $band_x1} {
  create_blockage -region [list $band_x1 $keepout_y1 $keepout_x1 $core_y2]
  remove_rows_in $band_x1 $keepout_y1 $keepout_x1 $core_y2
}

# The west band keeps the height that brings the top to its starting utilization,
# from its north end, and the rest is a hard blockage. Flops count with their scan twins.
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && $master ne $sram} continue
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[regexp {^(DFF[HL]QNx[0-9])(_ASAP7_75t_\w+)$} [$master getName] -> base flavor]
      && ![matches_any [$inst getName] $scan_exclude_patterns]} {
    set twin [$db findMaster [dict get $scan_swap_map $base]$flavor]
    set area [expr {[$twin getWidth] * [$twin getHeight]}]
  }
  set top_area [expr {$top_area + $area / 1e6}]
}
set east_area [expr {($core_x2 - $band_x1 - $partition_halo) * ($south_region_height + $north_region_height)}]
set west_height [expr {($top_area / $starting_utilization - $east_area) / ($west_band - $partition_halo)}]
set west_height [expr {max(0.0, min($core_y2 - $core_y1, ceil($west_height / $row_height) * $row_height))}]
set west_y1 [expr {$core_y2 - $west_height}]
puts [format "top cells and macros %.1f um2, west band %.2f um tall from its north end" $top_area $west_height]
if {$west_y1 > $core_y1} {
  set west_x2 [expr {$core_x1 + $west_band}]
  create_blockage -region [list $core_x1 $core_y1 $west_x2 $west_y1]
  remove_rows_in $core_x1 $core_y1 $west_x2 $west_y1
}

# clock and test unit in a few rows at the middle of the crossing; the region keeps every other
# cell out, so it is kept small to leave the horizontal channel to the lanes' east-west wiring
set unit_rows [expr {round($clock_unit_height / $row_height)}]
set channel_rows [expr {round(($channel_y2 - $channel_y1) / $row_height)}]
set unit_y1 [expr {$channel_y1 + (($channel_rows - $unit_rows) / 2) * $row_height}]
set members [hold_in_region clock_test_unit \
  [expr {$channel_x1 - $clock_unit_reach}] $unit_y1 \
  [expr {$channel_x2 + $clock_unit_reach}] [expr {$unit_y1 + $unit_rows * $row_height}] $clock_unit_cells]
puts "clock and test unit: $members cells at the crossing"

# rows and taps
puts "short rows removed: [remove_short_rows $min_row_width]"
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

# pins by edge
set region_format {%s:%.3f-%.3f}
set_io_pin_constraint -pin_names [get_ports $rec_pins] -region [format $region_format left $west_y1 $core_y2]
set_io_pin_constraint -pin_names [get_ports $list_pins] \
  -region [format $region_format right $core_y1 $middle_y1]
set_io_pin_constraint -pin_names [get_ports $feedback_pins] \
  -region [format $region_format right $middle_y2 [expr {$keepout_y1 - $keepout_gap}]]
set_io_pin_constraint -pin_names [get_ports $steer_pins] \
  -region [format $region_format bottom $band_x1 $core_x2]

# scan ports of the top's own chains above the west band, the partitions' beside the vertical channel
set own_scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend own_scan_ports [get_ports "scan_in\[[expr {$scan_first_port + $chain}]\]"]
  lappend own_scan_ports [get_ports "scan_out\[[expr {$scan_first_port + $chain}]\]"]
}
set own_scan_x2 [expr {$core_x1 + $west_band + $own_scan_reach}]
set_io_pin_constraint -pin_names $own_scan_ports -region [format $region_format top $die_x1 $own_scan_x2]
set_io_pin_constraint -pin_names [get_ports $axi_pins] \
  -region [format $region_format top $own_scan_x2 [expr {$core_x1 + $west_band + $axi_reach}]]
set_io_pin_constraint -pin_names [get_ports $clock_pins] \
  -region [format $region_format top $channel_x1 $channel_x2]
set partition_scan_in {}
set partition_scan_out {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[lsearch -exact $own_scan_ports $port] >= 0} continue
  if {[string match scan_in* [get_name $port]]} {
    lappend partition_scan_in $port
  } else {
    lappend partition_scan_out $port
  }
}
set_io_pin_constraint -pin_names $partition_scan_in \
  -region [format $region_format top [expr {$channel_x1 - $scan_reach}] $channel_x1]
set_io_pin_constraint -pin_names $partition_scan_out \
  -region [format $region_format top $channel_x2 [expr {$channel_x2 + $scan_reach}]]

# bumps on a checkerboard, none over the keep-out
set bump_columns [expr {int(floor(($die_x2 - $die_x1 - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_y2 - $die_y1 - $bump_pad) / $bump_pitch)) + 1}]
set first_bump_x [expr {($die_x1 + $die_x2 - ($bump_columns - 1) * $bump_pitch) / 2}]
set first_bump_y [expr {($die_y1 + $die_y2 - ($bump_rows - 1) * $bump_pitch) / 2}]
set bumps [open bumps.txt w]
puts $bumps "# net x y: each bump's centre"
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$first_bump_x + $column * $bump_pitch}]
    set y [expr {$first_bump_y + $row * $bump_pitch}]
    if {$x + $bump_pad / 2 > $keepout_x1 && $y + $bump_pad / 2 > $keepout_y1} continue
    if {($column + $row) % 2 == 0} {
      puts $bumps [format "VDD %.3f %.3f" $x $y]
    } else {
      puts $bumps [format "VSS %.3f %.3f" $x $y]
    }
  }
}
close $bumps

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M8 and M9 are pairs at the layers' maximum width and the least spacing that it allows,
# the first pair's VDD and VSS straps either side of the first bump's centre
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
set pair_start [expr {$mesh_pitch / 4}]
set mesh_offset_x [expr {fmod($first_bump_x - $pair_start - $core_x1 + $bump_pitch, $mesh_pitch)}]
set mesh_offset_y [expr {fmod($first_bump_y - $pair_start - $core_y1 + $bump_pitch, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset_x -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
# Over a partition, narrower M7 pairs at half the pitch cross its M6 pins twice as often for
# about the same share of M7, since sign-off carries each partition's current along those pins.
lassign $strap_m7_partitions width spacing pitch offset
add_pdn_stripe -grid partitions -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -exclude top:$keepout_x1-$die_x2 -exclude right:$keepout_y1-$die_y2
