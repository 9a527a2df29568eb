# ------------------------------------------------------------------
# corr_tile.limits.toml
# Specification limits for the correlator tile
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.4

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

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

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Square tile at 54% utilization, 87.21 um on a side, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 7606.0
