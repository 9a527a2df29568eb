# ----------------------------------------------------------------
# corr_tile_func.sdc
# Correlator tile constraints, mode func
# ----------------------------------------------------------------

# The scan ports keep the broadcast budget in this mode, so that every
# port has a bound although the chains only shift in mode shift.
set tile_period_ps     943
set tile_scan_enable   0
set tile_scan_delay_ps 450

source [file join [file dirname [info script]] corr_tile_common.sdc]
