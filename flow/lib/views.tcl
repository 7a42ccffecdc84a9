# ============================================================================
# views.tcl : abstract LEF and per-corner Liberty of the final block
# ============================================================================

source [file dirname [info script]]/setup.tcl
set view     $::env(LAYOUT_VIEW)
set final_db $run_dir/6_final.odb

# ---------------------------------------------------------------- abstract LEF
# The grid gives the supply pins its M9 straps only. The M8 straps are added
# to them here, in this session alone, so that the top can join the mesh on
# either layer. Every layer in use is blocked over the whole block.
if {$view eq "lef"} {
  read_physical
  read_db $final_db
  set block [ord::get_db_block]
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach supply {VDD VSS} {
    set pin [lindex [[$block findBTerm $supply] getBPins] 0]
    set straps 0
    foreach wire [[$block findNet $supply] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} { continue }
        odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    puts "views: $straps M8 straps added to the $supply pin"
    if {!$straps} { error "views: no M8 strap on $supply" }
  }
  write_abstract_lef -bloat_occupied_layers $run_dir/$design_name.lef
  exit
}

# ---------------------------------------------------------------- view check
# Reads the written views back in a fresh session, as the top will, and
# prints PASS or FAIL for each rule. Exits 1 on any FAIL, also on a view
# that cannot be read.
if {$view eq "check"} {
  set views_dir [expr {[info exists ::env(LAYOUT_VIEWS)] ? $::env(LAYOUT_VIEWS) : $run_dir}]
  set failures 0
  proc rule {name passed detail} {
    global failures
    puts [format "%s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr failures }
  }

  # The views' constraints name every port of the block, and the wrapper
  # has a few, so only their create_clock commands are run, with the
  # variables that they use and the files that they source.
  proc read_sdc_clocks {path {top 1}} {
    set outer [info script]
    info script $path
    set stream [open $path]
    set command ""
    foreach line [split [read $stream] \n] {
      append command $line \n
      if {![info complete $command]} { continue }
      if {[regexp {^\s*(create_clock|set)\s} $command]} { uplevel #0 $command }
      if {[regexp {^\s*source\s+(.*\S)\s*$} $command -> argument]} {
        read_sdc_clocks [uplevel #0 [list subst $argument]] 0
      }
      set command ""
    }
    close $stream
    info script $outer
    if {$top && ![llength [all_clocks]]} { error "views: no create_clock in $path" }
  }

  # ---------------------------------------------------------------- netlist ports
  # The header as write_verilog gives it: the port list, then one
  # declaration a line up to the first blank line
  set stream [open $::env(LAYOUT_NETLIST)]
  set lines [split [read $stream] \n]
  close $stream
  set first [lsearch -regexp $lines "^module $design_name \\("]
  set ports {}
  set bits {}
  set direction [dict create]
  set unparsed 0
  set in_list 1
  foreach line [lrange $lines [expr {$first < 0 ? [llength $lines] : $first}] end] {
    if {$in_list} {
      regsub "^module $design_name \\(" $line {} line
      set in_list [expr {![regsub {\);\s*$} $line {} line]}]
      lappend ports {*}[lmap name [split $line ,] {expr {[string trim $name] eq "" ? [continue] : [string trim $name]}}]
      continue
    }
    if {[string trim $line] eq ""} { break }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);\s*$} $line \
            -> kind msb lsb name]} {
      incr unparsed
      continue
    }
    if {$msb eq ""} {
      lappend bits $name
      dict set direction $name $kind
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend bits "$name\[$bit\]"
      dict set direction "$name\[$bit\]" $kind
    }
  }
  set header_ok [expr {$first >= 0 && !$in_list}]
  set declared [lsort -unique [lmap bit $bits {regsub {\[\d+\]$} $bit {}}]]
  rule netlist_ports [expr {$header_ok && !$unparsed && [llength $bits] &&
                            $declared eq [lsort -unique $ports]}] \
    "[llength $ports] ports, [llength $bits] bits, $unparsed lines unparsed in $::env(LAYOUT_NETLIST)"

  # ---------------------------------------------------------------- LEF
  read_lef $tech_technology_lef
  set lef_file $views_dir/$design_name.lef
  if {[catch {read_lef $lef_file} message]} {
    rule lef_read 0 "$lef_file: $message"
  }
  set master [[ord::get_db] findMaster $design_name]
  rule lef_macro [expr {$master ne "NULL"}] "macro $design_name in $lef_file"
  set lef_pins {}
  if {$master ne "NULL"} {
    foreach term [$master getMTerms] {
      if {[llength [$term getMPins]]} { lappend lef_pins [$term getName] }
    }
  }
  set missing [lmap bit $bits {expr {$bit in $lef_pins ? [continue] : $bit}}]
  rule lef_pins [expr {[llength $bits] && ![llength $missing]}] \
    "[llength $missing] of [llength $bits] port bits without a pin [lrange $missing 0 4]"

  # Each supply needs its straps on M8 and M9
  foreach supply {VDD VSS} {
    set layers {}
    set term [expr {$master ne "NULL" ? [$master findMTerm $supply] : "NULL"}]
    if {$term ne "NULL"} {
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
      }
    }
    set layers [lsort -unique $layers]
    rule lef_supply_$supply [expr {"M8" in $layers && "M9" in $layers}] "pin layers: $layers"
  }

  # ---------------------------------------------------------------- Liberty
  define_corners {*}$corner_names
  set readable {}
  foreach corner $corner_names {
    set lib_file $views_dir/${design_name}_$corner.lib
    if {[catch {read_liberty -corner $corner $lib_file} message]} {
      rule lib_read_$corner 0 "$lib_file: $message"
      continue
    }
    set cell [get_lib_cells -quiet ${design_name}_$corner/$design_name]
    rule lib_cell_$corner [expr {[llength $cell] == 1}] "cell ${design_name}_$corner/$design_name"
    if {[llength $cell] != 1} { continue }
    lappend readable $corner

    set missing [lmap bit $bits {expr {[$cell find_liberty_port $bit] ne "NULL" ? [continue] : $bit}}]
    rule lib_pins_$corner [expr {[llength $bits] && ![llength $missing]}] \
      "[llength $missing] of [llength $bits] port bits without a pin [lrange $missing 0 4]"

    # Every clock needs input checks and clocked outputs
    set count [dict create]
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set from] eq "NULL"} { continue }
      dict incr count "[[$arc_set from] name],[$arc_set role]"
    }
    foreach clock $block_clocks {
      set checks  [expr {[dict exists $count $clock,setup] ? [dict get $count $clock,setup] : 0}]
      set outputs [expr {[dict exists $count "$clock,Reg Clk to Q"] ? [dict get $count "$clock,Reg Clk to Q"] : 0}]
      rule clock_arcs_${corner}_$clock [expr {$checks && $outputs}] \
        "$checks setup checks, $outputs clocked outputs"
    }
  }

  # ---------------------------------------------------------------- figures
  # A wrapper holds one instance of the block with its clocks and the two
  # ports of the figures, and 5 fF on the output. The clocks are those of
  # the views' constraints, propagated, as at a top after its tree. With
  # ideal clocks the reader takes the block's clock tree paths out of every
  # arc.
  set probes [concat $block_clocks [list $view_check_output $view_check_input]]
  set figures [dict create]
  set usable [expr {[llength $readable] == [llength $corner_names] && $master ne "NULL"}]
  foreach probe $probes {
    if {$probe ni $lef_pins || $probe ni $bits} { set usable 0 }
  }
  if {$usable} {
    set wrapper $run_dir/${design_name}_views_check.v
    set stream [open $wrapper w]
    puts $stream "module ${design_name}_views_check ([join $probes {, }]);"
    foreach probe $probes { puts $stream "  [dict get $direction $probe] $probe;" }
    puts $stream "  $design_name u_block ([join [lmap probe $probes {format .%s(%s) $probe $probe}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${design_name}_views_check
    read_sdc_clocks $::env(LAYOUT_SDC)
    set period [get_property [get_clocks $view_check_clock] period]
    set_propagated_clock [all_clocks]
    set_load 5 [get_ports $view_check_output]
    set_output_delay 0 -clock $view_check_clock [get_ports $view_check_output]
    set_input_delay  0 -clock $view_check_clock [get_ports $view_check_input]
    foreach corner $corner_names {
      foreach {name port delay} [list output $view_check_output max hold_out $view_check_output min \
                                      setup $view_check_input max hold $view_check_input min] {
        set direction_option [expr {$name in {output hold_out} ? "-to" : "-from"}]
        set path [find_timing_paths -corner $corner -path_delay $delay $direction_option [get_ports $port]]
        if {![llength $path]} { continue }
        set slack [get_property $path slack]
        switch $name {
          output   { dict set figures $corner,clock_to_output     [expr {$period - $slack}] }
          hold_out { dict set figures $corner,clock_to_output_min $slack }
          setup    { dict set figures $corner,setup               [expr {$period - $slack}] }
          hold     { dict set figures $corner,hold                [expr {-$slack}] }
        }
      }
      foreach key {clock_to_output clock_to_output_min setup hold} {
        if {[dict exists $figures $corner,$key]} {
          puts [format "view  %-6s %-20s %8.1f ps" $corner $key [dict get $figures $corner,$key]]
        }
      }
    }
  }
  set known [expr {[dict exists $figures slow,clock_to_output] && [dict exists $figures fast,clock_to_output]}]
  rule corner_order [expr {$known && [dict get $figures slow,clock_to_output] > [dict get $figures fast,clock_to_output]}] \
    [expr {$known ? [format "%s clock to output %.1f ps slow, %.1f ps fast" $view_check_output \
                       [dict get $figures slow,clock_to_output] [dict get $figures fast,clock_to_output]] \
                  : "$view_check_output clock to output not timed in both views"}]

  puts [format "%s  %-22s %d failed" [expr {$failures ? "FAIL" : "PASS"}] check_views $failures]
  exit [expr {$failures ? 1 : 0}]
}

