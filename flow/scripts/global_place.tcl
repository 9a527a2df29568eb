# ----------------------------------------------------------------
# global_place.tcl
# Global placement and scan stitching
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/place.tcl

load_stage slow $build_dir/2_floorplan.odb $sdc_func
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------

set timing_driven [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $place_density

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------

source flow/scripts/scan_stitch.tcl

# ----------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------

estimate_parasitics -placement
file delete $report_dir/global_place.txt
timing_summary $report_dir/global_place.txt "global placement, slow corner"

connect_supplies
write_db $build_dir/3_1_global.odb
