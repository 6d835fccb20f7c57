# Clock tree procedures on a timed database: the network of one clock, its skew with and
# without the pessimism of common paths, flavour balancing of early branches, and the
# feed of late macro clock buffers.

# The network of a clock from its sources down, as a tree of cells: for each cell that
# passes the clock on (a buffer, inverter, clock gate or multiplexer), the cells that it
# drives, the register clock pins on its output net and its output pin. A source is the
# cell "", or the cell whose output a generated clock is defined on.
proc clock_network {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  set block [ord::get_db_block]
  set children [dict create]
  set pins [dict create]
  set parent [dict create]
  set outputs [dict create]
  set frontier {}
  foreach source [get_property [get_clocks $clock] sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]] > 0} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend frontier [list "" [$bterm getNet]]
      }
    } else {
      set iterm [sta::sta_to_db_pin $source]
      set driver [string map {\\ ""} [[$iterm getInst] getName]]
      dict set outputs $driver $name
      lappend frontier [list $driver [$iterm getNet]]
    }
  }
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry driver net
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set name [string map {\\ ""} [$inst getName]]
        set pin_name "$name/[[$iterm getMTerm] getName]"
        if {![string match ICG* $master_name] && [dict exists $sinks $pin_name]} {
          dict lappend pins $driver $pin_name
          continue
        }
        if {[$master isBlock] || [dict exists $parent $name] || $name eq $driver} continue
        if {![regexp {^(BUF|INV|HB|ICG|AND|OR|NAND|NOR|MUX|AO|OA)} $master_name]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict lappend children $driver $name
            dict set parent $name $driver
            dict set outputs $name "$name/[[$output getMTerm] getName]"
            lappend next [list $name [$output getNet]]
          }
        }
      }
    }
    set frontier $next
  }
  return [list $children $pins $parent $outputs]
}

# the earliest or latest arrival of a clock's rising edge at a pin, in ps ("" where none)
proc clock_edge_arrival {clock pin_name min_max} {
  set best ""
  foreach vertex [[get_pins $pin_name] vertices] {
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string first " $clock ^ (clock prop)" [$path tag]] < 0} continue
      set arrival [expr {[$path arrival] * 1e12}]
      if {$best eq "" || ($min_max eq "max" && $arrival > $best) || ($min_max eq "min" && $arrival < $best)} {
        set best $arrival
      }
    }
    $paths finish
  }
  return $best
}

proc latest_arrival {clock pin_names} {
  set latest -1e9
  foreach name $pin_names {
    set arrival [clock_edge_arrival $clock $name max]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc largest_slew {pin_names} {
  set largest 0
  foreach name $pin_names {
    set value [get_property [get_pins $name] slew_max]
    if {$value > $largest} {
      set largest $value
    }
  }
  return $largest
}

# every register clock pin below a cell of the clock network
proc clock_subtree_pins {name children pins} {
  set result {}
  set stack [list $name]
  while {[llength $stack] > 0} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $pins $node]} {
      lappend result {*}[dict get $pins $node]
    }
    if {[dict exists $children $node]} {
      lappend stack {*}[dict get $children $node]
    }
  }
  return $result
}

# the cells of a clock network from the sources down
proc clock_network_order {children} {
  set order [list ""]
  dict for {driver list} $children {
    if {$driver ne "" && [lsearch -exact $order $driver] < 0} {
      set is_child 0
      dict for {other others} $children {
        if {[lsearch -exact $others $driver] >= 0} {
          set is_child 1
          break
        }
      }
      if {!$is_child} {
        lappend order $driver
      }
    }
  }
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    if {[dict exists $children $node]} {
      lappend order {*}[dict get $children $node]
    }
  }
  return $order
}

