# ----------------------------------------------------------------
# outline.tcl
# Correlator top outline, tiles, SRAMs, halos and taps
# ----------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

proc snap_down {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc snap_up {value grid} {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

proc snap_near {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend found [lindex $pair 1]
  }
  return $found
}

proc common_prefix {first second} {
  set length [expr {min([string length $first], [string length $second])}]
  set count 0
  while {$count < $length && [string index $first $count] eq [string index $second $count]} {
    incr count
  }
  return $count
}

# ----------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------

set site [[$db findMaster $tap_cell] getSite]
set row_height [microns [$site getHeight]]

set tile_lib_master [$db findMaster $tile_master]
set sram_lib_master [$db findMaster $sram_master]
if {$tile_lib_master eq "NULL" || $sram_lib_master eq "NULL"} {
  error "outline: no LEF for $tile_master or $sram_master"
}
set tile_width  [microns [$tile_lib_master getWidth]]
set tile_height [microns [$tile_lib_master getHeight]]
set sram_width  [microns [$sram_lib_master getWidth]]
set sram_height [microns [$sram_lib_master getHeight]]

set tiles [instances_of $tile_master]
set srams [instances_of $sram_master]
set tile_count [llength $tiles]
set columns    [expr {$tile_count / 2}]
if {$tile_count == 0 || $tile_count % 2 || [llength $srams] != 2 * $tile_count} {
  error "outline: found $tile_count tiles and [llength $srams] SRAMs, expected two rows of tiles and two SRAMs a tile"
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set macro_area [expr {$tile_count * $tile_width * $tile_height + [llength $srams] * $sram_width * $sram_height}]
set sized_area [expr {$macro_area + $cell_area_growth * $cell_area}]

# ----------------------------------------------------------------
# Stack of rows
# ----------------------------------------------------------------

# Height is two SRAM strips, two tile rows and the central channel, all
# in whole rows, and the width is twice the die height. The channel and
# the strips are chosen for the utilization nearest the target among
# stacks whose north SRAMs end flush with the core on the M4 track grid.
set tile_rows        [expr {int(ceil($tile_height / $row_height - 1e-6))}]
set tile_row_excess  [expr {$tile_rows * $row_height - $tile_height}]
set channel_rows_max [expr {int(floor(($central_channel_max_um - $tile_row_excess) / $row_height + 1e-6))}]
set strip_rows_min   [expr {int(ceil($sram_strip_min_um / $row_height - 1e-6))}]

set best {}
for {set channel_rows $channel_rows_max} {$channel_rows > $channel_rows_max - 4} {incr channel_rows -1} {
  for {set strip_rows $strip_rows_min} {$strip_rows < $strip_rows_min + 80} {incr strip_rows} {
    set rows        [expr {2 * $strip_rows + 2 * $tile_rows + $channel_rows}]
    set core_height [expr {$rows * $row_height}]
    set die_height  [expr {$core_height + 2 * $core_margin_um}]
    set die_width   [expr {$aspect_ratio * $die_height}]
    set core_width  [expr {$die_width - 2 * $core_margin_um}]
    set utilization [expr {$sized_area / ($core_width * $core_height)}]
    set north_y     [expr {$core_margin_um + $core_height - $sram_height}]
    set shortfall   [expr {$north_y - [snap_down $north_y $macro_grid_y_um]}]
    if {$shortfall > $flush_tolerance_um} {
      continue
    }
    set miss [expr {abs($utilization - $target_utilization)}]
    if {![llength $best] || $miss < [lindex $best 0] - 1e-9} {
      set best [list $miss $channel_rows $strip_rows]
    }
  }
}
if {![llength $best]} {
  error "outline: no stack puts the north SRAMs flush with the core edge"
}
lassign $best miss channel_rows strip_rows

set rows        [expr {2 * $strip_rows + 2 * $tile_rows + $channel_rows}]
set core_height [format %.3f [expr {$rows * $row_height}]]
set die_height  [format %.3f [expr {$core_height + 2 * $core_margin_um}]]
set die_width   [format %.3f [expr {$aspect_ratio * $die_height}]]
set core_xmin   $core_margin_um
set core_ymin   $core_margin_um
set core_xmax   [format %.3f [expr {$die_width - $core_margin_um}]]
set core_ymax   [format %.3f [expr {$die_height - $core_margin_um}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_xmin $core_ymin $core_xmax $core_ymax]
source $track_script

set core_area [expr {($core_xmax - $core_xmin) * ($core_ymax - $core_ymin)}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height [expr {$core_xmax - $core_xmin}] [expr {$core_ymax - $core_ymin}]]
puts [format "outline: strips %d rows (%.2f um), central channel %d rows (%.2f um), tiles %d rows" \
  $strip_rows [expr {$strip_rows * $row_height}] $channel_rows [expr {$channel_rows * $row_height}] $tile_rows]
puts [format "outline: utilization %.1f%% with the synthesized cells, %.1f%% with %.2f times their area" \
  [expr {100.0 * ($macro_area + $cell_area) / $core_area}] [expr {100.0 * $sized_area / $core_area}] $cell_area_growth]

# ----------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------

# The first half of the tiles by name forms the north row (R0), the rest
# the south row (MX), column by column from west to east, so that tiles
# r and r + columns share a broadcast column. Both rows face the central
# channel with their south pins, and the east column meets the core edge.
set tile_pitch [snap_up [expr {$tile_width + $tile_channel_um}] $macro_grid_x_um]
if {$tile_pitch - $tile_width > $tile_channel_max_um} {
  error "outline: tile channel [expr {$tile_pitch - $tile_width}] um is wider than $tile_channel_max_um um"
}
set east_x  [snap_down [expr {$core_xmax - $tile_width}] $macro_grid_x_um]
set south_y [format %.3f [expr {$core_ymin + $strip_rows * $row_height}]]
set north_y [format %.3f [expr {$south_y + ($tile_rows + $channel_rows) * $row_height}]]
set west_x  [format %.3f [expr {$east_x - ($columns - 1) * $tile_pitch}]]
if {$west_x < $core_xmin} {
  error "outline: four tile columns do not fit the core width"
}

set index 0
foreach tile $tiles {
  set column [expr {$index % $columns}]
  set x [format %.3f [expr {$west_x + $column * $tile_pitch}]]
  if {$index < $columns} {
    place_macro -macro_name [$tile getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$tile getName] -location [list $x $south_y] -orientation MX -exact
  }
  $tile setPlacementStatus FIRM
  incr index
}

# ----------------------------------------------------------------
# Cube bank SRAMs
# ----------------------------------------------------------------

# Each SRAM belongs to the tile whose name shares the longest prefix with
# its own. The pair stands centred over its tile, the first by name
# mirrored (MY) on the west and the second upright on the east, so both
# pin edges face the bank logic in the gap.
set sram_north_y [snap_down [expr {$core_ymax - $sram_height}] $macro_grid_y_um]
set sram_south_y $core_ymin

set owner {}
foreach sram $srams {
  set best_tile ""
  set best_length -1
  foreach tile $tiles {
    set length [common_prefix [$sram getName] [$tile getName]]
    if {$length > $best_length} {
      set best_length $length
      set best_tile $tile
    }
  }
  dict lappend owner [$best_tile getName] $sram
}

set index 0
foreach tile $tiles {
  set pair [dict get $owner [$tile getName]]
  if {[llength $pair] != 2} {
    error "outline: [$tile getName] owns [llength $pair] SRAMs"
  }
  set bounds   [$tile getBBox]
  set centre_x [expr {([microns [$bounds xMin]] + [microns [$bounds xMax]]) / 2.0}]
  set y        [expr {$index < $columns ? $sram_north_y : $sram_south_y}]
  set west_sram_x [snap_near [expr {$centre_x - $sram_pair_gap_um / 2.0 - $sram_width}] $macro_grid_x_um]
  set east_sram_x [snap_near [expr {$centre_x + $sram_pair_gap_um / 2.0}] $macro_grid_x_um]

  place_macro -macro_name [[lindex $pair 0] getName] -location [list $west_sram_x $y] -orientation MY -exact
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $east_sram_x $y] -orientation R0 -exact
  foreach sram $pair {
    $sram setPlacementStatus FIRM
  }
  incr index
}

# ----------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------

# Rows are cut around every macro with its halo, and a remnant narrower
# than a tap pitch allows is dropped, which clears the tile channels.
tapcell -distance $tap_distance_um \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x_um -halo_width_y $macro_halo_y_um \
  -row_min_width $row_min_width_um
