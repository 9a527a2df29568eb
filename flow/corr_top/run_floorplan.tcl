# ----------------------------------------------------------------
# run_floorplan.tcl
# Top netlist to floorplan: scan flops, macros, pins, grid
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/floorplan.tcl

# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------

read_physical
read_timing slow
read_macro_views slow
read_verilog $build_dir/1_synth.v
link_design $design_name

# ----------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------

source flow/scripts/scan_replace.tcl

# ----------------------------------------------------------------
# Outline, macros, halos and taps
# ----------------------------------------------------------------

source $design_dir/outline.tcl

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

source $design_dir/pins.tcl

# ----------------------------------------------------------------
# Power grid and feed points
# ----------------------------------------------------------------

source $design_dir/pdn.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net
}

source $design_dir/bumps.tcl

# ----------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------

set channel [open $report_dir/floorplan.txt w]
puts $channel [format "%-28s %10.3f x %.3f um" "die"  $die_width $die_height]
puts $channel [format "%-28s %10.3f x %.3f um" "core" [expr {$core_xmax - $core_xmin}] [expr {$core_ymax - $core_ymin}]]
puts $channel [format "%-28s %10.2f um" "SRAM strips"     [expr {$strip_rows * $row_height}]]
puts $channel [format "%-28s %10.2f um" "central channel" [expr {$channel_rows * $row_height}]]
puts $channel [format "%-28s %10.3f um" "tile channels"   [expr {$tile_pitch - $tile_width}]]
puts $channel [format "%-28s %10.1f um2" "macro area"     $macro_area]
puts $channel [format "%-28s %10.1f um2" "cell area"      $cell_area]
puts $channel [format "%-28s %10.1f um2" "core area"      $core_area]
puts $channel [format "%-28s %10.2f %%" "utilization"     [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]
puts $channel [format "%-28s %10.2f %%" "sized utilization" [expr {100.0 * $sized_area / $core_area}]]
close $channel

write_db $build_dir/2_floorplan.odb