# Skew of a clock over its register clock pins at the loaded corner, with the derates: the
# latest arrival less the earliest; and the worst pair of pins, each pair's late less early
# arrival less the pessimism of their common path (its late less its early arrival at the
# last pin that both share), as the timer removes it from a path between them.
proc clock_tree_skew {clock} {
  lassign [clock_network $clock] children pins parent outputs
  set late [dict create]
  set early [dict create]
  set skew -1e9
  set pair {}
  set count 0
  foreach node [lreverse [clock_network_order $children]] {
    set items {}
    if {[dict exists $pins $node]} {
      foreach name [dict get $pins $node] {
        set latest [clock_edge_arrival $clock $name max]
        set earliest [clock_edge_arrival $clock $name min]
        if {$latest eq "" || $earliest eq ""} continue
        incr count
        lappend items [list $latest $earliest $name $name]
      }
    }
    if {[dict exists $children $node]} {
      foreach child [dict get $children $node] {
        if {[dict exists $late $child]} {
          lassign [dict get $late $child] latest latest_pin
          lassign [dict get $early $child] earliest earliest_pin
          lappend items [list $latest $earliest $latest_pin $earliest_pin]
        }
      }
    }
    if {[llength $items] == 0} continue
    set common 0.0
    if {[dict exists $outputs $node]} {
      set common_late [clock_edge_arrival $clock [dict get $outputs $node] max]
      set common_early [clock_edge_arrival $clock [dict get $outputs $node] min]
      if {$common_late ne "" && $common_early ne ""} {
        set common [expr {$common_late - $common_early}]
      }
    }
    # the worst pair from two different branches below this cell
    set by_late [lsort -real -decreasing -index 0 $items]
    set by_early [lsort -real -increasing -index 1 $items]
    foreach candidate [list [list 0 0] [list 0 1] [list 1 0]] {
      lassign $candidate i j
      if {$i >= [llength $by_late] || $j >= [llength $by_early]} continue
      set late_item [lindex $by_late $i]
      set early_item [lindex $by_early $j]
      if {$late_item eq $early_item} continue
      set value [expr {[lindex $late_item 0] - [lindex $early_item 1] - $common}]
      if {$value > $skew} {
        set skew $value
        set pair [list [lindex $early_item 3] [lindex $late_item 2] [expr {$node eq "" ? "source" : $node}] $common]
      }
    }
    dict set late $node [list [lindex $by_late 0 0] [lindex $by_late 0 2]]
    dict set early $node [list [lindex $by_early 0 1] [lindex $by_early 0 3]]
  }
  set latest ""
  set earliest ""
  foreach node [dict keys $late] {
    if {[dict exists $parent $node]} continue
    set node_late [lindex [dict get $late $node] 0]
    set node_early [lindex [dict get $early $node] 0]
    if {$latest eq "" || $node_late > $latest} {
      set latest $node_late
    }
    if {$earliest eq "" || $node_early < $earliest} {
      set earliest $node_early
    }
  }
  if {$latest eq ""} {
    error "clock $clock reaches no register clock pin"
  }
  return [list $count $latest $earliest [expr {$latest - $earliest}] $skew $pair]
}

proc report_clock_tree_skew {clock report} {
  lassign [clock_tree_skew $clock] count latest earliest plain skew pair
  set channel [expr {$report eq "" ? "stdout" : [open $report a]}]
  puts $channel [format "clock tree skew %s: %d register clock pins, latest %.1f ps, earliest %.1f ps, skew %.1f ps without pessimism removal, %.1f ps with it" \
    $clock $count $latest $earliest $plain $skew]
  puts $channel [format "  worst pair: early %s, late %s, common pin at %s, pessimism %.1f ps" {*}$pair]
  if {$report ne ""} {
    close $channel
  }
}

