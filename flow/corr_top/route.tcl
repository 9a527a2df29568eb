# ----------------------------------------------------------------
# route.tcl
# Correlator top clock, repair and routing settings
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. Placement-stage
# estimates use M6 (12 ohm/um), where the trunk and the upper levels
# of the trees are routed.
set clock_wire_layer  M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx12f_ASAP7_75t_L}
set sram_clock_pins   {rclk wclk}

# ----------------------------------------------------------------
# Tile clock trunk
# ----------------------------------------------------------------

set trunk_buffer      BUFx16f_ASAP7_75t_L
set trunk_step_um     120.0
set trunk_ndr         clock_trunk
set trunk_ndr_factor  2

# ----------------------------------------------------------------
# Register tree latency
# ----------------------------------------------------------------

# The top's flops are balanced against the tile's flops, which see the
# trunk's arrival at the tile pin plus the tile's own insertion delay.
# That delay is taken midway between the min and max clock tree paths of
# the tile's slow view, so that the top's flops centre on the spread of
# the tile's flops, which keeps both the flat skew and the latest flop
# short. Balanced to the max path, the latest top flop reached 598 ps at
# global route against the 595 ps limit.
set tile_insertion_ps [expr {([tile_clock_insertion slow min] + [tile_clock_insertion slow max]) / 2.0}]

# Delay buffers ahead of each region's root. The first round assumes
# the longest step, which exceeds a BUFx2 stage at SS, so that no region
# overshoots before its own step is measured. A measured step is held
# between the two, because a tap moved in the same round shifts it.
set register_delay_buffer      BUFx2_ASAP7_75t_L
set register_delay_step_ps     25.0
set register_delay_step_min_ps 8.0
set register_delay_rounds  16
set register_delay_limit   32

# The SRAM clock pins hang on the regions' trees ahead of the clock gates
# and so lead the flops, which covers part of the SRAMs' hold time on
# their write inputs. Each SRAM that leads the tile flops' target by more
# than this gets delay buffers ahead of its clock buffer. A lead of 55 ps
# on the mean, with the flops' own spread of 65 ps, took the flat skew,
# SRAMs included, to 103 ps at SS.
set sram_clock_lead_ps     30.0

# ----------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------

set repair_setup_margin_ps 10
set repair_hold_margin_ps  10

# ----------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------

# Capacity held back on each layer, as in the tile. M7 carries the
# top's wires across the tiles, between the supply straps.
set route_layer_adjustments {
  M2 0.50
  M3 0.35
  M4 0.20
  M5 0.15
  M6 0.15
  M7 0.15
}

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------

# The rows are filled ahead of detailed routing, with fill of each
# threshold flavour's own implant.
set fill_cells [fill_masters $cell_flavours]
