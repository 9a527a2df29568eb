# ----------------------------------------------------------------
# final.tcl
# Final database, netlists and parasitics
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/route.tcl

# A level whose routed database was repaired afterwards names it in
# ROUTED_DATABASE; otherwise the detailed route's is read.
if {[info exists ::env(ROUTED_DATABASE)]} {
  set routed_database $::env(ROUTED_DATABASE)
} else {
  set routed_database $build_dir/5_2_droute.odb
}

read_physical
read_timing typical
read_db $routed_database

# ----------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------

# Fill went in ahead of detailed routing. Here every supply pin, fill
# included, is connected again, and each grid is checked for islands.
check_placement -verbose
connect_supplies

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/6_power_grid_$net.rpt
}

if {![design_is_routed -verbose]} {
  error "final: signal nets are left unrouted"
}

# ----------------------------------------------------------------
# Cells, area and threshold flavours
# ----------------------------------------------------------------

set block     [ord::get_db_block]
set core_area [core_area_um2]

set logic_cells 0
set slvt_cells  0
set cell_area   0.0
set fill_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [master_area_um2 $master]
  if {$name in $fill_cells || $name eq $tap_cell} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  incr logic_cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}

set channel [open $report_dir/6_final_cells.txt w]
puts $channel [format "%-28s %10d"       "cells (without taps, fill)" $logic_cells]
puts $channel [format "%-28s %10d"       "SLVT cells"        $slvt_cells]
puts $channel [format "%-28s %10.1f %%"  "SLVT share"        [expr {100.0 * $slvt_cells / $logic_cells}]]
puts $channel [format "%-28s %10.1f um2" "cell area"         $cell_area]
puts $channel [format "%-28s %10.1f um2" "tap and fill area" $fill_area]
puts $channel [format "%-28s %10.1f um2" "core area"         $core_area]
puts $channel [format "%-28s %10.2f %%"  "utilization"       [expr {100.0 * $cell_area / $core_area}]]
close $channel

# ----------------------------------------------------------------
# Database, layout and netlists
# ----------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches from the wires it reads.
set final_dir $build_dir/final
file mkdir $final_dir
write_db  $final_dir/$design_name.odb
write_def $final_dir/$design_name.def

# The plain netlist leaves out cells that carry no logic. The netlist
# for LVS keeps every cell and its supply pins.
set physical_cells [concat $fill_cells [list $tap_cell]]
write_verilog -remove_cells $physical_cells $final_dir/$design_name.v
write_verilog -include_pwr_gnd $final_dir/${design_name}_pg.v

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

# ASAP7 has a single set of extraction rules, so one extraction serves
# every corner. Each corner still gets its own file under its own name.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/${design_name}_typical.spef
foreach corner {slow fast} {
  file copy -force $final_dir/${design_name}_typical.spef $final_dir/${design_name}_$corner.spef
}
