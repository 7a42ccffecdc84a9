#!/usr/bin/env tclsh
# ============================================================================
# pin_order.tcl : the spare base takes release 1.0's pin order unchanged
# ============================================================================
# Usage: tclsh pin_order.tcl TOP.sv PACKAGE.sv OUTPUT, as the release's file
source [file join [file dirname [info script]] .. frogfish pin_order.tcl]
