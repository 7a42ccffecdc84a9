#!/usr/bin/env tclsh
# ============================================================================
# make_tech.tcl : writes the ASAP7 technology set-up from the kit
# ============================================================================
# Usage: tclsh make_tech.tcl PLATFORM_DIR OUT_DIR [name=value ...]
# A name=value word replaces one of the cell choices below, for trials, or
# the list of macro masters.

package require Tcl 8.6

proc fail {message} {
  puts stderr "make_tech: $message"
  exit 1
}

if {[llength $argv] < 2} {
  fail "usage: make_tech.tcl PLATFORM_DIR OUT_DIR \[name=value ...\]"
}
lassign $argv platform_dir out_dir
set platform_dir [file normalize $platform_dir]
set out_dir      [file normalize $out_dir]

# ============================================================================
# Project choices
# ============================================================================

# ---------------------------------------------------------------- threshold flavours
set vt_tags  {R L SL}
set corners  {SS TT FF}

# ---------------------------------------------------------------- cells by role
# The clock tree is LVT to keep its insertion delay down at SS. Hold buffers
# are RVT, since delay is their purpose and the kit's *xp* bar removes the
# HB delay cells.
set choice(clock_gate)        ICGx1_ASAP7_75t_R
set choice(cts_buffers)       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set choice(cts_root_buffer)   BUFx12_ASAP7_75t_L
set choice(hold_buffer)       BUFx2_ASAP7_75t_R
set choice(tie_high)          {TIEHIx1_ASAP7_75t_R H}
set choice(tie_low)           {TIELOx1_ASAP7_75t_R L}
set choice(tap_cell)          TAPCELL_ASAP7_75t_R
set choice(fill_stems)        {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set choice(port_driver)       BUFx4_ASAP7_75t_R
set choice(slvt_cap_pct)      28

# ---------------------------------------------------------------- bars added to the kit's
# Each entry is a pattern and the reason it is barred.
set project_bars {
  DFFHQx4_ASAP7_75t_*  "Q output, and the scan flops have QN only"
  DFFLQx4_ASAP7_75t_*  "Q output, and the scan flops have QN only"
  DHLx*_ASAP7_75t_*    "the netlist holds no latch"
  DLLx*_ASAP7_75t_*    "the netlist holds no latch"
  FAx1_ASAP7_75t_*     "slow at SS, adders are built from gates"
}

# ---------------------------------------------------------------- macro masters
# A level with other memories names its own, as macro_masters=A,B,C
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}

foreach word [lrange $argv 2 end] {
  if {[regexp {^macro_masters=(.+)$} $word -> value]} {
    set macro_masters [split $value ,]
    continue
  }
  if {![regexp {^([a-z_]+)=(.*)$} $word -> name value] || ![info exists choice($name)]} {
    fail "unknown setting '$word'"
  }
  set choice($name) $value
}

# ============================================================================
# Kit files
# ============================================================================

proc require_file {path} {
  if {![file isfile $path]} { fail "missing kit file $path" }
  return $path
}

proc read_text {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} { zlib push gunzip $channel }
  set text [read $channel]
  close $channel
  return $text
}

set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set technology_lef [require_file $lef_dir/asap7_tech_1x_201209.lef]

foreach vt $vt_tags {
  set cell_lef($vt) [require_file $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  foreach corner $corners {
    set liberty($vt,$corner) [list \
      [require_file $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz] \
      [require_file $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz] \
      [require_file $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz] \
      [require_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] \
      [require_file $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]]
  }
}

foreach macro $macro_masters {
  set macro_lef($macro) [require_file $lef_dir/$macro.lef]
  set macro_lib($macro) [require_file $lib_dir/$macro.lib]
}

# ---------------------------------------------------------------- LEF footprints
set lef_cells {}
foreach vt $vt_tags {
  set name ""
  foreach line [split [read_text $cell_lef($vt)] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      lappend lef_cells $name
    } elseif {$name ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      set footprint($name) [list $width $height]
    }
  }
}
foreach macro $macro_masters {
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read_text $macro_lef($macro)] -> width height]} {
    fail "no SIZE in $macro_lef($macro)"
  }
  set footprint($macro) [list $width $height]
}

