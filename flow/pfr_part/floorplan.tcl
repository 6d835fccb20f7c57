set outline [list 0 0 [expr {$core_sites * $site_width}] [expr {$core_rows * $row_height}]]
initialize_floorplan -site $site_name -die_area $outline -core_area $outline
source $tracks_script

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [dbu_to_um [$core dx]]
set core_height [dbu_to_um [$core dy]]
puts [format "partition core %.3f x %.3f um" $core_width $core_height]

# Counter banks in four columns, pins facing the shared channels. Stacked banks keep a
# gap, because a pin at a bank's bottom edge cannot be reached beside the obstruction of
# the bank below.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp $bank_pattern [$inst getName] -> index]} {
    error "bank number not found in [$inst getName]"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
set per_column [expr {[llength $banks] / $bank_columns}]
if {$per_column * $bank_columns != [llength $banks] || $per_column == 0} {
  error "[llength $banks] banks do not fill $bank_columns columns"
}

set sram [[ord::get_db] findMaster $sram_master]
set macro_width [dbu_to_um [$sram getWidth]]
set macro_height [dbu_to_um [$sram getHeight]]
set column_x [list \
  0.0 \
  [expr {$macro_width + $bank_channel_width}] \
  [expr {$core_width - 2 * $macro_width - $bank_channel_width}] \
  [expr {$core_width - $macro_width}]]
set column_orient {MY R0 MY R0}

set position 0
foreach entry $banks {
  set inst [lindex $entry 1]
  set column [expr {$position / $per_column}]
  set row [expr {$position % $per_column}]
  set x [lindex $column_x $column]
  set y [expr {$row * ($macro_height + $bank_gap)}]
  place_fixed_macro $inst $x $y [lindex $column_orient $column]
  remove_rows_in [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
    [expr {$x + $macro_width + $macro_halo}] [expr {$y + $macro_height + $macro_halo}]
  incr position
}
puts "placed [llength $banks] banks in $bank_columns columns"

# rows and taps
puts "short rows removed: [remove_short_rows $min_row_width]"
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

# pins on the edge that faces the top's channel
foreach {patterns low high} $pin_regions {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[lsearch -exact $centre_pins [get_name $port]] < 0} {
        lappend ports $port
      }
    }
  }
  set_io_pin_constraint -pin_names $ports \
    -region top:[format %.3f [expr {$core_width / 2 + $low}]]-[format %.3f [expr {$core_width / 2 + $high}]]
}
foreach name $centre_pins {
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$core_width / 2}] $core_height] -force_to_die_boundary
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $strap_m5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $strap_m6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name banks -macro -cells $sram_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

# rails and straps that end on the die edge become pins too, but only the M6 straps should
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq $supply_pin_layer} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $kept {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus FIRM
}

# Pins stand where the committed view has them, so that a change of the netlist moves no
# pin that the top and chip integration route to. A pin that the view lacks is placed freely.
# Where the outline is wider than the view's, the pins keep their places relative to the
# middle of the edge, moved by whole pitches of the pin tracks.
set view [open $::env(PROJECT_ROOT)/views/pfr_part.lef r]
set view_pin ""
set view_layer ""
set view_pins 0
set view_offset 0.0
while {[gets $view line] >= 0} {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> view_width view_height]} {
    set view_offset [expr {round(($core_width - $view_width) / 2 / $macro_track_pitch) * $macro_track_pitch}]
    puts [format "view outline %.3f um wide, pins moved by %.3f um" $view_width $view_offset]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set view_pin $name
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set view_layer $layer
  } elseif {$view_pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    if {$view_layer eq $pin_layer} {
      place_pin -pin_name $view_pin -layer $pin_layer \
        -location [list [expr {($x1 + $x2) / 2 + $view_offset}] [expr {($y1 + $y2) / 2}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      incr view_pins
    }
    set view_pin ""
  }
}
close $view
puts "pins placed from the committed view: $view_pins"

place_pins -hor_layers M4 -ver_layers $pin_layer
