# ------------------------------------------------------------------
# corr_top.toml
# Sign-off configuration of the correlator top level
# ------------------------------------------------------------------

include = "signoff/corr_top.limits.toml"
design  = "designs/corr_top.json"
patience = 4

[files]
synth = "build/corr_top/synth/corr_top.v"
odb   = "build/corr_top/final/corr_top.odb"
gds   = "build/corr_top/final/corr_top.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/corr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corr_top_shift.sdc"]