# ---------------------------------------------------------------- Liberty cells
foreach key [array names liberty] {
  lassign [split $key ,] vt corner
  foreach path $liberty($key) {
    foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
      set timed($cell,$corner) 1
      set text_of($cell) $path
    }
  }
}

# ---------------------------------------------------------------- kit bars
set kit_config [read_text [require_file $platform_dir/config.mk]]
set kit_bars {}
foreach {match words} [regexp -all -inline -line {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $kit_config] {
  lappend kit_bars {*}$words
}
if {![llength $kit_bars]} { fail "no DONT_USE_CELLS in $platform_dir/config.mk" }

# ============================================================================
# Checks
# ============================================================================

set bar_patterns $kit_bars
foreach {pattern reason} $project_bars { lappend bar_patterns $pattern }

set dont_use {}
foreach pattern $bar_patterns {
  set matched [lsearch -all -inline -glob $lef_cells $pattern]
  if {![llength $matched]} { fail "don't-use pattern $pattern matches no cell of the kit" }
  lappend dont_use {*}$matched
}
set dont_use [lsort -unique $dont_use]

proc require_cell {role cell {barred_ok 0}} {
  global lef_cells dont_use
  if {$cell ni $lef_cells} { fail "$role cell $cell is not in the kit's LEF" }
  if {!$barred_ok && $cell in $dont_use} { fail "$role cell $cell is on the don't-use list" }
}

proc require_timed {role cell} {
  global timed corners
  foreach corner $corners {
    if {![info exists timed($cell,$corner)]} { fail "$role cell $cell has no $corner Liberty" }
  }
}

# The clock gate is barred from inference by the kit's ICG* bar and is only
# ever instantiated, so it may stand on the list.
require_cell clock_gate $choice(clock_gate) 1
require_timed clock_gate $choice(clock_gate)
set text [read_text $text_of($choice(clock_gate))]
set start [string first "cell ($choice(clock_gate))" $text]
set end [string first "\n  cell (" $text $start+1]
if {$end < 0} { set end end }
set group [string range $text $start $end]
if {![regexp {clock_gating_integrated_cell\s*:\s*latch_posedge} $group]} {
  fail "clock gate $choice(clock_gate) is no integrated clock gate"
}
foreach pin {CLK ENA SE GCLK} {
  if {![regexp "pin \\($pin\\)" $group]} { fail "clock gate $choice(clock_gate) has no pin $pin" }
}
foreach cell $choice(cts_buffers) {
  require_cell cts_buffer $cell
  require_timed cts_buffer $cell
}
foreach role {cts_root_buffer hold_buffer port_driver} {
  require_cell $role $choice($role)
  require_timed $role $choice($role)
}
if {$choice(cts_root_buffer) ni $choice(cts_buffers)} {
  fail "the clock-tree root buffer is not among the clock-tree buffers"
}
foreach role {tie_high tie_low} {
  set cell [lindex $choice($role) 0]
  require_cell $role $cell
  require_timed $role $cell
}
require_cell tap_cell $choice(tap_cell)

# Fill cells are placed by name, so the kit's *xp* bar does not stop them.
set fill_cells {}
foreach vt $vt_tags {
  foreach stem $choice(fill_stems) {
    set cell ${stem}_ASAP7_75t_$vt
    require_cell fill $cell 1
    lappend fill_cells $cell
  }
}

if {![string is integer -strict $choice(slvt_cap_pct)] || $choice(slvt_cap_pct) < 0 || $choice(slvt_cap_pct) > 28} {
  fail "the SLVT cap must be a whole percentage no higher than the specification's 28"
}

# ============================================================================
# Output
# ============================================================================

proc tcl_list {values} {
  if {![llength $values]} { return "{}" }
  return "\[list \\\n    [join [lmap value $values {list $value}] " \\\n    "]\]"
}

file mkdir $out_dir

set lines {}
lappend lines "# ============================================================================"
lappend lines "# tech.tcl : ASAP7 cells, libraries and caps for every stage"
lappend lines "# ============================================================================"
lappend lines "# Generated by flow/tech/make_tech.tcl from $platform_dir. Do not edit."
lappend lines ""
lappend lines "# ---------------------------------------------------------------- kit"
lappend lines "set tech_platform_dir      [list $platform_dir]"
lappend lines "set tech_technology_lef    [list $technology_lef]"
lappend lines "set tech_vt_tags           [list $vt_tags]"
foreach vt $vt_tags {
  lappend lines "set tech_cell_lef($vt)      [list $cell_lef($vt)]"
}
foreach macro $macro_masters {
  lappend lines "set tech_macro_lef($macro) [list $macro_lef($macro)]"
  lappend lines "set tech_macro_lib($macro) [list $macro_lib($macro)]"
}
lappend lines ""
lappend lines "# ---------------------------------------------------------------- Liberty by flavour and corner"
foreach vt $vt_tags {
  foreach corner $corners {
    lappend lines "set tech_liberty($vt,$corner) [tcl_list $liberty($vt,$corner)]"
  }
}
lappend lines ""
lappend lines "# ---------------------------------------------------------------- don't use"
lappend lines "# Kit bars: $kit_bars"
foreach {pattern reason} $project_bars {
  lappend lines "# $pattern: $reason"
}
lappend lines "set tech_dont_use_patterns [list $bar_patterns]"
lappend lines "set tech_dont_use [tcl_list $dont_use]"
lappend lines ""
lappend lines "# ---------------------------------------------------------------- cells by role"
lappend lines "set tech_clock_gate        [list $choice(clock_gate)]"
lappend lines "set tech_clock_gate_pins   {clock CLK enable ENA test SE gated GCLK}"
lappend lines "set tech_cts_buffers       [list $choice(cts_buffers)]"
lappend lines "set tech_cts_root_buffer   [list $choice(cts_root_buffer)]"
lappend lines "set tech_hold_buffer       [list $choice(hold_buffer)]"
lappend lines "set tech_tie_high          [list $choice(tie_high)]"
lappend lines "set tech_tie_low           [list $choice(tie_low)]"
lappend lines "set tech_tap_cell          [list $choice(tap_cell)]"
lappend lines "set tech_fill_cells        [tcl_list $fill_cells]"
lappend lines "set tech_port_driver       [list $choice(port_driver)]"
lappend lines ""
lappend lines "# ---------------------------------------------------------------- threshold caps"
lappend lines "# Share of all instances, in percent, that may be SLVT cells"
lappend lines "set tech_slvt_cap_pct      $choice(slvt_cap_pct)"
lappend lines "set tech_slvt_pattern      *_ASAP7_75t_SL"

set partial $out_dir/tech.tcl.partial
set channel [open $partial w]
puts $channel [join $lines \n]
close $channel

# ---------------------------------------------------------------- lists
set channel [open $out_dir/dont_use.txt w]
puts $channel [join $dont_use \n]
close $channel

set channel [open $out_dir/footprints.tsv w]
puts $channel "cell\twidth_um\theight_um\tarea_um2"
foreach cell [lsort [array names footprint]] {
  lassign $footprint($cell) width height
  puts $channel [format "%s\t%s\t%s\t%.6f" $cell $width $height [expr {$width * $height}]]
}
close $channel

file rename -force $partial $out_dir/tech.tcl
puts "make_tech: [llength $dont_use] cells barred, [llength $fill_cells] fill cells, wrote $out_dir/tech.tcl"
