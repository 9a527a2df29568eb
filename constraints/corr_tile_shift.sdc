# ----------------------------------------------------------------
# corr_tile_shift.sdc
# Correlator tile constraints, mode shift
# ----------------------------------------------------------------

set tile_period_ps     10000
set tile_scan_enable   1
set tile_scan_delay_ps 5000

source [file join [file dirname [info script]] corr_tile_common.sdc]
