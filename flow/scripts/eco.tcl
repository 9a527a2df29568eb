# ----------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database, one mode per session
# ----------------------------------------------------------------

# The routed database is timed with its extracted parasitics at SS and
# FF. Where a mode misses, the missing paths are repaired, only the new
# and resized cells are legalized, the nets whose pins changed lose their
# wires and are routed again, and the rows are filled once more. Where
# the mode meets its timing, the database passes through unchanged.

source flow/scripts/load.tcl
source $design_dir/place.tcl
source $design_dir/route.tcl

# Slew repair on the routed database: wires longer than this get a
# buffer, and slew and capacitance keep this share of their limits.
set eco_max_wire_length_um 100
set eco_slew_margin_pct    10

# Port buffers, and the ports left without one.
set eco_port_buffer       BUFx4f_ASAP7_75t_L
set eco_unbuffered_ports  {}

set mode     $::env(MODE)
set input    $::env(INPUT)
set output   $::env(OUTPUT)
set spef     $::env(SPEF)

# An input delay that counts from a reference pin can't be replaced by
# another mode's in one session, so each mode has a session of its own.
# Mode shift is repaired for hold only: it shifts at 100 MHz.
set ::clock_tree_built 1
set ::scan_enable_free [expr {$mode eq "shift"}]
load_stage {slow fast} $input [set sdc_$mode] [list $spef $spef]
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

set report $report_dir/eco_$mode.txt
file delete $report
timing_summary $report "routed, extracted, mode $mode"

# Slew and capacitance are repaired in mode func, which both modes share
# in their nets. The flow's final report at SS read slews up to 456 ps
# against the 320 ps limit on wires of 100 to 190 um behind BUFx2 and
# BUFx3, which global routing had estimated at most 347 ps.
proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
# A port whose net meets a cell other than a buffer gets a buffer of its
# own beside the port, as sign-off asks of every digital port. The clock
# ports already drive the trunks' first buffers.
proc ports_to_buffer {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [$bterm getName] in $::eco_unbuffered_ports} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getMTerm] getMaster] getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

proc buffer_port {bterm} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::eco_port_buffer]
  set core   [$block getCoreArea]
  set net    [$bterm getNet]
  set name   [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
  set inner  [odb::dbNet_create $block ${name}_port_net]
  # The port keeps its net, whose name the netlist gives the port, and
  # the cells move to the inner net. An output port that left its net
  # for a new one merged the two nets under one name in the netlist.
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set unbuffered_ports {}
if {$mode eq "func"} {
  set unbuffered_ports [ports_to_buffer]
}
set port_names [lmap bterm $unbuffered_ports {$bterm getName}]
puts "eco: [llength $unbuffered_ports] ports without a buffer: $port_names"
set electrical_short [expr {$mode eq "func" && [electrical_misses] > 0}]
set setup_short [expr {$mode eq "func" && [worst_slack -max] < 0}]
set hold_short  [expr {[worst_slack -min] < 0}]
puts "eco: mode $mode, [electrical_misses] slew and capacitance misses"
if {![llength $unbuffered_ports] && !$electrical_short && !$setup_short && !$hold_short} {
  puts "eco: mode $mode meets timing, database unchanged"
  file copy -force $input $output
  exit
}

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

# Each cell's master before repair, to find the new and resized ones.
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# Signal nets without wires, counted before and after repair.
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1
        && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
puts "eco: [unrouted_nets] signal nets without wires before repair"

# Both modes hold the scan enable constant, which repair_design skips, so
# its case is lifted meanwhile. Long wires are split at the given length.
global_route -start_incremental
foreach bterm $unbuffered_ports {
  buffer_port $bterm
}
if {[llength $unbuffered_ports]} {
  read_constraints [set sdc_$mode]
}
set electrical_short [expr {$mode eq "func" && [electrical_misses] > 0}]
if {$electrical_short} {
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -max_wire_length $eco_max_wire_length_um \
    -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
  read_constraints [set sdc_$mode]
  puts "eco: [electrical_misses] slew and capacitance misses after repair_design"
}
if {[worst_slack -max] < 0 && $mode eq "func"} {
  repair_timing -setup -setup_margin $repair_setup_margin_ps
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $repair_hold_margin_ps
}

set changed {}
array set is_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
    set is_changed($name) 1
  }
}
puts "eco: [llength $changed] new or resized cells, [unrouted_nets] signal nets without wires"

# Only the new and resized cells move in legalization: every other cell
# is locked meanwhile and gets its own status back afterwards.
array set status_before {}
foreach inst [$block getInsts] {
  if {[info exists is_changed([$inst getName])] || [$inst isFixed]} {
    continue
  }
  set status_before([$inst getName]) [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {name status} [array get status_before] {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Every signal net loses its wires and is routed again along the global
# routes. Rerouting only the nets on the new cells and their neighbours
# first stopped with DRT-1231 (a pin without access point) on a flop beside
# a hold buffer, and then stalled at 118 violations for 60 passes, most of
# them shorts and end-of-line spacing between the new nets and wires kept
# from before.
proc destroy_wires {inst} {
  set destroyed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets lose their wires"
global_route -end_incremental

# ----------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------

# Should the router still find a pin without access point, the nets of
# that pin's cell lose their wires too and routing starts again.
set drc_report $report_dir/5_3_eco_${mode}_drc.rpt
file delete $drc_report
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log match pin_inst]} {
    error "eco: detailed routing stopped: $message"
  }
  set inst [$block findInst $pin_inst]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $pin_inst]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $pin_inst for the pin without access point"
  }
  puts "eco: attempt $attempt stopped at $pin_inst, [destroy_wires $inst] of its nets lose their wires"
}

filler_placement -prefix FILL_ $fill_cells
check_placement -verbose
connect_supplies
check_antennas -report_file $report_dir/5_3_eco_${mode}_antennas.rpt

set violations [drc_violations $drc_report]
if {$violations} {
  write_db [file rootname $output]_failed.odb
  error "eco: detailed routing left $violations violations, listed in $drc_report"
}

write_db $output