if {$view ni $corner_names} {
  error "views: LAYOUT_VIEW is '$view', expected lef, check or one of $corner_names"
}

# ---------------------------------------------------------------- libraries
# One corner a session. With several loaded, the model writer merges the
# outputs' arrivals over all of them, and the fast view gets the slow
# clock-to-output.
read_physical
define_corners $view
foreach vt $tech_vt_tags {
  foreach lib $tech_liberty($vt,$corner_tag($view)) { read_liberty -corner $view $lib }
}
foreach macro [lsort [array names tech_macro_lib]] {
  read_liberty -corner $view $tech_macro_lib($macro)
}

# ---------------------------------------------------------------- design and constraints
read_db $final_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
# The kit's rules hold one model, so the hand-off extraction
# (flow/lib/extract.tcl) serves both corners.
read_spef -corner $view $run_dir/6_final.spef

# ---------------------------------------------------------------- model
write_timing_model -corner $view -library_name ${design_name}_$view \
  $run_dir/${design_name}_$view.lib

# ---------------------------------------------------------------- flat figures
# The same two ports timed flat, for comparison with the check's figures
set report $run_dir/${design_name}_$view.flat
set_load 5 [get_ports $view_check_output]
set_output_delay 0 -clock $view_check_clock [get_ports $view_check_output]
set_input_delay  0 -clock $view_check_clock [get_ports $view_check_input]
report_clock_latency > $report
report_checks -path_delay max -to [get_ports $view_check_output] -format end >> $report
report_checks -path_delay min -to [get_ports $view_check_output] -format end >> $report
report_checks -path_delay max -from [get_ports $view_check_input] -format end >> $report
report_checks -path_delay min -from [get_ports $view_check_input] -format end >> $report
