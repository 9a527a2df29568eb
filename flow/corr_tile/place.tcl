# ----------------------------------------------------------------
# place.tcl
# Correlator tile placement and repair settings
# ----------------------------------------------------------------

set place_density       0.62
set place_timing_driven 1
set setup_margin_ps     0
set slvt_share_limit    0.28

# Small cells are kept out to ease pin access on M1 and M2.
set place_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
}
