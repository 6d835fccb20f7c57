set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

set started [clock seconds]
read_views SS
read_db $::env(BASE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints $sdc_func
set block [ord::get_db_block]

# change list: one change a line, '#' starts a comment
#   use SPARE            the spare takes a function; it must be free
#   net NAME             a new net
#   connect INST PIN NET the pin leaves its net for NET
#   disconnect INST PIN  the pin is left open
proc read_changes {file_name} {
  set channel [open $file_name r]
  set changes {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    lappend changes [list $number {*}[regexp -all -inline {\S+} $line]]
  }
  close $channel
  return $changes
}

proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend snapshot [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $snapshot]
}

proc change_error {number message} {
  error "change list line $number: $message"
}

set before [placement_snapshot]
set used_before [check_spares {*}$spare_pitch $spare_min_row_length 1]
set changes [read_changes $::env(CHANGES)]
set spares_taken {}
set touched {}

global_route -start_incremental

foreach change $changes {
  set arguments [lassign $change number operation]
  switch -- $operation {
    use {
      if {[llength $arguments] != 1} {change_error $number "use takes one spare"}
      set name [lindex $arguments 0]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match ${spare_prefix}* $name] || [string match *_tie $name]} {
        change_error $number "$name is not a spare"
      }
      if {$name in $used_before || $name in $spares_taken} {
        change_error $number "spare $name is already in use"
      }
      lappend spares_taken $name
    }
    net {
      if {[llength $arguments] != 1} {change_error $number "net takes one name"}
      set name [lindex $arguments 0]
      if {[$block findNet $name] ne "NULL"} {change_error $number "net $name exists"}
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
    }
    connect - disconnect {
      set count [expr {$operation eq "connect" ? 3 : 2}]
      if {[llength $arguments] != $count} {change_error $number "$operation takes $count fields"}
      lassign $arguments inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {change_error $number "no instance $inst_name"}
      if {[string match ${spare_prefix}* $inst_name] && $inst_name ni $spares_taken} {
        change_error $number "spare $inst_name is not taken by a use line"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        change_error $number "$inst_name has no signal pin $pin_name"
      }
      set net NULL
      if {$operation eq "connect"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {change_error $number "no net $net_name"}
      }

      # dont_touch of spares and their tie nets holds off repairs, not this edit
      set old_net [$iterm getNet]
      set held {}
      foreach object [list $inst $old_net $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend held $object
        }
      }
      if {$old_net ne "NULL"} {
        lappend touched [$old_net getName]
        $iterm disconnect
      }
      if {$net ne "NULL"} {
        $iterm connect $net
        lappend touched $net_name
      }
      foreach object $held {
        $object setDoNotTouch 1
      }
    }
    add - insert - remove - delete - move - place - resize - size - swap {
      change_error $number "'$operation' changes a cell, which a metal-only change cannot do"
    }
    default {
      change_error $number "unknown change '$operation'"
    }
  }
}

# the touched nets are routed again from scratch
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: [llength $spares_taken] spares taken, [llength $touched] nets rerouted: $touched"

global_route -end_incremental
detailed_route -output_drc metal_eco_drc.rpt -verbose 1
check_antennas -report_file metal_eco_antennas.rpt

# no cell was added, removed, moved, flipped or resized
set after [placement_snapshot]
if {$after ne $before} {
  set differences 0
  foreach old $before new $after {
    if {$old ne $new} {
      puts "changed cell: $old -> $new"
      if {[incr differences] >= 10} break
    }
  }
  error "the change list changed cells, not only connections"
}

set spares_may_be_used 1
save_stage final
set physical_cells [concat $filler_cells $tap_master]
write_verilog -remove_cells $physical_cells final.v
write_sdc final.sdc

read_routed_parasitics final.spef
report_stage_timing metal_eco
puts [format "metal eco stage: %d s" [expr {[clock seconds] - $started}]]
