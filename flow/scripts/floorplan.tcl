# ----------------------------------------------------------------
# floorplan.tcl
# Netlist to floorplan: scan flops, outline, pins, taps, grid
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/floorplan.tcl

# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------

read_physical
read_timing slow
read_verilog $build_dir/1_synth.v
link_design $design_name

# ----------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------

source flow/scripts/scan_replace.tcl

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

# The core is square and sized from the scan netlist's cell area, so
# the target utilization holds at the floorplan with scan flops in.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]

set core_side [expr {sqrt($cell_area / $target_utilization)}]
set core_side [expr {round($core_side / $row_height) * $row_height}]
set core_end  [expr {$core_margin_um + $core_side}]
set die_side  [expr {$core_end + $core_margin_um}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin_um $core_margin_um $core_end $core_end]
source $track_script

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

source $design_dir/pins.tcl

# ----------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------

tapcell -distance $tap_distance_um \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell

# ----------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------

source $design_dir/pdn.tcl

# ----------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------

set core_area [expr {$core_side * $core_side}]
set channel [open $report_dir/floorplan.txt w]
puts $channel [format "%-24s %10.3f um" "die side"          $die_side]
puts $channel [format "%-24s %10.3f um" "core side"         $core_side]
puts $channel [format "%-24s %10.1f um2" "cell area"        $cell_area]
puts $channel [format "%-24s %10.1f um2" "core area"        $core_area]
puts $channel [format "%-24s %10.2f %%" "utilization"      [expr {100.0 * $cell_area / $core_area}]]
puts $channel [format "%-24s %10d"     "instances"         [llength [$block getInsts]]]
close $channel

connect_supplies
write_db $build_dir/2_floorplan.odb
