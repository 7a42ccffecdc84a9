# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ---------------------------------------------------------------- helpers
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- swap
# The kit's plain flop DFFHQNx<n> and the scan flop SDFHx<n> share D, CLK
# and QN, but odb cannot swap masters with other pins, so each flop is
# rebuilt under its own name.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $enable_port]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set count 0
  foreach inst $flops {
    regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "scan: no SDFHx${size}_ASAP7_75t_$vt" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  global_connect
  puts "scan: $count flops swapped to SDFH, SE on $enable_port"
  return $count
}

# ---------------------------------------------------------------- stitch
# Orders a domain's flops in bands of equal count from north to south, each
# band in strips that alternate in direction.
proc order_chains {flops chain_count} {
  set strip [expr {round(2.16 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set placed [lmap inst $flops {list $inst {*}[inst_xy $inst]}]
  set placed [lsort -integer -decreasing -index 2 $placed]
  set per_chain [expr {int(ceil([llength $placed] / double($chain_count)))}]
  set chains {}
  for {set start 0} {$start < [llength $placed]} {incr start $per_chain} {
    set band [lrange $placed $start [expr {$start + $per_chain - 1}]]
    set keyed {}
    foreach entry $band {
      lassign $entry inst x y
      set row [expr {$y / $strip}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $key]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -decreasing -index 1 $keyed]
    lappend chains [lmap entry $keyed {lindex $entry 0}]
  }
  return $chains
}

proc connect_chain {chain index in_prefix out_prefix} {
  set previous [port_net "$in_prefix\[$index\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The output port is tied low before stitching, through a buffer or
  # straight from a tie cell.
  set block [ord::get_db_block]
  set bterm [$block findBTerm "$out_prefix\[$index\]"]
  set out_net [$bterm getNet]
  set driver "NULL"
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  }
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $bterm disconnect
    $bterm connect $previous
  }
}

proc stitch_scan_chains {clock_names chain_limit chains_available in_prefix out_prefix} {
  set next_chain 0
  set report {}
  set stitched {}
  foreach clock $clock_names {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[regexp {^SDFH} [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    if {[llength $flops] == 0} { continue }
    set chain_count [expr {int(ceil([llength $flops] / double($chain_limit)))}]
    foreach chain [order_chains $flops $chain_count] {
      if {$next_chain >= $chains_available} {
        error "scan: more than $chains_available chains needed"
      }
      connect_chain $chain $next_chain $in_prefix $out_prefix
      lappend report [list $next_chain $clock [llength $chain]]
      lappend stitched {*}$chain
      incr next_chain
    }
  }

  # Every scan flop must sit on exactly one chain.
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr loose
    }
  }
  if {$loose > 0} { error "scan: $loose scan flops on no chain" }
  foreach entry $report {
    puts [format "scan: chain %2d  %-9s %4d flops" {*}$entry]
  }
  return $report
}
