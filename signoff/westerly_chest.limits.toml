# ==============================================================================
# westerly_chest.limits.toml  :  specification limits of the estimator block
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 270000                   # twice the 135,000 synthesised cells planned at one lane

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
[limits]
ir_drop_pct = 2.0                # static drop per rail

[routing]
top_layer        = "M7"          # signals on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry power

[power.macro_mw]
fakeram_256x64  = 1.2
fakeram_256x128 = 2.0

# ------------------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "lite_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Clocks, scan shift mode
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "s_axis_pilot_*"     # pilot stream and its ready, demapper abuts
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "m_axis_est_tready"  # equalizer ready
modes     = ["func"]
input_ns  = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "m_axis_est_*"       # estimate stream
modes     = ["func"]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "s_axil_*"           # AXI4-Lite, on lite_clk
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

# ------------------------------------------------------------------------------
# Ports, scan shift mode
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "*"                  # tester budget at 100 MHz shift
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_throughput_pct"  # sustained workload, 30% random ready drops
min    = 98.0
max    = 102.0

[[goal]]
figure = "macro_area_um2"        # two 256x128 and seven 256x64 macros
min    = 7700.0

[[goal]]
figure = "die_area_um2"          # outline at 53% utilisation of the frozen RTL, 63,326 um2
max    = 63400.0
