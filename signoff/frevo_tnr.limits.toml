# ----------------------------------------------------------------------
# frevo_tnr.limits.toml
# Sign-off limits of the Frevo-TNR specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power at full rate (estimates)
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.0

# Crossings and the asynchronous core reset
[timing]
max_delay_ns = 1.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Core clock, functional
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

# Fabric clock, functional
[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

# Scan shift at 100 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Block and side-info from the adjacent decoder
[[timing.port]]
name      = ["blk_*", "side_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Reference stream from the distant fetcher
[[timing.port]]
name      = ["ref_*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Output stream to scaler and writeback
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# AHB-Lite slave and its reset
[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Scan ports in functional mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# Clock and core reset inputs
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Sustained workload, cycles per 8x8 block
[[goal]]
figure = "bench_cycles_per_block"
max    = 20.0

# Outline, fixed at RTL freeze: 1.6:1 at 52% starting utilization of the
# scan-swapped netlist; die 276.048 x 173.340 um (core 273.888 x 171.180 um
# inside a 1.08 um margin)
[[goal]]
figure = "die_area_um2"
min    = 47849.0
max    = 47851.0
