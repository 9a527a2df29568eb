# ----------------------------------------------------------------
# bumps.tcl
# Supply bump array and its feed points on M9
# ----------------------------------------------------------------

# VDD and VSS bumps alternate in a checkerboard at 40 um, centred on the
# die. Each bump feeds the M9 straps of its net under its 16 um pad at
# points 4 um apart, because one point per bump overstates the drop of
# the thin M9.
set bump_pitch_um      40.0
set bump_pad_um        16.0
set feed_step_um       4.0
set bump_layer         M9

set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set bump_columns [expr {int(floor(($die_width - $bump_pad_um) / $bump_pitch_um)) + 1}]
set bump_rows    [expr {int(floor(($die_height - $bump_pad_um) / $bump_pitch_um)) + 1}]
set first_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch_um) / 2.0}]
set first_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch_um) / 2.0}]

# ----------------------------------------------------------------
# Strap shapes by net
# ----------------------------------------------------------------

set straps {}
foreach net_name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $bump_layer} {
        continue
      }
      lappend boxes [list \
        [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
        [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  dict set straps $net_name $boxes
}

# ----------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------

set points {VDD {} VSS {}}
set bumps  {}
set half_pad [expr {$bump_pad_um / 2.0}]
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch_um}]
    set y [expr {$first_y + $row * $bump_pitch_um}]
    lappend bumps [list $net_name $x $y]

    set fed 0
    foreach box [dict get $straps $net_name] {
      lassign $box xmin ymin xmax ymax
      if {$xmax < $x - $half_pad || $xmin > $x + $half_pad} {
        continue
      }
      set centre_x [expr {($xmin + $xmax) / 2.0}]
      for {set step -1.5} {$step <= 1.5} {set step [expr {$step + 1.0}]} {
        set point_y [expr {$y + $step * $feed_step_um}]
        if {$point_y >= $ymin && $point_y <= $ymax} {
          dict lappend points $net_name [list $centre_x $point_y]
          incr fed
        }
      }
    }
    if {!$fed} {
      error "bumps: the $net_name bump at $x $y um covers no $bump_layer strap of its net"
    }
  }
}

# ----------------------------------------------------------------
# Lists
# ----------------------------------------------------------------

# One file to paste under [power] of the sign-off configuration, and one
# with the bump centres.
set channel [open $build_dir/power_sources.toml w]
puts $channel "# $bump_rows x $bump_columns bumps at $bump_pitch_um um, $bump_pad_um um pads, on $bump_layer"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \["
  foreach point [dict get $points $net_name] {
    puts $channel [format "  \[\"%s\", %.3f, %.3f\]," $bump_layer {*}$point]
  }
  puts $channel "\]"
}
close $channel

set channel [open $report_dir/bumps.txt w]
puts $channel [format "%-4s %10s %10s" net x_um y_um]
foreach bump $bumps {
  puts $channel [format "%-4s %10.3f %10.3f" {*}$bump]
}
close $channel

puts "bumps: [llength $bumps] bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points"
