# ============================================================================
# setup.tcl : Frogfish-FTQ 1.0 GHz grade with spare cells
# ============================================================================
# The spare base lays the 1.0 GHz grade's netlist out again with spare cells
# in its base layers. Every setting up to the spare cells equals
# flow/frogfish_1ghz/setup.tcl, whose floorplan, pin order, clock and layer
# files this folder's files of those names source.

set design_name  frogfish
set thread_count 4

# ---------------------------------------------------------------- corners
# slow is SS 0.63 V 100 C, fast is FF 0.77 V 0 C
set corner_names {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF

# ---------------------------------------------------------------- floorplan
set target_utilization 0.53
set aspect_ratio       1.6
# Core width and height in um, frozen at run place_2. They come from the
# RAS_DEPTH 24 netlist of 3,322.4 um2 of cells and 7,490.6 um2 of macros
# (LEF footprints) over 0.53, at 1.6:1 on the row and site grid. Empty
# sizes the core from the netlist again.
set frozen_core_size   {179.928 113.400}
set site_name          asap7sc7p5t
set core_margin        1.08
set macro_halo         2.0
# Macros stand flush with the core edge or at least this far from it, so
# that no short row loses its taps
set macro_edge_gap     14.0
# Macro arrangement, row or columns
set macro_arrangement  row
set tap_distance       25

# ---------------------------------------------------------------- layers
# M1 holds cell pins only, so signal routing starts on M2
set signal_layers  {M2 M7}
set clock_layers   {M4 M7}
set pin_layer_ns   M5

# Over the queue row the macros block M1 to M4, so the write bus shared by
# the eight queue macros crosses it on M6, the only horizontal layer left,
# and meets each macro's pin column there. Those gcells need 8 of their 8
# M6 tracks. M6 holds no cell pins, so it keeps 10% back, not 15%.
set layer_adjust   {M2 0.25 M3 0.25 M4 0.20 M5 0.20 M6 0.10 M7 0.15}

# ---------------------------------------------------------------- pin plan
# Edges that carry pins, each with its port groups in order along the edge
# from west to east, as the pin order file lists them. A port joins the
# group of its longest matching name prefix, keeps its declaration order in
# the group, and buses run least significant bit first.
set pin_plan {
  south {fetch_ redirect_ update_}
  north {axi_ core_clk axi_clk core_rst_n axi_rst_n scan_en test_mode scan_in scan_out}
}

# ---------------------------------------------------------------- power grid
# Supply bumps: each rail on a 50 um grid of 16 um pads, VSS offset from VDD
# by half a pitch in x and y, in die coordinates.
set bump_pitch       50.0
set bump_pad         16.0
set bump_first(VDD)  {12.5 12.5}
set bump_first(VSS)  {37.5 37.5}

# M5 runs at half the M6 pitch, so that three straps of each rail cross
# every 8.36 um queue macro. With one, the macro's own drop put VDD over
# the 3% limit.
# layer   width   pitch   spacing  offset
set grid_straps {
  M5      0.120   2.700   0.072    0.300
  M6      0.288   5.400   0.096    0.513
  M7      0.544  10.800   0.320    1.000
  M8      1.600  10.000   3.400    2.000
}

# M9 straps of each rail repeat seven times a bump pitch, interleaved, so
# that three straps of a rail lie under each of its pads.
set m9_strap_width           1.600
set m9_straps_per_bump_pitch 7
set grid_cut_pitch           {M6 0.078 M8 0.114}

# ---------------------------------------------------------------- stage margins
# Setup slack in ps that each stage's repair aims for. Each stage loses
# part of it to the next one's wires and buffers: placement to the clock
# tree's skew and insertion, the tree to global routes, global routes to
# extraction. The margins stay fixed so that 3_place, 4_cts and 5_grt.slack
# can be compared with sign-off endpoint by endpoint.
set setup_margin(place) 50
set setup_margin(cts)   30
set setup_margin(grt)   15

# Hold slack in ps that the tree and global-route repairs aim for, from the
# fast-corner hold of 5_grt.hold against sign-off's, endpoint by endpoint
# (doc/specification.rst). Of the register paths that the flow left within
# 30 ps, none read more than 7.5 ps worse at sign-off over five layouts,
# so they keep that rounded up and 1 ps more. The scan inputs' long port
# wires read up to 10.4 ps worse, so port paths keep 3 ps more. On the spare
# base's second layout one shift link read 9.7 ps worse at sign-off than at
# global route, so the spare base's global route keeps 10 ps.
set hold_margin(cts)    9
set hold_margin(grt)    10
set hold_margin(port)   3
# The tree stage estimates its wires again before hold repair and repairs
# setup once more after it, so that hold buffers on P0's table address
# paths do not leave it under its setup margin.
set cts_setup_after_hold 1
set place_density       0.62

# ---------------------------------------------------------------- scan
# Every chain port is used. Chains stay within one clock domain and end on
# a flop with a synchronous reset, so that scan_out is known after reset.
set scan_chain_limit    512
set scan_chain_ports    20
# After the tree a chain takes its flops leaf by leaf. A leaf clocked later
# than the current one counts as this many um farther away per ps.
set scan_late_penalty   10.0
# The reset synchronizers stay plain flops, because a chain link would give
# their first stage a second load.
set scan_plain_flops    {u_core_reset.stage_* u_axi_reset.stage_*}
# Reset nets as the registers see them, asserted low
set scan_reset_pins     {u_core_reset.u_reset_select/Y u_axi_reset.u_reset_select/Y}
# Inputs with no request pending, under which reset state must hold
set scan_idle_inputs    {redirect_valid 0 update_valid 0 axi_awvalid 0 axi_wvalid 0 axi_arvalid 0
                         fetch_ready 1 axi_bready 1 axi_rready 1 core_rst_n 1 axi_rst_n 1 scan_en 0}

# ---------------------------------------------------------------- block ports and macros
# Clocks are named after their ports. Scan chains are numbered in this
# order, and the view check wants arcs of each in both views.
set block_clocks        {core_clk axi_clk}
# Scan enable, the chain ports' name prefixes and the test-mode input
set scan_enable_port    scan_en
set scan_in_prefix      scan_in
set scan_out_prefix     scan_out
set test_mode_port      test_mode
# The view check times one output and one input against one clock
set view_check_clock    core_clk
set view_check_output   fetch_valid
set view_check_input    redirect_valid
# Masters that get the macro grid, as patterns
set grid_macro_masters  {fakeram.* fakeregfile.*}
# Top module, then the package that sizes its buses
set pin_order_sources   {rtl/frogfish.sv rtl/frogfish_pkg.sv}

# ---------------------------------------------------------------- spare cells
# One cluster: master, role in the instance name spare_<cluster>_<role>, and
# the level that each input is tied to. Inputs sit at the level that lets an
# ECO use a subset of them (high on NAND2, low on NOR2), and every output is
# static and left open.
set spare_cells {
  INVx2_ASAP7_75t_R     inv0  {A 0}
  INVx2_ASAP7_75t_R     inv1  {A 0}
  BUFx4_ASAP7_75t_R     buf   {A 0}
  NAND2x1_ASAP7_75t_R   nand0 {A 1 B 1}
  NAND2x1_ASAP7_75t_R   nand1 {A 1 B 1}
  NOR2x1_ASAP7_75t_R    nor0  {A 0 B 0}
  NOR2x1_ASAP7_75t_R    nor1  {A 0 B 0}
  AOI22x1_ASAP7_75t_R   aoi   {A1 0 A2 0 B1 0 B2 0}
  OAI22x1_ASAP7_75t_R   oai   {A1 1 A2 1 B1 1 B2 1}
  XOR2x2_ASAP7_75t_R    xor   {A 0 B 0}
  SDFHx1_ASAP7_75t_R    flop  {D 0}
}

# Cluster grid in um, from the core's lower left corner. Points that fall
# on a macro or its halo move to the nearest free row, or are dropped when
# none lies within half a pitch. Logic cells left farther than
# spare_max_distance from every cluster get clusters of their own.
set spare_pitch         {20.0 16.0}
set spare_max_distance  20.0
# Cells that the flow inserts after the cover step (hold buffers, repair
# buffers, clock buffers, port buffers) are left out of the distance rule,
# which covers the logic that a change of function reconnects.
set spare_distance_exempt {hold* rebuffer* load_slew* clkbuf* clkload* input* output* *_balance* test_mode_port*}

# A cluster's flop takes the clock of most of the spare_clock_sample
# registers nearest to it. At least spare_min_flops(clock) clusters get a
# flop of each clock, taken nearest that clock's registers.
set spare_clock_sample  16
set spare_min_flops(axi_clk)  3

# ---------------------------------------------------------------- port buffers
# Placement's setup repair rebuilt the logic behind fetch_ready with its port
# buffer in it in release 2.0. The buffers are held against the repairs.
set port_buffer_hold    1
