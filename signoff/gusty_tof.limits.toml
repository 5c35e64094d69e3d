# gusty_tof.limits.toml   specification limits of the gusty-tof chip

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                     # ceiling: twice the planned 32,000 cells

[limits]
size_ratio  = 1.0                 # the ceiling above is the whole allowance
ir_drop_pct = 1.6                 # 2% per rail at 1.25 times full-load power, taken at full-load power

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                    # seal ring and fill

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "smp_clk"
modes          = ["func"]
period_ns      = 76.92
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.26]

# ---------------------------------------------------------------------------
# Ports, at the chip pins
# ---------------------------------------------------------------------------

[[timing.port]]
name       = ["smp_data*"]
modes      = ["func"]
input_ns   = [0.0, 17.0]
both_edges = true
against    = "pin"

[[timing.port]]
name     = ["smp_trig"]
modes    = ["func"]
input_ns = [0.0, 17.0]
against  = "pin"

[[timing.port]]
name     = ["hin_data*", "hin_valid", "hout_ready"]
modes    = ["func", "shift"]
input_ns = [2.0, 10.0]
against  = "pin"

[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [2.0, 10.0]
against  = "pin"

[[timing.port]]
name      = ["hin_ready", "hout_data*", "hout_valid"]
modes     = ["func", "shift"]
output_ns = [0.0, 8.0]
against   = "pin"

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_symbol_cycles"    # FIGURE symbol_cycles of the full-load workload
max    = 6500

[[goal]]
figure = "die_area_um2"           # outline fixed at RTL freeze: 2,640 x 2,640 um, core 53%
max    = 6969600
