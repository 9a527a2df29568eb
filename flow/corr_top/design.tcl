# ----------------------------------------------------------------
# design.tcl
# Correlator top names, constraints, views and layers
# ----------------------------------------------------------------

set design_name     corr_top
set clock_period_ps 943

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

set sdc_func  constraints/corr_top_func.sdc
set sdc_shift constraints/corr_top_shift.sdc

# ----------------------------------------------------------------
# Cells
# ----------------------------------------------------------------

# LVT is the main flavour. SLVT is loaded for timing repair only.
set main_flavour    L
set cell_flavours   {L SL}
set site_name       asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------
# Hard macros
# ----------------------------------------------------------------

set tile_master corr_tile
set sram_master fakeregfile_64x64

# TILE_VIEWS points at another abstract while the tile is not hardened.
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_view_dir $::env(TILE_VIEWS)
} else {
  set tile_view_dir build/corr_tile/views
}
set tile_lef $tile_view_dir/corr_tile.lef

proc tile_liberty {corner} {
  return $::tile_view_dir/corr_tile_${corner}.lib
}

set sram_lef     $platform_dir/lef/fakeregfile_64x64.lef
set sram_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# The SRAM has a typical view only, which serves every corner.
proc read_macro_views {corner} {
  read_lef $::tile_lef
  read_lef $::sram_lef
  read_liberty [tile_liberty $corner]
  read_liberty $::sram_liberty
}

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

set scan_enable_port scan_en

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer   M4
set west_pin_layer    M4
set south_pin_layer   M5
set top_supply_layers {M8 M9}

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis, so they take the values of the extraction rules.
set supply_layer_rc {
  M8 8.4e-3
  M9 8.9e-3
}
