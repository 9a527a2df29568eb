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

# One corner per session, so that no view mixes corners.
proc read_timing {corner} {
  suppress_message STA 1212
  foreach flavour $::cell_flavours {
    foreach library [liberty_files $corner $flavour] {
      read_liberty $library
    }
  }
}

# ----------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------

# A constraint that matches nothing, or an endpoint left unconstrained,
# stops the stage, because either one hides paths from every later step.
proc load_stage {corner database sdc} {
  read_physical
  read_timing $corner
  read_db $database

  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\].* not found} $messages unmatched]} {
    error "constraint matches nothing: $unmatched"
  }

  utl::teeStringBegin
  check_setup -verbose
  set problems [utl::teeStringEnd]
  if {[string trim $problems] ne ""} {
    error "check_setup reports problems with $sdc"
  }

  source $::layer_rc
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

# Slack and violation figures in ps, for the stage's own report
proc timing_summary {file title} {
  set channel [open $file a]
  puts $channel "== $title"
  puts $channel [format "%-28s %10.1f ps" "worst setup slack" [worst_slack -max]]
  puts $channel [format "%-28s %10.1f ps" "total negative slack" [total_negative_slack -max]]
  puts $channel [format "%-28s %10d"      "setup violations" [sta::endpoint_violation_count max]]
  close $channel
}
