# ----------------------------------------------------------------
# floorplan.tcl
# Correlator top outline, macro, tap and scan settings
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

set aspect_ratio         2.0
set target_utilization   0.52
set utilization_margin   0.015
set core_margin_um       2.16

# The outline is sized for the cell area expected after repair and the
# clock tree, not for the bare scan netlist.
set cell_area_growth     1.25

# ----------------------------------------------------------------
# Stack of rows, south to north
# ----------------------------------------------------------------

set central_channel_max_um 8.0
set sram_strip_min_um      29.0
set tile_channel_max_um    12.0
set tile_channel_um        6.0

# Gap between the two SRAMs of a bank, which holds the bank logic. Rows
# narrower than 14 um get no tap, so the gap stays wider than that plus
# both halos.
set sram_pair_gap_um       20.0

# Macro origins are kept on this pitch in x (common to the 54 nm site and
# the 48 nm M5 track) and on the M4 track pitch in y, so that macro pins
# sit on tracks.
set macro_grid_x_um        0.432
set macro_grid_y_um        0.048

# The north SRAMs end this close below the core edge at most.
set flush_tolerance_um     0.005

# ----------------------------------------------------------------
# Halos and taps
# ----------------------------------------------------------------

set macro_halo_x_um        1.08
set macro_halo_y_um        0.54
set row_min_width_um       14.0
set tap_distance_um        25

# Rows held free in the middle of the central channel for the clock
set clock_lane_rows        5

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
