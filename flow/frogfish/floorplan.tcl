# ============================================================================
# floorplan.tcl : Frogfish-FTQ macro arrangement, channels and pin spans
# ============================================================================
# Sourced by the floorplan stage once the rows exist. Every macro keeps its
# signal pins on its west edge in R0, so MY turns the pins to the east.

set counter_channel 8.0
set queue_channel   5.0
# The lowest pin of a BTB macro lies 0.048 um above its edge, too near the
# M4 obstruction of an abutting macro, so stacked ways stand apart.
set btb_stack_gap   0.96
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set core [[ord::get_db_block] getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ---------------------------------------------------------------- queries
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The thread of a queue macro is the index in its hierarchical name that
# takes four values, two macros each.
proc queue_macros_by_thread {insts} {
  set numbers [lmap inst $insts {regexp -all -inline {\d+} [$inst getName]}]
  set depth [tcl::mathfunc::min {*}[lmap list $numbers {llength $list}]]
  for {set position 0} {$position < $depth} {incr position} {
    set values [lmap list $numbers {lindex $list $position}]
    set distinct [lsort -integer -unique $values]
    if {[llength $distinct] != 4} { continue }
    set counts [lmap value $distinct {llength [lsearch -all $values $value]}]
    if {[lsort -unique $counts] ne "2"} { continue }
    set threads {}
    foreach value $distinct {
      set pair {}
      foreach inst $insts thread_value $values {
        if {$thread_value == $value} { lappend pair $inst }
      }
      lappend threads [lsort -command low_half_first $pair]
    }
    return $threads
  }
  error "floorplan: cannot tell the threads of the queue macros apart: [lmap inst $insts {$inst getName}]"
}

proc low_half_first {a b} {
  set low_a [regexp -nocase {lo|low} [$a getName]]
  set low_b [regexp -nocase {lo|low} [$b getName]]
  if {$low_a != $low_b} { return [expr {$low_b - $low_a}] }
  set names [list [$a getName] [$b getName]]
  return [expr {[lsort -dictionary $names] eq $names ? -1 : 1}]
}

# ---------------------------------------------------------------- placement
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc put_macro {inst x y orientation} {
  global macro_halo dbu
  set x [format %.3f [snap $x 0.001]]
  set y [format %.3f [snap $y 0.001]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "floorplan: %-40s %-18s %s at %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] $orientation $x $y]
}

set channel_boxes {}

# ---------------------------------------------------------------- masters by role
# A level with other memories names its masters in its settings
if {![info exists macro_roles]} {
  set macro_roles {counter fakeram_256x128 btb fakeram_256x64 queue fakeregfile_64x64}
}

# ---------------------------------------------------------------- counter columns
# Full height columns on the west and east edges, flush north, pins inward.
lassign [macros_of [dict get $macro_roles counter]] counter_west counter_east
lassign [macro_size $counter_west] counter_w counter_h
put_macro $counter_west $core_lx [expr {$core_uy - $counter_h}] MY
put_macro $counter_east [expr {$core_ux - $counter_w}] [expr {$core_uy - $counter_h}] R0

# ---------------------------------------------------------------- BTB columns
# Two ways above two, inboard of each counter column behind a routing channel.
lassign [macros_of [dict get $macro_roles btb]] way0 way1 way2 way3
lassign [macro_size $way0] btb_w btb_h
set btb_west_x [expr {$core_lx + $counter_w + $counter_channel}]
set btb_east_x [expr {$core_ux - $counter_w - $counter_channel - $btb_w}]
set btb_lower_y [expr {$core_uy - 2 * $btb_h - $btb_stack_gap}]
put_macro $way0 $btb_west_x [expr {$core_uy - $btb_h}] MY
put_macro $way1 $btb_west_x $btb_lower_y MY
put_macro $way2 $btb_east_x [expr {$core_uy - $btb_h}] R0
put_macro $way3 $btb_east_x $btb_lower_y R0
lappend channel_boxes \
  [list [expr {$core_lx + $counter_w}] [expr {$core_uy - $counter_h}] $btb_west_x $core_uy] \
  [list [expr {$btb_east_x + $btb_w}] [expr {$core_uy - $counter_h}] [expr {$core_ux - $counter_w}] $core_uy]

# ---------------------------------------------------------------- queue row
# One pair of macros a thread, west to east, both pin edges facing the
# thread's own channel, and neighbouring threads back to back. The BTB
# columns reach below the row, so the row is centred between them, and the
# gap on either side serves the lower ways' pins. The row keeps the tap
# distance from the south edge, on the M4 track step.
set queue_threads [queue_macros_by_thread [macros_of [dict get $macro_roles queue]]]
lassign [macro_size [lindex $queue_threads 0 0]] queue_w queue_h
set group_w    [expr {2 * $queue_w + $queue_channel}]
set row_w      [expr {4 * $group_w}]
set row_span_x [list [expr {$btb_west_x + $btb_w}] $btb_east_x]
set row_side   [expr {([lindex $row_span_x 1] - [lindex $row_span_x 0] - $row_w) / 2.0}]
set queue_x [snap [expr {[lindex $row_span_x 0] + $row_side}] 0.054]

# A level may hold the row on a grid of its own, so that its pin edges
# keep their place against the power straps and routing tracks.
if {[info exists queue_row_grid]} {
  lassign $queue_row_grid grid_pitch grid_offset
  set steps [expr {round(($queue_x - $core_lx - $grid_offset) / $grid_pitch)}]
  set queue_x [expr {$core_lx + $grid_offset + $steps * $grid_pitch}]
}
set side_west [expr {$queue_x - [lindex $row_span_x 0]}]
set side_east [expr {[lindex $row_span_x 1] - $queue_x - $row_w}]
puts [format "floorplan: queue row %.3f um wide between BTB columns %.3f um apart, %.3f um west and %.3f um east" \
  $row_w [expr {[lindex $row_span_x 1] - [lindex $row_span_x 0]}] $side_west $side_east]

# Each side gap holds two halos and 1 um between them for the lower ways'
# pin wires. Release 1.0 routed clean with 1.09 um.
if {min($side_west, $side_east) < 2 * $macro_halo + 1.0} {
  error "floorplan: queue row does not fit between the BTB columns ($side_west and $side_east um)"
}
set queue_y [expr {ceil(($core_ly + $macro_edge_gap) / 0.048 - 1e-9) * 0.048}]

# The row may rise beside the lower ways over at most half their height,
# so that most of their pins face the side gaps and the middle band, and
# must stay clear of the upper ways.
set queue_top [expr {$queue_y + $queue_h}]
set upper_ways_y [expr {$core_uy - $btb_h}]
set beside_ways [expr {$queue_top - $btb_lower_y}]
puts [format "floorplan: queue row %.3f to %.3f um, %.3f um beside the lower ways, upper ways from %.3f um, middle band %.3f um" \
  [expr {$queue_y - $core_ly}] [expr {$queue_top - $core_ly}] $beside_ways \
  [expr {$upper_ways_y - $core_ly}] [expr {$core_uy - $queue_top}]]
if {$beside_ways > $btb_h / 2.0 || $queue_top > $upper_ways_y - 2 * $macro_halo} {
  error "floorplan: queue row too tall for the middle band ([format %.3f $beside_ways] um beside the lower ways)"
}
lappend channel_boxes \
  [list [lindex $row_span_x 0] $queue_y $queue_x [expr {$queue_y + $queue_h}]] \
  [list [expr {$queue_x + $row_w}] $queue_y [lindex $row_span_x 1] [expr {$queue_y + $queue_h}]]
foreach pair $queue_threads {
  lassign $pair queue_low queue_high
  put_macro $queue_low $queue_x $queue_y MY
  set channel_x [expr {$queue_x + $queue_w}]
  put_macro $queue_high [expr {$channel_x + $queue_channel}] $queue_y R0
  lappend channel_boxes [list $channel_x $queue_y [expr {$channel_x + $queue_channel}] [expr {$queue_y + $queue_h}]]
  set queue_x [expr {$queue_x + $group_w}]
}

# ---------------------------------------------------------------- channels
# Soft blockages keep the global placer out of the channels, and leave room
# for repair buffers.
foreach box $channel_boxes {
  create_blockage -region $box -soft
}

# ---------------------------------------------------------------- pin spans
# South pins use the whole edge, and north pins stay between the BTB columns.
set pin_span(south) [list [expr {$core_lx + 2.0}] [expr {$core_ux - 2.0}]]
set pin_span(north) [list [expr {$btb_west_x + $btb_w + 2.0}] [expr {$btb_east_x - 2.0}]]
