# ------------------------------------------------------------------
# corr_top.toml
# Sign-off configuration of the correlator top level
# ------------------------------------------------------------------

include = "signoff/corr_top.limits.toml"
design  = "designs/corr_top.json"
patience = 4

[files]
synth = "build/corr_top/1_synth.v"
odb   = "build/corr_top/final/corr_top.odb"
gds   = "build/corr_top/final/corr_top.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "corr_tile"
lef  = "build/corr_tile/views/corr_tile.lef"
gds  = "build/corr_tile/final/corr_tile.gds"
lib  = { slow = "build/corr_tile/views/corr_tile_slow.lib", typical = "build/corr_tile/views/corr_tile_typical.lib", fast = "build/corr_tile/views/corr_tile_fast.lib" }

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/corr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corr_top_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------

# Mode shift keeps the functional budgets of mode func.
[[timing.port]]
name     = "tag_*"
modes    = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name      = "dma_*"
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports shift at 100 MHz; in mode func they carry no data and keep
# the readout's budget.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4
