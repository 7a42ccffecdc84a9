# ============================================================================
# spares.tcl : spare cell clusters and their hold against repairs
# ============================================================================

# ---------------------------------------------------------------- sites
# Lower left corner in dbu of a free one-row strip of the given width near
# (x, y): on a row, inside the core and clear of every macro and its halo.
# Candidates are tried outward from the point up to half a pitch away.
proc spare_site {x y width reach blocked} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_base [[$row getBBox] yMin]
  set step $row_height
  set best {}
  for {set dy 0} {$dy <= $reach} {incr dy $step} {
    foreach sy [list $dy [expr {-$dy}]] {
      for {set dx 0} {$dx <= $reach} {incr dx $site_width} {
        foreach sx [list $dx [expr {-$dx}]] {
          set left [expr {$x + $sx - $width / 2}]
          set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
          set bottom [expr {$row_base + (($y + $sy - $row_base) / $row_height) * $row_height}]
          set right [expr {$left + $width}]
          set top [expr {$bottom + $row_height}]
          if {$left < [$core xMin] || $right > [$core xMax] || $bottom < [$core yMin] || $top > [$core yMax]} {
            continue
          }
          set clear 1
          foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$left < $bx1 && $bx0 < $right && $bottom < $by1 && $by0 < $top} { set clear 0; break }
          }
          if {$clear} { return [list $left $bottom] }
        }
      }
    }
  }
  return {}
}

# ---------------------------------------------------------------- clock of each flop
# Each cluster's flop takes the clock of most of the sample registers nearest
# to it. A clock with fewer than its minimum then takes the clusters nearest
# its own registers.
proc spare_flop_clocks {points clocks sample minimum_name} {
  upvar $minimum_name minimum
  set registers {}
  foreach clock $clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      lappend registers [list $clock {*}[inst_xy $inst]]
    }
  }
  set chosen {}
  set nearest_by_clock {}
  foreach point $points {
    lassign $point x y
    set distances [lmap entry $registers {
      lassign $entry clock rx ry
      list $clock [expr {hypot($rx - $x, $ry - $y)}]
    }]
    set distances [lsort -real -index 1 $distances]
    set votes [dict create]
    foreach entry [lrange $distances 0 [expr {$sample - 1}]] { dict incr votes [lindex $entry 0] }
    set winner [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    lappend chosen $winner
    set own [dict create]
    foreach clock $clocks {
      set mine [lsearch -all -inline -index 0 $distances $clock]
      set near [lrange $mine 0 [expr {$sample - 1}]]
      set total 0.0
      foreach entry $near { set total [expr {$total + [lindex $entry 1]}] }
      dict set own $clock [expr {[llength $near] ? $total / [llength $near] : 1e30}]
    }
    lappend nearest_by_clock $own
  }
  foreach clock $clocks {
    if {![info exists minimum($clock)]} { continue }
    set have [llength [lsearch -all -exact $chosen $clock]]
    if {$have >= $minimum($clock)} { continue }
    set ranked {}
    for {set index 0} {$index < [llength $points]} {incr index} {
      if {[lindex $chosen $index] eq $clock} { continue }
      lappend ranked [list $index [dict get [lindex $nearest_by_clock $index] $clock]]
    }
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$minimum($clock) - $have - 1}]] {
      lset chosen [lindex $entry 0] $clock
    }
  }
  return $chosen
}

