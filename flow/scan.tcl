proc scan_enable_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net NULL
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [[$inst getMaster] getName] eq [lindex $source 2]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  if {$net eq "NULL"} {
    error "no scan enable net at $source"
  }
  return $net
}

# the scan twin has more pins, so the flop is made anew under its own name and group
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $replacement
  }
  return $replacement
}

# the stagger ring, the sampled enable and the first synchronizer stages stay plain flops
proc scan_swap {enable_source exclude_patterns} {
  global scan_swap_map
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_enable_net $enable_source]
  set swapped 0
  set kept {}
  set unswappable {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF\w*x[0-9])(_ASAP7_75t_\w+)$} $master -> base flavor]} continue
    if {[matches_any [$inst getName] $exclude_patterns]} {
      lappend kept [$inst getName]
      continue
    }
    if {![dict exists $scan_swap_map $base]} {
      lappend unswappable "[$inst getName] $master"
      continue
    }
    set scan_master [$db findMaster [dict get $scan_swap_map $base]$flavor]
    set scan_flop [replace_master $inst $scan_master]
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  global_connect

  puts "scan swap: $swapped flops swapped, [llength $kept] kept as plain flops"
  foreach name $kept {
    puts "  kept $name"
  }
  if {[llength $unswappable] > 0} {
    error "flops with no scan twin: [join [lrange $unswappable 0 20] {, }]"
  }
}

# clock root of a pin: back through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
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
  return [$net getName]
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# the chain's last flop takes over the port's driver: a buffer is reused, a tie cell replaced
proc scan_drive_output {port source_net index} {
  global scan_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no scan output port $port"
  }
  set net [$bterm getNet]
  if {[llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net [odb::dbNet_create $block scan_out_port_$index]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      [$driver findITerm A] connect $source_net
      return
    }
    $iterm disconnect
  }
  set master [[ord::get_db] findMaster $scan_buffer]
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$index]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
}

proc remove_unloaded_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc scan_stitch {chains first_port group chain_file} {
  set block [ord::get_db_block]
  set flops {}
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    dict lappend roots $root $inst
    set location [$inst getLocation]
    lappend flops [list $inst {*}$location]
  }
  if {[dict size $roots] != 1} {
    set counts {}
    dict for {root members} $roots {
      lappend counts "$root [llength $members]"
    }
    error "scan flops of one group sit on several clock roots: [join $counts {, }]"
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "only $total scan flops for $chains chains"
  }

  # Chains are wedges around the scan ports: each runs out along one half of its wedge
  # and back along the other, so that both of its ends lie near the ports.
  set port_x 0.0
  set port_y 0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach kind {scan_in scan_out} {
      set bterm [$block findBTerm "$kind\[[expr {$first_port + $chain}]\]"]
      if {$bterm eq "NULL"} {
        error "no scan port $kind\[[expr {$first_port + $chain}]\]"
      }
      set box [$bterm getBBox]
      set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2.0 / (2 * $chains)}]
      set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2.0 / (2 * $chains)}]
    }
  }
  set polar {}
  foreach entry $flops {
    lassign $entry inst x y
    lappend polar [list $inst [expr {atan2($y - $port_y, $x - $port_x)}] [expr {hypot($x - $port_x, $y - $port_y)}]]
  }
  set flops [lsort -real -index 1 $polar]
  set short_length [expr {$total / $chains}]
  set long_chains [expr {$total % $chains}]
  set start 0
  set channel [open $chain_file w]
  puts $channel "# shift group $group"
  puts $channel "# chain scan_in scan_out length clock_root"
  puts $channel "# then one line a stage: chain stage instance inversions_from_scan_in"

  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$short_length + ($chain < $long_chains ? 1 : 0)}]
    set slice [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set outward [lsort -real -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 2 [lrange $slice $half end]]
    set order [concat $outward $inward]

    set port_index [expr {$first_port + $chain}]
    set in_port "scan_in\[$port_index\]"
    set out_port "scan_out\[$port_index\]"
    set in_bterm [$block findBTerm $in_port]
    if {$in_bterm eq "NULL"} {
      error "no scan input port $in_port"
    }
    set net [$in_bterm getNet]
    puts $channel "chain $chain $in_port $out_port $length [dict keys $roots]"

    set stage 0
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      puts $channel "$chain $stage [$inst getName] $stage"
      set net [scan_net_of [$inst findITerm QN] scan_chain_${chain}_stage_$stage]
      incr stage
    }
    scan_drive_output $out_port $net $port_index
  }
  close $channel
  puts "tie cells left without loads removed: [remove_unloaded_ties]"
  puts "scan stitch: $total flops in $chains chains of $short_length to [expr {$short_length + ($long_chains > 0)}]"
}
