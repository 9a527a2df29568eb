# ----------------------------------------------------------------
# detail_route.tcl
# Fill and detailed routing
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/route.tcl

read_physical
read_db $build_dir/5_1_groute.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------

filler_placement -prefix FILL_ $fill_cells
check_placement -verbose
connect_supplies

# ----------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------

set drc_report $report_dir/5_2_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

check_antennas -report_file $report_dir/5_2_antennas.rpt

# ----------------------------------------------------------------
# Violations
# ----------------------------------------------------------------

# The router writes its last markers to the report. Any marker stops the
# flow, with the routed database kept beside the report.
set violations [drc_violations $drc_report]
if {$violations} {
  write_db $build_dir/5_2_droute_failed.odb
  error "detailed routing left $violations violations, listed in $drc_report"
}

write_db $build_dir/5_2_droute.odb
