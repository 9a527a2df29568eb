# ----------------------------------------------------------------
# corr_top_common.sdc
# Correlator top constraints common to both modes
# ----------------------------------------------------------------

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------
# Clock propagation
# ----------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical Liberty view, so its delays carry a 10%
# derate in place of the 5% that covers the characterised cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------

# clk and cfg_clk are asynchronous. Every crossing goes through a
# two-flop synchroniser on a toggle, with its data held until the
# acknowledge returns, so each path is bounded to one clk period
# instead of being timed against a phase relation that does not exist.
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# Hold across the two clocks has no meaning for toggles and held data,
# because the receiving synchroniser resolves any overlap.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ----------------------------------------------------------------
# Clock references
# ----------------------------------------------------------------

source /opt/signoff/sdc.tcl

set compute_reference  [at_mean_arrival clk]
set register_reference [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------
# Raw resets
# ----------------------------------------------------------------

# rst_n and cfg_rst_n arrive without a clock and enter their reset
# synchronisers as data, so the wire to the first stage is bounded to
# one clk period. Both are sampled on cfg_clk first, and the zero input
# delay only names that domain.
set_input_delay {*}$register_reference 0 [get_ports {rst_n cfg_rst_n}]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]

# The first synchroniser stage absorbs any hold window of an
# asynchronous edge, so no hold check applies to the raw resets.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ----------------------------------------------------------------
# Tag inputs
# ----------------------------------------------------------------

set tag_inputs [get_ports {tag_valid[*] tag_time[*]}]

set_input_delay {*}$compute_reference -max 380 $tag_inputs
set_input_delay {*}$compute_reference -min 0   $tag_inputs

# ----------------------------------------------------------------
# Readout stream
# ----------------------------------------------------------------

set dma_inputs  [get_ports dma_ready]
set dma_outputs [get_ports {dma_valid dma_data[*] dma_last}]

set_input_delay  {*}$compute_reference -max 425 $dma_inputs
set_input_delay  {*}$compute_reference -min 0   $dma_inputs
set_output_delay {*}$compute_reference -max 425 $dma_outputs
set_output_delay {*}$compute_reference -min 0   $dma_outputs

# ----------------------------------------------------------------
# Register port
# ----------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$register_reference -max 5000 $reg_inputs
set_input_delay  {*}$register_reference -min 0    $reg_inputs
set_output_delay {*}$register_reference -max 5000 $reg_outputs
set_output_delay {*}$register_reference -min 0    $reg_outputs
