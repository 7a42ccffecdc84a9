# ============================================================================
# frogfish_block.toml : sign-off settings of Frogfish-FTQ in every release
# ============================================================================
# Both clocks come from one source, axi_clk at half the rate of core_clk
related_clocks = [["core_clk", "axi_clk"]]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================
# The specification budgets the interfaces in functional mode only. Shift
# mode keeps the same outside share for them, and the scan and test ports
# leave 40% of the mode's period outside in both modes. The functional
# mode's scan budgets follow each grade's period and stand with its modes.
[[timing.port]]
name      = "fetch_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "redirect_*"
modes     = ["shift"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name      = "update_*"
modes     = ["shift"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "test_mode"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "sampled by the two-flop synchronizer of the core domain, whose flops have no asynchronous clear, so that assertion and release both reach the logic at a clock edge"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
modes  = ["func"]
reason = "sampled by the two-flop synchronizer of the AXI domain, whose flops have no asynchronous clear, so that assertion and release both reach the logic at a clock edge"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers so that the tester drives the resets, which it holds static while the chains shift"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["update_branch0_target[40]", "update_branch0_target[41]", "update_branch0_target[42]", "update_branch0_target[43]",
          "update_branch0_target[44]", "update_branch0_target[45]", "update_branch0_target[46]", "update_branch0_target[47]",
          "update_branch1_target[40]", "update_branch1_target[41]", "update_branch1_target[42]", "update_branch1_target[43]",
          "update_branch1_target[44]", "update_branch1_target[45]", "update_branch1_target[46]", "update_branch1_target[47]"]
reason = "a BTB entry keeps only target bits 39:2, so bits 47:40 of a resolved target are never stored"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
          "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
          "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register field lies above bit 11, so the upper write data and its strobes are never used"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of a response is always 0"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low until then"
