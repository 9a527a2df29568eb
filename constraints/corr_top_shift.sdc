# ----------------------------------------------------------------
# corr_top_shift.sdc
# Correlator top constraints, scan shift mode
# ----------------------------------------------------------------

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

# Shift holds scan_en high, so every scan flop takes its chain input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] corr_top_common.sdc]

# ----------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------

# Chains 0 to 7 shift on clk and chain 8 on cfg_clk.
set compute_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set compute_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set register_scan_in  [get_ports {scan_in[8]}]
set register_scan_out [get_ports {scan_out[8]}]

set_input_delay  {*}$compute_reference  -max 5000 $compute_scan_in
set_input_delay  {*}$compute_reference  -min 0    $compute_scan_in
set_output_delay {*}$compute_reference  -max 5000 $compute_scan_out
set_output_delay {*}$compute_reference  -min 0    $compute_scan_out
set_input_delay  {*}$register_reference -max 5000 $register_scan_in
set_input_delay  {*}$register_reference -min 0    $register_scan_in
set_output_delay {*}$register_reference -max 5000 $register_scan_out
set_output_delay {*}$register_reference -min 0    $register_scan_out
