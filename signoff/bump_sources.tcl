#!/usr/bin/env tclsh
# ============================================================================
# bump_sources.tcl : supply feed points under the assumed bump map
# ============================================================================
# Usage: tclsh bump_sources.tcl CORE_WIDTH CORE_HEIGHT [CORE_MARGIN]
# Prints the [power] sources for signoff/frogfish.toml, in die coordinates.

if {[llength $argv] < 2} {
  puts stderr "usage: bump_sources.tcl CORE_WIDTH CORE_HEIGHT \[CORE_MARGIN\]"
  exit 1
}
lassign $argv core_width core_height core_margin
if {$core_margin eq ""} { set core_margin 1.08 }
foreach value [list $core_width $core_height $core_margin] {
  if {![string is double -strict $value] || $value < 0} {
    puts stderr "bump_sources: '$value' is no size in um"
    exit 1
  }
}

# ---------------------------------------------------------------- bump map
# Each rail's bumps stand on a 50 um grid with 16 um pads, and the rails are
# offset by half a pitch in both directions.
set bump_pitch 50.0
set pad_size   16.0
set first(VDD) {12.5 12.5}
set first(VSS) {37.5 37.5}

# ---------------------------------------------------------------- M9 straps
# Vertical straps 1.6 um wide, each rail on a 50/7 um pitch and the rails
# interleaved at half that pitch, so three straps of a rail lie under each
# of its pads. A VDD strap is centred on every VDD bump column.
set strap_pitch [expr {$bump_pitch / 7.0}]
set strap_width 1.6

# Feed points sit on each strap of the pad's own rail, at its centre and
# 6 um above and below, all inside the pad.
set point_offsets {-6.0 0.0 6.0}

set low_x  [expr {$core_margin + $strap_width}]
set high_x [expr {$core_margin + $core_width - $strap_width}]
set low_y  [expr {$core_margin + 1.0}]
set high_y [expr {$core_margin + $core_height - 1.0}]

proc inside {x y} {
  global low_x high_x low_y high_y
  expr {$x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y}
}

puts "\[power\]"
foreach net {VDD VSS} {
  lassign $first($net) start_x start_y
  set points {}
  set bumps 0
  for {set bump_x $start_x} {$bump_x < $core_margin + $core_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $start_y} {$bump_y < $core_margin + $core_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      set found 0
      foreach step {-1 0 1} {
        set x [expr {$bump_x + $step * $strap_pitch}]
        foreach offset $point_offsets {
          set y [expr {$bump_y + $offset}]
          if {[inside $x $y]} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
            incr found
          }
        }
      }
      if {$found} { incr bumps }
    }
  }
  if {!$bumps} {
    puts stderr "bump_sources: no $net bump over the core"
    exit 1
  }
  puts "# $net: $bumps bumps, [llength $points] feed points"
  puts "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
