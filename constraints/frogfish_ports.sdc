# ============================================================================
# frogfish_ports.sdc : port budgets, drivers, resets and derates
# ============================================================================
# Sourced by each mode's file after its clocks and case analysis.

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Budgets count from the mean clock arrival at the registers, so the words
# for each clock are taken once drivers and loads are in place.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# The layout flow sets port_hold_margin so that its hold repair keeps that
# much more in hand on port paths, whose long port wires its estimates read
# least exactly. Sign-off leaves it unset and times the budgets as given.
if {![info exists ::port_hold_margin]} { set ::port_hold_margin 0 }

proc frogfish_port_budget {outside budget inputs outputs} {
  set hold_window [expr {-$::port_hold_margin}]
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $budget       $inputs
    set_input_delay  {*}$outside -min $hold_window  $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget       $outputs
    set_output_delay {*}$outside -min $hold_window  $outputs
  }
}

# ---------------------------------------------------------------- fetch port, core_clk
frogfish_port_budget $core_outside 445 \
  [get_ports -filter "direction == input"  fetch_*] \
  [get_ports -filter "direction == output" fetch_*]

# ---------------------------------------------------------------- redirect port, core_clk
frogfish_port_budget $core_outside 610 \
  [get_ports -filter "direction == input"  redirect_*] \
  [get_ports -filter "direction == output" redirect_*]

# ---------------------------------------------------------------- retire update port, core_clk
frogfish_port_budget $core_outside 555 \
  [get_ports -filter "direction == input"  update_*] \
  [get_ports -filter "direction == output" update_*]

# ---------------------------------------------------------------- AXI4-Lite, axi_clk
frogfish_port_budget $axi_outside 890 \
  [get_ports -filter "direction == input"  {axi_a* axi_w* axi_b* axi_r*}] \
  [get_ports -filter "direction == output" {axi_a* axi_w* axi_b* axi_r*}]

# ============================================================================
# Resets
# ============================================================================
# Both reset pins are asynchronous inputs, sampled by a two-flop synchronizer
# in their own domain for assertion and release alike. The path from the pin
# to the first stage is bounded to one period of the domain's clock, and it
# carries no hold check because the synchronizer takes up any arrival time.
set core_reset_bound [get_property [get_clocks core_clk] period]
set axi_reset_bound  [get_property [get_clocks axi_clk] period]

# The pin reaches the core synchronizer within one core_clk period
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
# Both edges are resynchronized, so no hold bound applies at the pin
set_false_path -hold -from [get_ports core_rst_n]

# The pin reaches the AXI synchronizer within one axi_clk period
set_max_delay $axi_reset_bound -ignore_clock_latency -from [get_ports axi_rst_n]
# Both edges are resynchronized, so no hold bound applies at the pin
set_false_path -hold -from [get_ports axi_rst_n]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their arcs take a wider derate. A
# level with other memories names its masters before this file is sourced.
if {![info exists frogfish_macro_masters]} {
  set frogfish_macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
}
foreach macro $frogfish_macro_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
