# ----------------------------------------------------------------
# global_route.tcl
# Global routing and repair on its parasitics
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/place.tcl
source $design_dir/route.tcl

load_global_route

# ----------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------

route_all $report_dir/5_1_congestion.rpt

set repair_report $report_dir/groute_repair.txt
file delete $repair_report
timing_summary $repair_report "after global routing, mode func"

# ----------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------

# Each repair runs only when its check fails, because repair at this
# stage is slow. The changed nets are then routed again.
set setup_short [expr {[worst_slack -max] < 0}]
set hold_short  [expr {[worst_slack -min] < 0}]
if {$setup_short || $hold_short} {
  global_route -start_incremental
  if {$setup_short} {
    repair_timing -setup -setup_margin $repair_setup_margin_ps
  }
  if {$hold_short} {
    repair_timing -hold -hold_margin $repair_hold_margin_ps
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

  estimate_parasitics -global_routing
  timing_summary $repair_report "after repair, mode func"
}

# ----------------------------------------------------------------
# Database
# ----------------------------------------------------------------

connect_supplies
write_db $build_dir/5_1_groute.odb
