# ----------------------------------------------------------------
# place.tcl
# Correlator top placement and repair settings
# ----------------------------------------------------------------

# The top's cells are few beside the free area of the strips, so a high
# local density keeps each group close to the pins and macros it serves.
set place_density    0.60
set setup_margin_ps  0
set slvt_share_limit 0.28

# Small cells are kept out to ease pin access on M1 and M2.
set place_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
}
