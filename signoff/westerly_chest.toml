# ==============================================================================
# westerly_chest.toml : sign-off configuration of the estimator block
# ==============================================================================

include = "signoff/westerly_chest.limits.toml"
design  = "design.json"

related_clocks = [["core_clk", "lite_clk"]]

# The block is flat at about 160,000 instances after routing, over three
# times the size that the command's time-outs are set for.
patience = 4

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/flow/main/1_synth.v"
odb   = "build/flow/main/6_final.odb"
gds   = "build/flow/main/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/westerly_chest.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/westerly_chest.sdc"]

# ------------------------------------------------------------------------------
# Ports the specification leaves to the implementation, functional mode
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "scan_*"             # chain ends, idle in func
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "*_clk"              # clock pins
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "*_rst_n"            # asynchronous resets, bounded by set_max_delay
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_L"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb"]
reason = "registers are whole 32-bit words: the byte offset within a word and the write strobes are ignored, as the interface specification states"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "lite_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-stage synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lite_rst_n"]
modes  = ["shift"]
reason = "in shift the second synchronizer stage loads its scan input, so the reset pin reaches only the first stage, which is kept out of the chains"
