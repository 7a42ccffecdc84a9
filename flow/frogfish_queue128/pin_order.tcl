#!/usr/bin/env tclsh
# ============================================================================
# pin_order.tcl : pin order of the 128-entry queue derivative from its pin plan
# ============================================================================
# Usage: tclsh pin_order.tcl TOP.sv PACKAGE.sv OUTPUT
set settings_file [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib pin_order.tcl]
