# ----------------------------------------------------------------
# clock_report.tcl
# Trunk arrival, register latency and flat skew, one corner
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/route.tcl

set stage      $::env(STAGE)
set database   $::env(DATABASE)
set corner     $::env(CORNER)
set parasitics $::env(PARASITICS)

set ::clock_tree_built 1
load_stage $corner $database $sdc_func [stage_spef $parasitics $corner]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

estimate_stage_parasitics $parasitics "clock report"

# The tile's own insertion at this corner, from its view
set view_late  [tile_clock_insertion $corner max]
set view_early [tile_clock_insertion $corner min]

# ----------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------

# Each row holds a clock pin's name, late and early arrival and slew.
proc arrival_row {pin} {
  return [list [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
}

proc column {rows index} {
  return [lmap row $rows {lindex $row $index}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set tile_rows {}
set sram_rows {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {$cell ni [list $tile_master $sram_master]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock] || [get_property $pin lib_pin_name] eq $compute_clock_port} {
      if {$cell eq $tile_master} {
        lappend tile_rows [arrival_row $pin]
      } else {
        lappend sram_rows [arrival_row $pin]
      }
    }
  }
}
set tile_rows [lsort -dictionary -index 0 $tile_rows]

# Flops of the top alone, without the macros that the timer counts as
# registers
proc flop_rows {clock_name} {
  set rows {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell ni [list $::tile_master $::sram_master]} {
      lappend rows [arrival_row $pin]
    }
  }
  return $rows
}

set register_rows [flop_rows $compute_clock_port]
set config_rows   [flop_rows $register_clock_port]
if {![llength $tile_rows] || ![llength $sram_rows] || ![llength $register_rows] || ![llength $config_rows]} {
  error "clock report: a group of clock pins is empty"
}

set tile_late      [column $tile_rows 1]
set tile_early     [column $tile_rows 2]
set register_late  [column $register_rows 1]
set register_early [column $register_rows 2]

# The tile's flops lie between its pin's arrival plus the view's min
# and max clock tree paths. Skew is the spread of late arrivals, and the
# figure with on-chip variation runs from the earliest early arrival.
set tile_flops_low   [lmap value $tile_late {expr {$value + $view_early}}]
set tile_flops_late  [lmap value $tile_late {expr {$value + $view_late}}]
set tile_flops_early [lmap value $tile_early {expr {$value + $view_early}}]
set flat_max       [tcl::mathfunc::max {*}$tile_flops_late {*}$register_late]
set flat_skew      [expr {$flat_max - [tcl::mathfunc::min {*}$tile_flops_low {*}$register_late]}]
set flat_skew_ocv  [expr {$flat_max - [tcl::mathfunc::min {*}$tile_flops_early {*}$register_early]}]
set tile_skew      [expr {[tcl::mathfunc::max {*}$tile_late] - [tcl::mathfunc::min {*}$tile_late]}]

# ----------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------

# Each is compared with the mean of its clock's flops, midway between
# early and late, against the larger of 5% of the period and 30 ps. The
# flops are found through the logic between them and the ports. The
# scan enable reaches every flop and is held constant in both modes, so
# it is left out.
proc is_flop {master} {
  return [string match SDFH* [$master getName]]
}

proc is_logic {master} {
  return [expr {![$master isBlock] && ![string match SDFH* [$master getName]]
                && ![string match ICG* [$master getName]]}]
}

set block [ord::get_db_block]
set port_flops {}
set forward  {}
set backward {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[$bterm getName] ni [list $compute_clock_port $register_clock_port $scan_enable_port]} {
      lappend forward [$bterm getNet]
    }
  } else {
    lappend backward [$bterm getNet]
  }
}

set seen {}
while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop [$inst getMaster]]} {
      dict set port_flops [string map {\\ {}} [$inst getName]] 1
    } elseif {[is_logic [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
}

set seen {}
while {[llength $backward]} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop [$inst getMaster]]} {
      dict set port_flops [string map {\\ {}} [$inst getName]] 1
    } elseif {[is_logic [$inst getMaster]]} {
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"
            && [[$input getNet] getSigType] ni {POWER GROUND}} {
          lappend backward [$input getNet]
        }
      }
    }
  }
}

