#!/usr/bin/env tclsh
# ============================================================================
# count_cells.tcl : instance counts and LEF area of a netlist
# ============================================================================
# Usage: tclsh count_cells.tcl FOOTPRINTS NETLIST [UTILIZATION ASPECT]
# FOOTPRINTS is footprints.tsv from make_tech.tcl. Prints name-value lines.

package require Tcl 8.6

proc fail {message} {
  puts stderr "count_cells: $message"
  exit 1
}

lassign $argv footprint_file netlist utilization aspect
if {$netlist eq ""} { fail "usage: count_cells.tcl FOOTPRINTS NETLIST \[UTILIZATION ASPECT\]" }
if {$utilization eq ""} { set utilization 0.53 }
if {$aspect eq ""} { set aspect 1.6 }

# ---------------------------------------------------------------- footprints
set channel [open $footprint_file r]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] cell width height area
  set footprint($cell) $area
}
close $channel

# ---------------------------------------------------------------- instances
# A gate-level netlist has one instance a statement: MASTER NAME ( ... );
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp {\mmodule\M} $text]} { fail "$netlist holds no module" }

foreach name {instances macros registers async_registers clock_gates slvt} { set count($name) 0 }
set cell_area 0.0
set macro_area 0.0
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
  if {$master in {module input output inout wire assign}} continue
  if {![info exists footprint($master)]} { fail "no LEF footprint for $master" }
  incr count(instances)
  if {[string match fake* $master]} {
    incr count(macros)
    set macro_area [expr {$macro_area + $footprint($master)}]
    continue
  }
  set cell_area [expr {$cell_area + $footprint($master)}]
  switch -glob -- $master {
    DFFASR* { incr count(async_registers) }
    DFF* - SDF* { incr count(registers) }
    ICG* { incr count(clock_gates) }
  }
  if {[string match *_ASAP7_75t_SL $master]} { incr count(slvt) }
}
if {!$count(instances)} { fail "no instance found in $netlist" }

# ---------------------------------------------------------------- outline
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]

puts "instances\t$count(instances)"
puts "macros\t$count(macros)"
puts "cell_instances\t[expr {$count(instances) - $count(macros)}]"
puts "registers\t$count(registers)"
puts "async_registers\t$count(async_registers)"
puts "clock_gates\t$count(clock_gates)"
puts "slvt_instances\t$count(slvt)"
puts "slvt_pct\t[format %.1f [expr {100.0 * $count(slvt) / $count(instances)}]]"
puts "cell_area_um2\t[format %.1f $cell_area]"
puts "macro_area_um2\t[format %.1f $macro_area]"
puts "core_area_um2\t[format %.0f $core_area]"
puts "core_width_um\t[format %.1f $core_width]"
puts "core_height_um\t[format %.1f $core_height]"