# ---------------------------------------------------------------- insertion
# Clusters go on a grid over the standard-cell area after global placement,
# before the chains are stitched, so that their flops join the chains. Each
# cluster has its own tie cells. Gates and ties are dont_touch from here on,
# and the flops are held by hold_spare_flops except while the tree is built
# and the chains are reordered.
proc insert_spares {} {
  global spare_cells spare_pitch spare_max_distance spare_cover_margin spare_clock_sample spare_min_flops macro_halo block_clocks tech_tie_low tech_tie_high scan_enable_port
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($macro_halo * $dbu)}]

  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  set tie_low  [$db findMaster [lindex $tech_tie_low 0]]
  set tie_high [$db findMaster [lindex $tech_tie_high 0]]
  set width [expr {[$tie_low getWidth] + [$tie_high getWidth]}]
  foreach {master_name role levels} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set width [expr {$width + [$master getWidth]}]
  }

  # ---------------------------------------------------------------- grid
  lassign $spare_pitch pitch_x pitch_y
  set pitch_x [expr {round($pitch_x * $dbu)}]
  set pitch_y [expr {round($pitch_y * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {min($pitch_x, $pitch_y) / 2}]
  set points {}
  for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
      set site [spare_site $x $y $width $reach $blocked]
      if {![llength $site]} { continue }
      lappend points $site
      lassign $site left bottom
      lappend blocked [list $left $bottom [expr {$left + $width}] [expr {$bottom + $row_height}]]
    }
  }
  set centres [lmap point $points {
    lassign $point left bottom
    list [expr {$left + $width / 2}] $bottom
  }]

  # ---------------------------------------------------------------- cover
  # A logic cell farther than spare_max_distance from every cluster, such as
  # one in a macro's pin channel, gets a cluster at the free site nearest it.
  # The cover measures placed cells to each strip's midpoint, but the spare
  # set check measures the final layout to each cluster's median cell, which
  # starts 1.1 um west of it and moves again later. spare_cover_margin in um,
  # 0 when unset, is taken off the limit for that difference.
  # A cell with no free site within the shortened reach, such as one in the
  # middle of a macro channel, gets the nearest site within the limit itself.
  set margin [expr {[info exists spare_cover_margin] ? $spare_cover_margin : 0}]
  set full_limit [expr {$spare_max_distance * $dbu}]
  set limit [expr {($spare_max_distance - $margin) * $dbu}]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    lappend cells [inst_xy $inst]
  }
  set settled {}
  while 1 {
    set worst 0
    set worst_cell {}
    set farthest 0
    foreach cell $cells {
      lassign $cell x y
      set nearest 1e30
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $farthest} { set farthest $nearest }
      if {$nearest <= $full_limit && [dict exists $settled $cell]} { continue }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_cell $cell
      }
    }
    if {$worst <= $limit} { break }
    set site [spare_site {*}$worst_cell $width [expr {round($limit)}] $blocked]
    if {![llength $site] && $limit < $full_limit} {
      set site [spare_site {*}$worst_cell $width [expr {round($full_limit)}] $blocked]
      dict set settled $worst_cell 1
    }
    if {![llength $site]} { error "spares: no free site within reach of a cell at $worst_cell" }
    lassign $site left bottom
    lappend points $site
    lappend centres [list [expr {$left + $width / 2}] $bottom]
    lappend blocked [list $left $bottom [expr {$left + $width}] [expr {$bottom + $row_height}]]
    puts [format "spares: cluster added at (%.1f, %.1f) for a cell %.1f um from the grid" \
      [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$worst / $dbu}]]
  }
  if {[dict size $settled]} {
    puts "spares: [dict size $settled] cells covered within [format %.1f $spare_max_distance] um only"
  }
  puts [format "spares: every logic cell within %.1f um of a cluster" [expr {$farthest / $dbu}]]
  array set minimum [array get spare_min_flops]
  set clocks [spare_flop_clocks $centres $block_clocks $spare_clock_sample minimum]

  # ---------------------------------------------------------------- cells
  set enable_net [port_net $scan_enable_port]
  set index 0
  set counts [dict create]
  foreach point $points clock $clocks {
    lassign $point x y
    set row_orient R0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} { set row_orient [$row getOrient] }
    }
    set prefix [format "spare_%02d" $index]
    set nets [dict create]
    foreach {level tie pin} [list 0 $tie_low [lindex $tech_tie_low 1] 1 $tie_high [lindex $tech_tie_high 1]] {
      set inst [odb::dbInst_create $block $tie [expr {$level ? "${prefix}_tiehi" : "${prefix}_tielo"}]]
      $inst setLocation $x $y
      $inst setOrient $row_orient
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block [expr {$level ? "${prefix}_high" : "${prefix}_low"}]]
      [$inst findITerm $pin] connect $net
      dict set nets $level $net
      $inst setDoNotTouch 1
      set x [expr {$x + [$tie getWidth]}]
    }
    foreach {master_name role levels} $spare_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setLocation $x $y
      $inst setOrient $row_orient
      $inst setPlacementStatus PLACED
      foreach {pin level} $levels { [$inst findITerm $pin] connect [dict get $nets $level] }
      if {[regexp {^SDF} $master_name]} {
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm SE] connect $enable_net
        dict incr counts $clock
      } else {
        $inst setDoNotTouch 1
      }
      set x [expr {$x + [$master getWidth]}]
    }
    incr index
  }
  global_connect
  puts "spares: $index clusters of [expr {[llength $spare_cells] / 3}] cells,\
    flops by clock [join [lmap {clock count} $counts {list $clock $count}] {, }]"
  return $index
}

# ---------------------------------------------------------------- hold
proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# The tree builder stops on a dont_touch flop, so the spare flops are held
# only around the repairs.
proc hold_spare_flops {} {
  foreach inst [spare_flops] { $inst setDoNotTouch 1 }
}

proc free_spare_flops {} {
  foreach inst [spare_flops] { $inst setDoNotTouch 0 }
}

# ---------------------------------------------------------------- port buffers
# Every port buffer that placement inserted is made dont_touch, and the
# design keeps a buffer behind each port through every later repair. The
# repairs remove or rebuild a dont_touch port buffer all the same, so the
# optimizer's own port-buffer setting does the holding.
proc hold_port_buffers {cell} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $cell} {
        $inst setDoNotTouch 1
        incr held
      }
    }
  }
  set_opt_config -keep_port_buffers 1
  puts "ports: $held port buffers held"
  return $held
}
