# ----------------------------------------------------------------
# design.tcl
# Correlator tile names, constraints and libraries
# ----------------------------------------------------------------

set design_name     corr_tile
set clock_period_ps 943

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

set sdc_func  constraints/corr_tile_func.sdc
set sdc_shift constraints/corr_tile_shift.sdc

# ----------------------------------------------------------------
# Cells
# ----------------------------------------------------------------

# LVT is the main flavour. SLVT is loaded for timing repair only.
set main_flavour    L
set cell_flavours   {L SL}
set site_name       asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_chains      2

# ----------------------------------------------------------------
# Layers
# ----------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer   M4
set pin_layer         M5
set supply_pin_layer  M6
