# ----------------------------------------------------------------
# run_place.tcl
# Top placement with fixed macros, repair and legalisation
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/floorplan.tcl
source $design_dir/place.tcl

read_physical
read_timing slow
read_macro_views slow
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_func
source $layer_rc
foreach {layer resistance} $supply_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

file delete $report_dir/place.txt

# ----------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------

# An unconstrained endpoint, a port without a delay or an unclocked
# register stops the flow before placement.
with_output_to_variable coverage {
  check_setup -verbose -no_input_delay -no_output_delay \
    -unconstrained_endpoints -no_clock -multiple_clock -loops
}
if {[regexp {Warning|Error} $coverage]} {
  puts $coverage
  error "place: the constraints leave paths uncovered"
}

# ----------------------------------------------------------------
# Clock lane
# ----------------------------------------------------------------

# A band of rows along the middle of the central channel is kept free of
# logic for the clock trunk and its H. It is blocked only while cells are
# placed, so that its rows and taps stay for the clock stage.
set block      [ord::get_db_block]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tile_boxes [$inst getBBox]
  }
}
set tile_rows_y [lsort -unique -integer [lmap box $tile_boxes {$box yMin}]]
if {[llength $tile_rows_y] != 2} {
  error "place: tiles stand in [llength $tile_rows_y] rows"
}
set channel_ymin 0
set channel_ymax 0
set lane_xmin    [lindex [lsort -integer [lmap box $tile_boxes {$box xMin}]] 0]
set lane_xmax    [[$block getCoreArea] xMax]
foreach box $tile_boxes {
  if {[$box yMin] == [lindex $tile_rows_y 0]} {
    set channel_ymin [expr {max($channel_ymin, [$box yMax])}]
  } else {
    set channel_ymax [$box yMin]
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lane_rows_below [expr {(($channel_ymax - $channel_ymin) / $row_height - $clock_lane_rows) / 2}]
set lane_ymin  [expr {$channel_ymin + $lane_rows_below * $row_height}]
set lane_ymax  [expr {$lane_ymin + $clock_lane_rows * $row_height}]
set clock_lane [odb::dbBlockage_create $block $lane_xmin $lane_ymin $lane_xmax $lane_ymax]
puts [format "place: clock lane %.3f to %.3f um over the central channel" \
  [ord::dbu_to_microns $lane_ymin] [ord::dbu_to_microns $lane_ymax]]

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------

source $design_dir/scan_stitch.tcl

estimate_parasitics -placement
timing_summary $report_dir/place.txt "global placement, slow corner"

# ----------------------------------------------------------------
# Slew, capacitance, fanout and setup
# ----------------------------------------------------------------

repair_placed_design $report_dir/place.txt

repair_timing -setup -setup_margin $setup_margin_ps

# ----------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------

detailed_placement
optimize_mirroring
odb::dbBlockage_destroy $clock_lane
check_placement -verbose

estimate_parasitics -placement
timing_summary $report_dir/place.txt "after detailed placement"

# ----------------------------------------------------------------
# Figures
# ----------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set macro_count 0
set macro_area  0.0
set cell_count  0
set cell_area   0.0
set tap_count   0
set slvt_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr tap_count
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}

set channel [open $report_dir/place.txt a]
puts $channel "== placement figures"
puts $channel [format "%-28s %10d" "macros"             $macro_count]
puts $channel [format "%-28s %10d" "standard cells"     $cell_count]
puts $channel [format "%-28s %10d" "tap and end cells"  $tap_count]
puts $channel [format "%-28s %10.1f um2" "macro area"   $macro_area]
puts $channel [format "%-28s %10.1f um2" "cell and tap area" $cell_area]
puts $channel [format "%-28s %10.1f um2" "core area"    $core_area]
puts $channel [format "%-28s %10.2f %%" "utilization"   [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]
puts $channel [format "%-28s %10.2f %%" "SLVT share"    [expr {100.0 * $slvt_count / max(1, $cell_count)}]]
close $channel

if {$slvt_count > $slvt_share_limit * $cell_count} {
  error "place: SLVT share above [expr {100 * $slvt_share_limit}]%"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $report_dir/place_setup.rpt

write_db      $build_dir/3_place.odb
write_def     $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# ----------------------------------------------------------------
# Picture
# ----------------------------------------------------------------

# Cells are smaller than a pixel at full view, so the picture shows the
# placement density over the macros, with the supply nets hidden.
gui::show {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 1600 $::report_dir/corr_top_place.png
} false
