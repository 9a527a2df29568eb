# ----------------------------------------------------------------
# synth.tcl
# Correlator tile synthesis settings
# ----------------------------------------------------------------

# Modules mapped one by one gave +122 ps of setup slack after detailed
# placement, against +76 ps flat.
set synth_flatten 0
