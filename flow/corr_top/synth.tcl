# ----------------------------------------------------------------
# synth.tcl
# Correlator top synthesis settings
# ----------------------------------------------------------------

set synth_flatten 1

# Tiles and SRAMs stay black boxes, known by their slow Liberty views.
set synth_black_boxes [list [tile_liberty slow] $sram_liberty]
