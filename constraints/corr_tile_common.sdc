# ----------------------------------------------------------------
# corr_tile_common.sdc
# Tile clock, port budgets and derates for both modes
# ----------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------
# Clock
# ----------------------------------------------------------------

create_clock -name clk -period $tile_period_ps [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

# scan_en selects the mode: 0 for func (capture), 1 for shift.
set_case_analysis $tile_scan_enable [get_ports scan_en]

# ----------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------

# The timing model views are written with port_drivers set to 0, because
# write_timing_model would otherwise add the driver to every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set broadcast_inputs [get_ports {rst_n bcast_valid bcast_word[*] bcast_offset[*] bcast_dump_valid bcast_dump_index[*]}]
set dump_outputs     [get_ports {dump_valid dump_index[*] dump_count[*]}]
set scan_inputs      [get_ports {scan_en scan_in[*]}]
set scan_outputs     [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 450 $broadcast_inputs
set_input_delay  {*}$outside -min 0   $broadcast_inputs
set_output_delay {*}$outside -max 450 $dump_outputs
set_output_delay {*}$outside -min 0   $dump_outputs

set_input_delay  {*}$outside -max $tile_scan_delay_ps $scan_inputs
set_input_delay  {*}$outside -min 0                   $scan_inputs
set_output_delay {*}$outside -max $tile_scan_delay_ps $scan_outputs
set_output_delay {*}$outside -min 0                   $scan_outputs

# ----------------------------------------------------------------
# Tile number
# ----------------------------------------------------------------

# tile_id is tied to a constant at the top, but it is timed like any
# other broadcast input, so the hardened tile needs no exception.
set_input_delay {*}$outside -max 450 [get_ports {tile_id[*]}]
set_input_delay {*}$outside -min 0   [get_ports {tile_id[*]}]
