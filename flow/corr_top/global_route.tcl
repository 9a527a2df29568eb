# ----------------------------------------------------------------
# global_route.tcl
# Top global routing, repair and full reroute
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/place.tcl
source $design_dir/route.tcl

# Slew repair at global route: the longest wire a driver takes, and the
# share of the slew and capacitance limits kept free.
set groute_max_wire_length_um 80
set groute_slew_margin_pct    20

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

# Nets that run round the tiles come out longer than their placement
# estimate, so slew and timing are repaired again here. Both modes hold
# the scan enable constant, which repair_design skips, so its case is
# lifted meanwhile. The incremental reroute of the changed nets stopped
# with GRT-0228 (an edge usage of 65535) on this design, so the whole
# design is routed again instead.
#
# The extracted routes of nets across the tile rows came out 100 to 190 um
# long behind BUFx2 and BUFx3, with slews up to 456 ps against 320 ps at
# SS, where global routing had estimated 347 ps at most. So long wires are
# split here, and slew and capacitance keep a margin.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -max_wire_length $groute_max_wire_length_um \
  -slew_margin $groute_slew_margin_pct -cap_margin $groute_slew_margin_pct
read_constraints $sdc_func
estimate_parasitics -global_routing

if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $repair_setup_margin_ps
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $repair_hold_margin_ps
}
detailed_placement
check_placement -verbose

route_all $report_dir/5_1_congestion_repair.rpt
timing_summary $repair_report "after repair, mode func"

# ----------------------------------------------------------------
# Database
# ----------------------------------------------------------------

connect_supplies
write_db $build_dir/5_1_groute.odb
