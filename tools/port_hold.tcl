# ============================================================================
# port_hold.tcl : hold buffers on port paths, by port bus
# ============================================================================
# Reads a routed database and follows each input port through its input and
# hold buffers to the cells that it reaches, and each output port back to its
# driver. For every bus it prints the hold buffers on its paths, their
# masters, and the mean Manhattan distance from an input pin to the cells
# that it reaches. Usage, from the project's root:
#   ODB=build/frogfish_queue128/5_route.odb laypnr -no_splash -exit tools/port_hold.tcl

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "port_hold: no database, set ODB to a routed .odb"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc bus_of {name} {
  regsub {\[[0-9]+\]$} $name {} bus
  return $bus
}

# Input side: cells reached through input and hold buffers, with the hold
# buffers passed on the way
proc reached {net} {
  set found {}
  set holds {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[regexp {^(hold|input)[0-9]+$} [$inst getName] -> kind]} {
        if {$kind eq "hold"} { lappend holds $inst }
        lappend todo [[$inst findITerm Y] getNet]
      } else {
        lappend found $inst
      }
    }
  }
  return [list $found $holds]
}

# Output side: hold buffers between the port and its driving cell
proc driving_holds {net} {
  set holds {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {![regexp {^(hold|output)[0-9]+$} [$inst getName] -> kind]} { break }
    if {$kind eq "hold"} { lappend holds $inst }
    set net [[$inst findITerm A] getNet]
  }
  return $holds
}

set rows [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
  set bus [bus_of [$bterm getName]]
  if {![dict exists $rows $bus]} { dict set rows $bus [dict create holds 0 masters {} distance 0.0 sinks 0] }
  if {[$bterm getIoType] eq "INPUT"} {
    lassign [reached $net] cells hold_cells
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach cell $cells {
      lassign [$cell getLocation] x y
      dict with rows $bus {
        set distance [expr {$distance + (abs($x - $px) + abs($y - $py)) / $dbu}]
        incr sinks
      }
    }
  } else {
    set hold_cells [driving_holds $net]
  }
  foreach hold $hold_cells {
    dict with rows $bus {
      incr holds
      dict incr masters [[$hold getMaster] getName]
    }
  }
}

set total 0
puts [format "%-24s %7s %7s %9s  %s" bus holds sinks dist_um masters]
foreach bus [lsort [dict keys $rows]] {
  dict with rows $bus {
    if {$holds == 0} { continue }
    set mean [expr {$sinks ? $distance / $sinks : 0.0}]
    puts [format "%-24s %7d %7d %9.1f  %s" $bus $holds $sinks $mean $masters]
    incr total $holds
  }
}
puts "port_hold: $total hold buffers on port paths"
