# ----------------------------------------------------------------
# settings.tcl
# Synthesis settings shared by both levels
# ----------------------------------------------------------------

# Judged on the tile by setup slack after detailed placement (SS, 5%
# OCV, 28 ps): the ABC speed script with no adder map. The stock adder
# map saved 11% of area but cost 54 ps, and the ABC area script cost
# over 80 ps.
set synth_abc_script speed
set synth_adder_map  none
set abc_driver_cell  BUFx2_ASAP7_75t_L
set abc_load_ff      3.9

set clock_gate_cell  ICGx2_ASAP7_75t_L
set clock_gate_min   4
set tie_high         {TIEHIx1_ASAP7_75t_L H}
set tie_low          {TIELOx1_ASAP7_75t_L L}
set pass_buffer      {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 has no scan twin, so flops must come out as DFFHQN. Scan flops
# and clock gates are placed by their own steps, never by ABC.
set synth_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
  SDF*
  ICG*
}
