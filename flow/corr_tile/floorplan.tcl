# ----------------------------------------------------------------
# floorplan.tcl
# Correlator tile outline, pin, tap and scan settings
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

set target_utilization 0.54
set utilization_margin 0.01
set core_margin_um     1.08
set tap_distance_um    25

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

# Broadcast, clock, reset and scan pins face the central channel of the
# top from the south edge. Dump pins face the two cube bank SRAMs above
# the north edge. Both rows are centred on their edge, with the clock in
# the middle of the south row.
set south_pins {
  bcast_word
  bcast_valid
  bcast_dump_valid
  bcast_dump_index
  rst_n
  clk
  scan_en
  scan_in
  scan_out
  tile_id
  bcast_offset
}
set north_pins {
  dump_valid
  dump_index
  dump_count
}

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

# Each plain flop is replaced by the scan flop of the same drive.
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
