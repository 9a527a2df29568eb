# ----------------------------------------------------------------
# detail_place.tcl
# Legalization and placed-design reports
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/place.tcl

load_stage slow $build_dir/3_2_repair.odb $sdc_func
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# ----------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------

set timing_report $report_dir/place_timing.txt
file delete $timing_report
timing_summary $timing_report "detailed placement, slow corner, mode func"
report_checks -path_delay max -group_path_count 5 -format summary >> $timing_report
report_checks -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $report_dir/place_worst_path.txt

# ----------------------------------------------------------------
# Cells, area and threshold flavours
# ----------------------------------------------------------------

set block     [ord::get_db_block]
set core_area [core_area_um2]

set logic_cells 0
set slvt_cells  0
set scan_flops  0
set clock_gates 0
set cell_area   0.0
set tap_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [master_area_um2 $master]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr logic_cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
  if {[string match SDF* $name]} { incr scan_flops }
  if {[string match ICG* $name]} { incr clock_gates }
}
set slvt_share [expr {double($slvt_cells) / $logic_cells}]

set channel [open $report_dir/place_cells.txt w]
puts $channel [format "%-28s %10d"        "cells (without taps)" $logic_cells]
puts $channel [format "%-28s %10d"        "scan flops"           $scan_flops]
puts $channel [format "%-28s %10d"        "clock gates"          $clock_gates]
puts $channel [format "%-28s %10d"        "SLVT cells"           $slvt_cells]
puts $channel [format "%-28s %10.1f %%"   "SLVT share"           [expr {100.0 * $slvt_share}]]
puts $channel [format "%-28s %10.1f um2"  "cell area"            $cell_area]
puts $channel [format "%-28s %10.1f um2"  "tap and end cap area" $tap_area]
puts $channel [format "%-28s %10.1f um2"  "core area"            $core_area]
puts $channel [format "%-28s %10.2f %%"   "utilization"          [expr {100.0 * $cell_area / $core_area}]]
puts $channel [format "%-28s %10.2f %%"   "utilization with taps" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
close $channel

if {$slvt_share > $slvt_share_limit} {
  puts "WARNING: SLVT share [format %.1f [expr {100.0 * $slvt_share}]]% is over the limit"
}

# ----------------------------------------------------------------
# Databases and views
# ----------------------------------------------------------------

connect_supplies
write_db      $build_dir/3_place.odb
write_def     $build_dir/3_place.def
write_verilog $build_dir/3_place.v
