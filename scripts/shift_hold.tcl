# shift-mode hold at FF across the hierarchy, path by path for scripts/shift_hold.py;
# env: OUTPUT (path table), EDGES (worst path of each clock pair in full)
source [file join [file dirname [info script]] .. flow kit.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set output $::env(OUTPUT)
set edges $::env(EDGES)
set inputs [list $root/build/pfr_part/final.v $root/build/pfr_top/final.v $root/build/pfr_top/final.spef \
  $root/build/pfr_part/final.spef $root/constraints/pfr_top_shift.sdc $root/constraints/pfr_top_common.sdc]
foreach input [concat $inputs [dict get $corner_libs FF]] {
  if {![file readable $input]} {
    puts "Error: cannot read $input"
    exit 1
  }
}

# flat design, as for flat timing
foreach lib [dict get $corner_libs FF] {
  read_liberty $lib
}
read_verilog $root/build/pfr_part/final.v
read_verilog $root/build/pfr_top/final.v
link_design pfr_top
read_spef $root/build/pfr_top/final.spef
set partitions [get_cells u_part*]
if {[llength $partitions] != 4} {
  puts "Error: expected four partitions, found [llength $partitions]"
  exit 1
}
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $root/build/pfr_part/final.spef
}
set ::clock_tree_built 1
read_sdc $root/constraints/pfr_top_shift.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
puts "hold wns [format %.2f [worst_slack -min]] ps"

set table [open $output.new w]
close [open $edges.new w]
set many 10000000
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
sta::set_report_path_no_split 1

proc clock_name {clock} {
  if {$clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# clock waveforms
sta::redirect_string_begin
report_clock_properties
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)} $line -> name period rise fall]} {
    puts $table "clock\t$name\t$period\t$rise\t$fall"
  }
}

# hold buffers by the name the hold repair gives them
set hold_masters [dict create]
foreach cell [get_cells -hierarchical hold*] {
  set name [get_full_name $cell]
  if {[regexp {(^|/)hold\d+$} $name]} {
    dict set hold_masters $name [get_property $cell ref_name]
    puts $table "buffer\t$name\t[get_property $cell ref_name]"
  }
}

proc endpoint_kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set master [get_property [get_cells [file dirname $name]] ref_name]
  if {[string match ICG* $master]} {
    return gating
  }
  # the group clock multiplexers' select checks
  if {[string match AO22* $master]} {
    return data_check
  }
  return register
}

# one line a path; the worst path of each clock pair and endpoint kind is reported in full
proc write_paths {tag paths with_buffers} {
  global table edges hold_masters
  set worst [dict create]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    set buffers {}
    if {$with_buffers} {
      foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[regexp {^(.*)/Y$} $name -> instance] && [dict exists $hold_masters $instance]} {
          lappend buffers $instance
        }
      }
    }
    puts $table [join [list path $tag $launch $capture [format %.2f $slack] [get_full_name $start] [get_full_name $end] \
      [expr {[llength $buffers] ? [join $buffers ,] : "-"}]] "\t"]
    set kind [endpoint_kind $end]
    set key "$launch $capture $kind"
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $path]
    }
  }
  dict for {key entry} $worst {
    set channel [open $edges.new a]
    puts $channel "== pair $tag $key"
    close $channel
    sta::redirect_file_append_begin $edges.new
    sta::report_path_ends [list [lindex $entry 1]]
    sta::redirect_file_end
  }
  puts "$tag: [llength $paths] endpoints"
}

proc find_hold {args} {
  global many
  return [find_timing_paths -path_delay min -group_path_count $many -endpoint_path_count 1 {*}$args]
}

# every endpoint once, for the check that each falls in a class
write_paths all [find_hold] 0

# within each group
foreach group {0 1 2 3 4} {
  set registers [all_registers -clock shift_g$group]
  write_paths within_$group [find_hold -from $registers -to $registers] 1
}

# into and out of each partition
foreach instance $partitions {
  set name [get_full_name $instance]
  set into {}
  set out_of {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
  write_paths into_$name [find_hold -through $into] 1
  write_paths out_of_$name [find_hold -through $out_of] 1
}

# test wiring: the stagger ring and the sampled scan enable, and the scan ports
write_paths test_clock_unit [find_hold -from [get_clocks {scan_clk shift_load}]] 1
write_paths test_scan_enable_port [find_hold -from [get_ports scan_en]] 1
write_paths test_scan_in [find_hold -from [get_ports scan_in*]] 1
write_paths test_scan_out [find_hold -to [get_ports scan_out*]] 1

# functional ports, timed against group 4 in shift
set functional_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|scan_clk|scan_en|scan_in\[\d+\]|test_mode)$} [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![regexp {^(scan_out\[\d+\]|axi_aclk)$} [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
write_paths ports_in [find_hold -from $functional_inputs] 1
write_paths ports_out [find_hold -to $functional_outputs] 1

puts $table end
close $table
file rename -force $edges.new $edges
file rename -force $output.new $output
