# ------------------------------------------------------------------
# corr_top.limits.toml
# Specification limits for the correlator top level
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.6

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name     = "tag_*"
modes    = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name      = "dma_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------
# Layers and power
# ------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 2.5 }

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

[[goal]]
figure = "bench_slots_per_cycle"
min    = 1.0

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Top at 2:1 and 52% utilization, 522.18 x 261.09 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 136337.0