# Early branches of the clock tree are slowed toward its latest register by giving their
# buffers and inverters a slower threshold voltage: the footprint and the wires stay. From
# the sources down, a cell takes the slowest flavour with which its registers still arrive
# at least margin before the latest and within the slew limit. Cells above a clock pin of a
# protected master (a hardened block, whose own tree lies behind the pin), or of a register
# that the clock does not reach as itself (one behind a generated clock), keep their flavour.
proc balance_clock_flavors {clock margin slew_limit protected} {
  lassign [clock_network $clock] children pins parent outputs
  set all_pins {}
  set protected_set [dict create]
  dict for {driver list} $pins {
    foreach name $list {
      if {[regexp $protected [get_property [get_cells [file dirname $name]] ref_name]]
          || [clock_edge_arrival $clock $name max] eq ""} {
        dict set protected_set $name 1
      } else {
        lappend all_pins $name
      }
    }
  }
  set target [latest_arrival $clock $all_pins]
  puts [format "clock balance %s: %d register clock pins, latest %.1f ps, %d protected" \
    $clock [llength $all_pins] $target [dict size $protected_set]]
  set block [ord::get_db_block]
  set changed 0
  foreach name [clock_network_order $children] {
    if {$name eq ""} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:BUF|INV|HB)\S*_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} continue
    set below [clock_subtree_pins $name $children $pins]
    set held [expr {[llength $below] == 0}]
    foreach pin_name $below {
      if {[dict exists $protected_set $pin_name]} {
        set held 1
        break
      }
    }
    if {$held} continue
    set kept $master
    foreach candidate [expr {$flavor eq "SL" ? {R L} : {R}}] {
      replace_cell [get_cells $name] ${stem}$candidate
      if {[latest_arrival $clock $below] <= $target - $margin && [largest_slew $below] <= $slew_limit} {
        set kept ${stem}$candidate
        break
      }
    }
    if {$kept eq $master} {
      replace_cell [get_cells $name] $master
    } else {
      incr changed
    }
  }
  puts [format "clock balance %s: %d cells slowed, latest now %.1f ps" $clock $changed [latest_arrival $clock $all_pins]]
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A macro whose clock buffer arrives after the latest register is fed from higher in the
# tree, where the tree runs earlier, one level at a time while that brings it nearer the
# registers' span: on estimated parasitics, after hang_macro_clocks.
proc advance_late_macro_clocks {clock margin} {
  global sram_master
  set block [ord::get_db_block]
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[get_property [get_cells [file dirname $name]] ref_name] ne $sram_master} {
      lappend registers $name
    }
  }
  set latest [expr {[latest_arrival $clock $registers] - $margin}]
  set earliest 1e9
  foreach name $registers {
    set arrival [clock_edge_arrival $clock $name max]
    if {$arrival ne "" && $arrival < $earliest} {
      set earliest $arrival
    }
  }
  puts [format "registers of %s arrive from %.1f to %.1f ps (latest, estimated)" $clock $earliest [expr {$latest + $margin}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [string map {\\ ""} [$inst getName]]
    set start [latest_arrival $clock [list $name/clk]]
    set arrival $start
    set buffer [clock_net_driver [[$inst findITerm clk] getNet]]
    if {$buffer eq "NULL"} continue
    while {$arrival > $latest} {
      set feed [[$buffer findITerm A] getNet]
      set parent_driver [clock_net_driver $feed]
      if {$parent_driver eq "NULL" || ![regexp {^(BUF|HB)} [[$parent_driver getMaster] getName]]} break
      set higher [[$parent_driver findITerm A] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $higher
      estimate_parasitics -placement
      set moved [latest_arrival $clock [list $name/clk]]
      set before [expr {max(0.0, $arrival - $latest, $earliest - $arrival)}]
      set after [expr {max(0.0, $moved - $latest, $earliest - $moved)}]
      if {$after >= $before} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        break
      }
      set arrival $moved
    }
    if {$arrival != $start} {
      puts [format "  %s clock at %.1f ps fed from %s, now %.1f ps" $name $start \
        [[[$buffer findITerm A] getNet] getName] $arrival]
    }
  }
}