set port_rows {}
foreach clock_name [list $compute_clock_port $register_clock_port] {
  set rows   [flop_rows $clock_name]
  set centre [mean [lmap row $rows {expr {([lindex $row 1] + [lindex $row 2]) / 2.0}}]]
  set period [get_property [get_clocks $clock_name] period]
  set allowed [expr {max(0.05 * $period, 30.0)}]
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach row $rows {
    set inst [regsub {/[^/]*$} [lindex $row 0] {}]
    if {![dict exists $port_flops $inst]} {
      continue
    }
    incr count
    set offset [expr {([lindex $row 1] + [lindex $row 2]) / 2.0 - $centre}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [lindex $row 0]
    }
  }
  lappend port_rows [list $clock_name $count $centre $worst $allowed $worst_pin]
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

file mkdir $report_dir/clock
set channel [open $report_dir/clock/${stage}_$corner.txt w]
puts $channel "== $stage, clocks at corner $corner, parasitics from $parasitics, times in ps"
puts $channel ""
puts $channel [format "%-32s %9s %9s %9s" "tile clk pin" late early slew]
foreach row $tile_rows {
  puts $channel [format "%-32s %9.1f %9.1f %9.1f" {*}$row]
}
puts $channel ""
puts $channel [format "%-32s %9.1f" "tile pin spread, late"           $tile_skew]
puts $channel [format "%-32s %9.1f" "tile insertion, view min"        $view_early]
puts $channel [format "%-32s %9.1f" "tile insertion, view max"        $view_late]
puts $channel [format "%-32s %9.1f" "tile insertion, balanced to"     $tile_insertion_ps]
puts $channel [format "%-32s %9d"   "$compute_clock_port flops"       [llength $register_rows]]
puts $channel [format "%-32s %9.1f" "register latency min"            [tcl::mathfunc::min {*}$register_late]]
puts $channel [format "%-32s %9.1f" "register latency mean"           [mean $register_late]]
puts $channel [format "%-32s %9.1f" "register latency max"            [tcl::mathfunc::max {*}$register_late]]
puts $channel [format "%-32s %9.1f" "register latency early min"      [tcl::mathfunc::min {*}$register_early]]
puts $channel [format "%-32s %9.1f" "register clock pin slew max"     [tcl::mathfunc::max {*}[column $register_rows 3]]]
puts $channel [format "%-32s %9.1f" "SRAM clock pin latency min"      [tcl::mathfunc::min {*}[column $sram_rows 1]]]
puts $channel [format "%-32s %9.1f" "SRAM clock pin latency max"      [tcl::mathfunc::max {*}[column $sram_rows 1]]]
puts $channel [format "%-32s %9d"   "$register_clock_port flops"      [llength $config_rows]]
puts $channel [format "%-32s %9.1f" "$register_clock_port latency min" [tcl::mathfunc::min {*}[column $config_rows 1]]]
puts $channel [format "%-32s %9.1f" "$register_clock_port latency max" [tcl::mathfunc::max {*}[column $config_rows 1]]]
puts $channel [format "%-32s %9.1f" "$register_clock_port clock pin slew max" [tcl::mathfunc::max {*}[column $config_rows 3]]]
puts $channel ""
puts $channel [format "%-32s %9.1f" "flat insertion max"              $flat_max]
puts $channel [format "%-32s %9.1f" "flat skew, tiles and top"        $flat_skew]
puts $channel [format "%-32s %9.1f" "flat skew with variation"        $flat_skew_ocv]
puts $channel ""
puts $channel [format "%-10s %6s %9s %9s %9s  %s" "port flops" count mean worst allowed "worst pin"]
foreach row $port_rows {
  puts $channel [format "%-10s %6d %9.1f %9.1f %9.1f  %s" {*}$row]
}
close $channel
