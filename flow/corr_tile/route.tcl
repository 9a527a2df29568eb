# ----------------------------------------------------------------
# route.tcl
# Correlator tile clock tree, repair and routing settings
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed
# on M4 to M6, so placement-stage estimates use M5 (19 ohm/um).
set clock_wire_layer  M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx12f_ASAP7_75t_L}

# ----------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------

# Hold inside the tile reads 4 to 6 ps worse in flat timing at the top
# than in the tile alone, so hold is repaired with 15 ps to spare.
set repair_setup_margin_ps 10
set repair_hold_margin_ps  15

# ----------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------

# Capacity held back on each layer. M2 carries most pin access and M3
# the short hops above it, so they keep the most room for the detailed
# router.
set route_layer_adjustments {
  M2 0.50
  M3 0.35
  M4 0.20
  M5 0.15
  M6 0.15
}

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------

# Decap cells carry M1 shapes that can break spacing to wires routed
# before them, so the rows are filled ahead of detailed routing. Each
# threshold flavour in the rows needs fill of its own implant.
set fill_cells [fill_masters $cell_flavours]
