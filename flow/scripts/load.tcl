# ----------------------------------------------------------------
# load.tcl
# Common OpenROAD session setup for every stage
# ----------------------------------------------------------------

source flow/scripts/platform.tcl
set design_dir $::env(DESIGN_DIR)
source $design_dir/design.tcl

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------
# Physical libraries
# ----------------------------------------------------------------

proc read_physical {} {
  read_lef $::tech_lef
  foreach flavour $::cell_flavours {
    read_lef [cell_lef $flavour]
  }
}

# ----------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------

# One corner per session, so that no view mixes corners. Stages that
# repair at several corners pass -corner with each.
proc read_timing {corner args} {
  suppress_message STA 1212
  foreach flavour $::cell_flavours {
    foreach library [liberty_files $corner $flavour] {
      read_liberty {*}$args $library
    }
  }
}

# The design's read_macro_views reads a corner's Liberty without
# -corner, which loads it into every corner. With several corners in
# the session, each call gets a read_liberty that adds its own corner.
proc read_macro_timing {corners} {
  if {[llength $corners] == 1} {
    read_macro_views [lindex $corners 0]
    return
  }
  rename ::read_liberty ::read_liberty_every_corner
  try {
    foreach corner $corners {
      proc ::read_liberty {args} "::read_liberty_every_corner -corner $corner {*}\$args"
      read_macro_views $corner
      rename ::read_liberty {}
    }
  } finally {
    if {[info procs ::read_liberty] ne ""} {
      rename ::read_liberty {}
    }
    rename ::read_liberty_every_corner ::read_liberty
  }
}

# ----------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------

# A constraint that matches nothing stops the stage, because it hides
# paths from every later step.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\].* not found} $messages unmatched]} {
    error "constraint matches nothing: $unmatched"
  }
}

# An endpoint left unconstrained stops the stage for the same reason.
# Extracted parasitics, one SPEF for each corner, are read ahead of the
# constraints, so that port budgets count from the extracted tree.
proc load_stage {corners database sdc {spef_files {}}} {
  read_physical
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_timing $corner -corner $corner
    }
  } else {
    read_timing $corners
  }
  if {[info procs ::read_macro_views] ne ""} {
    read_macro_timing $corners
  }
  read_db $database
  foreach corner $corners spef $spef_files {
    if {$spef eq ""} {
      continue
    }
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }

  read_constraints $sdc

  # OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is
  # held at 1, so in mode shift the gated registers would go untimed.
  # Sessions that time mode shift set scan_enable_free, and the enable is
  # then left free, which times the scan paths and the functional ones.
  if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    unset_case_analysis [get_ports $::scan_enable_port]
  }

  utl::teeStringBegin
  check_setup -verbose
  set problems [utl::teeStringEnd]
  if {[string trim $problems] ne ""} {
    error "check_setup reports problems with $sdc"
  }

  source $::layer_rc
  if {[info exists ::supply_layer_rc]} {
    foreach {layer resistance} $::supply_layer_rc {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
}

# Parasitics of a report session: placement or global-route estimates,
# or the extracted SPEF of the final database.
proc stage_spef {parasitics corner} {
  if {$parasitics eq "spef"} {
    return $::build_dir/final/${::design_name}_$corner.spef
  }
  return {}
}

proc estimate_stage_parasitics {parasitics caller} {
  switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    spef           {}
    default        { error "$caller: no parasitics called $parasitics" }
  }
}

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

# repair_design skips nets under case analysis, and both modes hold the
# scan enable constant, so its case is lifted while the design is
# repaired. Without that, one unbuffered net reaches every flop.
proc repair_placed_design {report} {
  unset_case_analysis [get_ports $::scan_enable_port]
  repair_design
  read_constraints $::sdc_func

  estimate_parasitics -placement
  timing_summary $report "after repair_design"
}

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

# Clock tree database at SS and FF, with the capacity that the level's
# route settings hold back on each layer
proc load_global_route {} {
  set ::clock_tree_built 1
  load_stage {slow fast} $::build_dir/4_cts.odb $::sdc_func
  set_dont_use $::place_dont_use
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer

  foreach {layer adjustment} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# global_route stops with an error while any overflow is left, and then
# writes its congestion markers. The usage table of each layer is kept
# in every case. Parasitics are then estimated from the new routes.
proc route_all {report} {
  file delete $report ${report}.markers
  utl::teeStringBegin
  global_route -congestion_report_file ${report}.markers -verbose
  set messages [utl::teeStringEnd]
  regexp {Final congestion report:.*?\n(Total[^\n]*)\n} $messages usage
  set channel [open $report w]
  puts $channel $usage
  close $channel

  estimate_parasitics -global_routing
}

# The router writes its last markers to the report, one line each.
proc drc_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  return $violations
}

# ----------------------------------------------------------------
# Ports
# ----------------------------------------------------------------

# Bit names of a scalar port or of a whole bus, in bit order
proc port_bits {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(\w+)\[(\d+)\]$} $name match base index] && $base eq $port} {
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# ----------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------

# Buffers that placement and repair add get no supply until the stored
# connection rules are applied again.
proc connect_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins left unconnected"
  }
}

# ----------------------------------------------------------------
# Results
# ----------------------------------------------------------------

proc core_area_um2 {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
}

proc master_area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Slack and violation figures in ps, for the stage's own report. With
# several corners, each figure is the worst over all of them.
proc timing_summary {file title} {
  set channel [open $file a]
  puts $channel "== $title"
  puts $channel [format "%-28s %10.1f ps" "worst setup slack" [worst_slack -max]]
  puts $channel [format "%-28s %10.1f ps" "total negative slack" [total_negative_slack -max]]
  puts $channel [format "%-28s %10d"      "setup violations" [sta::endpoint_violation_count max]]
  puts $channel [format "%-28s %10.1f ps" "worst hold slack" [worst_slack -min]]
  puts $channel [format "%-28s %10d"      "hold violations" [sta::endpoint_violation_count min]]
  close $channel
}
