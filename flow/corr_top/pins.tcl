# ----------------------------------------------------------------
# pins.tcl
# Correlator top pin placement, west and south edges
# ----------------------------------------------------------------

# Tag lanes enter on the west edge beside the binner, lane 0 at the
# south, each valid bit ahead of its 32 time bits.
set tag_lanes     8
set tag_lane_bits 32

# clk takes the first place at the south-west corner. The readout and
# scan ports follow on clk, then the register port and its clock.
set south_groups {
  clk
  rst_n
  scan_en
  scan_in
  scan_out
  dma_ready
  dma_valid
  dma_last
  dma_data
  reg_req
  reg_we
  reg_addr
  reg_wdata
  reg_ack
  reg_rdata
  cfg_rst_n
  cfg_clk
}

set west_pin_pitch_um  0.576
set south_pin_pitch_um 0.48
set south_pin_start_um 2.4
set pin_width_um       0.024
set pin_length_um      0.24

# ----------------------------------------------------------------
# Port names in order
# ----------------------------------------------------------------

# A group is a scalar port or a whole bus in bit order.
proc expand_ports {groups} {
  set names {}
  foreach group $groups {
    set bits [port_bits $group]
    if {![llength $bits]} {
      error "pins: no port $group"
    }
    lappend names {*}$bits
  }
  return $names
}

proc track_of {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set origins [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [ord::dbu_to_microns [lindex $origins 0]]
  set pitch  [ord::dbu_to_microns [expr {[lindex $origins 1] - [lindex $origins 0]}]]
  return [list $origin $pitch]
}

# ----------------------------------------------------------------
# West edge
# ----------------------------------------------------------------

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

set west_names {}
for {set lane 0} {$lane < $tag_lanes} {incr lane} {
  lappend west_names "tag_valid\[$lane\]"
  for {set bit 0} {$bit < $tag_lane_bits} {incr bit} {
    lappend west_names "tag_time\[[expr {$tag_lane_bits * $lane + $bit}]\]"
  }
}
foreach name $west_names {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: no port $name"
  }
}
lassign [track_of $west_pin_layer y] origin pitch
set span  [expr {$west_pin_pitch_um * ([llength $west_names] - 1)}]
set start [expr {$origin + round(($die_height / 2.0 - $span / 2.0 - $origin) / $pitch) * $pitch}]
set y $start
foreach name $west_names {
  place_pin -pin_name $name -layer $west_pin_layer \
    -location [list [expr {$pin_length_um / 2}] $y] -pin_size [list $pin_length_um $pin_width_um] \
    -force_to_die_boundary
  set y [expr {$y + $west_pin_pitch_um}]
}
puts [format "pins: %d on the west edge from %.3f um" [llength $west_names] $start]

# ----------------------------------------------------------------
# South edge
# ----------------------------------------------------------------

set south_names [expand_ports $south_groups]
lassign [track_of $south_pin_layer x] origin pitch
set start [expr {$origin + round(($south_pin_start_um - $origin) / $pitch) * $pitch}]
set x $start
foreach name $south_names {
  place_pin -pin_name $name -layer $south_pin_layer \
    -location [list $x [expr {$pin_length_um / 2}]] -pin_size [list $pin_width_um $pin_length_um] \
    -force_to_die_boundary
  set x [expr {$x + $south_pin_pitch_um}]
}
puts [format "pins: %d on the south edge from %.3f um" [llength $south_names] $start]

set placed [expr {[llength $west_names] + [llength $south_names]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed of [llength [$block getBTerms]] ports placed"
}
