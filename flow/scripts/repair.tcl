# ----------------------------------------------------------------
# repair.tcl
# Design and setup repair after global placement
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/place.tcl

load_stage slow $build_dir/3_1_global.odb $sdc_func
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

file delete $report_dir/repair.txt
timing_summary $report_dir/repair.txt "before repair"

# ----------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------

repair_placed_design $report_dir/repair.txt

# ----------------------------------------------------------------
# Setup
# ----------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin_ps

estimate_parasitics -placement
timing_summary $report_dir/repair.txt "after repair_timing"

connect_supplies
write_db $build_dir/3_2_repair.odb
