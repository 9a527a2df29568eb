# ----------------------------------------------------------------
# pins.tcl
# Correlator tile pin placement, south and north edges
# ----------------------------------------------------------------

# Pin rows come from the floorplan settings.
set pin_pitch_um  0.48
set pin_width_um  0.024
set pin_length_um 0.24

# ----------------------------------------------------------------
# Edge rows
# ----------------------------------------------------------------

set block    [ord::get_db_block]
set die      [$block getDieArea]
set die_xmax [ord::dbu_to_microns [$die xMax]]
set die_ymax [ord::dbu_to_microns [$die yMax]]

set track_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_origin [ord::dbu_to_microns [lindex [$track_grid getGridX] 0]]
set track_pitch  [ord::dbu_to_microns [expr {[lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]}]]

set south_y [expr {$pin_length_um / 2.0}]
set north_y [expr {$die_ymax - $pin_length_um / 2.0}]

foreach {edge ports y} [list south $south_pins $south_y north $north_pins $north_y] {
  set names {}
  foreach port $ports {
    set bits [port_bits $port]
    if {![llength $bits]} {
      error "pins: no port $port on the $edge edge"
    }
    lappend names {*}$bits
  }

  set span  [expr {($pin_pitch_um * ([llength $names] - 1))}]
  set start [expr {$die_xmax / 2.0 - $span / 2.0}]
  set start [expr {$track_origin + round(($start - $track_origin) / $track_pitch) * $track_pitch}]
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer \
      -location [list $x $y] -pin_size [list $pin_width_um $pin_length_um] \
      -force_to_die_boundary
    set x [expr {$x + $pin_pitch_um}]
  }
  puts "pins: [llength $names] on the $edge edge from $start um"
}
