#!/usr/bin/env tclsh
# ============================================================================
# eqcheck_job.tcl : library list, job file and port removal for eqcheck
# ============================================================================
# tclsh eqcheck_job.tcl libs TECH
# tclsh eqcheck_job.tcl job TOP LIBS CONSTANTS SETUP
# tclsh eqcheck_job.tcl strip IN OUT PORTS
# tclsh eqcheck_job.tcl hold IN OUT VALUE TECH REGISTERS
# tclsh eqcheck_job.tcl pair_job TOP LIBS CONSTANTS SETUP GOLDEN CANDIDATE

proc fail {message} {
  puts stderr "eqcheck_job: $message"
  exit 1
}

set command [lindex $argv 0]
switch -- $command {

  libs {
    # ---------------------------------------------------------------- SS cells, then macros
    # Every flavour is listed, since timing repair after placement brings SLVT.
    source [lindex $argv 1]
    set libs {}
    foreach vt $tech_vt_tags { lappend libs {*}$tech_liberty($vt,SS) }
    foreach macro [lsort [array names tech_macro_lib]] { lappend libs $tech_macro_lib($macro) }
    puts [join $libs " "]
  }

  job {
    # ---------------------------------------------------------------- job file
    lassign [lrange $argv 1 end] top libs constants setup
    source $setup
    puts "input_paths:"
    puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
    puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
    puts "verilog_design1_top: '$top'"
    puts "verilog_design2_top: '$top'"
    puts "liberty_files: \[[join [lmap lib $libs {format '%s' $lib}] {, }]\]"
    puts "mode: replace"
    puts "golden_x: free"
    puts "coarse_cells: true"
    puts "clock: \[[join [lmap clock $block_clocks {format '%s' $clock}] {, }]\]"
    # Two clocks: the pulse guard is off, and crossings are left to signoff
    puts "control_rule: off"
    if {[string trim $constants] ne ""} {
      puts "constants: $constants"
    }
    puts "hints: \['in/stages'\]"
    puts "threads: 4"
    puts "budget_wall_s: 3600"
    puts "report_json: report.json"
  }

  strip {
    # ---------------------------------------------------------------- outputs left out
    # A removed output stays in the netlist as a plain wire, so the cells
    # that drive it are still read.
    lassign [lrange $argv 1 end] in_file out_file ports
    set channel [open $in_file r]
    set text [read $channel]
    close $channel
    if {![regexp -indices {\mmodule\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
      fail "no module header in $in_file"
    }
    lassign $header first last
    set names [lmap name [split [string range $text $first $last] ,] {string trim $name}]
    foreach port $ports {
      set at [lsearch -exact $names $port]
      if {$at < 0} { fail "output $port not in the header of $in_file" }
      set names [lreplace $names $at $at]
      if {![regsub "\\moutput(\\s+\\\[\[^\\\]\]+\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
        fail "no output declaration of $port in $in_file"
      }
    }
    regexp -indices {\mmodule\s+\S+\s*\(([^;]*)\)\s*;} $text -> header
    lassign $header first last
    set text [string replace $text $first $last "\n    [join $names ",\n    "]"]
    set channel [open $out_file w]
    puts -nonewline $channel $text
    close $channel
  }

  hold {
    # ---------------------------------------------------------------- registers held
    # Each named scan flop is replaced by the set-up's tie cell on its QN
    # net, so that the register holds VALUE in every cycle.
    lassign [lrange $argv 1 end] in_file out_file value tech registers
    source $tech
    lassign [expr {$value ? $tech_tie_low : $tech_tie_high}] tie_cell tie_pin
    set channel [open $in_file r]
    set text [read $channel]
    close $channel
    foreach register $registers {
      # an escaped instance name ends at a space, a plain one before its pins
      set at [string first "\\$register " $text]
      if {$at < 0} { set at [string first " $register (" $text] }
      if {$at < 0} { fail "register $register not in $in_file" }
      set start [string last "\n" $text $at]
      set end [string first ";" $text $at]
      set instance [string range $text $start $end]
      if {![regexp {^\s*SDFH\w+\s} $instance]} { fail "register $register is no scan flop" }
      if {![regexp {\.QN\(([^)]+)\)} $instance -> net]} { fail "register $register has no QN" }
      set name "held_[regsub -all {[^A-Za-z0-9]} $register _]"
      set text [string replace $text $start $end "\n $tie_cell $name (.$tie_pin\($net\));"]
    }
    set channel [open $out_file w]
    puts -nonewline $channel $text
    close $channel
  }

  pair_job {
    # ---------------------------------------------------------------- job of two netlists
    # Register by register, from the first frame, with no synthesis hints
    lassign [lrange $argv 1 end] top libs constants setup golden candidate
    source $setup
    puts "input_paths: \['$golden', '$candidate'\]"
    puts "verilog_design1_top: '$top'"
    puts "verilog_design2_top: '$top'"
    puts "liberty_files: \[[join [lmap lib $libs {format '%s' $lib}] {, }]\]"
    puts "registers: paired"
    puts "clock: \[[join [lmap clock $block_clocks {format '%s' $clock}] {, }]\]"
    puts "control_rule: off"
    puts "constants: $constants"
    puts "threads: 4"
    puts "budget_wall_s: 3600"
    puts "report_json: report.json"
  }

  default {
    fail "unknown command '$command'"
  }
}
