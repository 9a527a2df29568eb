# ----------------------------------------------------------------
# flat_design.tcl
# Flat correlator netlist, Liberty and parasitics in sta
# ----------------------------------------------------------------

source flow/scripts/platform.tcl
source flow/corr_top/design.tcl

set tile_count   8
set sram_count   16
set scratch_dir  build/checks

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

source scripts/check_report.tcl

proc readable {file} {
  if {![file isfile $file] || ![file readable $file]} {
    error "cannot read $file"
  }
  return $file
}

# TOP_NETLIST set to none times the tile alone, with its own
# constraints, as the one instance at the root.
set top_netlist  [setting TOP_NETLIST]
set tile_netlist [setting TILE_NETLIST]
if {$top_netlist eq "none"} {
  set design_name    $tile_master
  set tile_instances [list ""]
} else {
  set tile_instances {}
  for {set tile 0} {$tile < $tile_count} {incr tile} {
    lappend tile_instances "g_tile\[$tile\].u_tile"
  }
}

# Name of a tile's object, given its path inside the tile
proc tile_path {instance name} {
  if {$instance eq ""} {
    return $name
  }
  return $instance/$name
}

# Output of a command as text. The stock with_output_to_variable runs
# its body in its own scope and drops any error, so it is not used.
proc captured {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  if {$status} {
    return -options $options $result
  }
  return $text
}

# ----------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------

# The ICG cells give their falling clock arc a condition that holds
# whenever the gate is open. With scan_en held at 1 the timer then drops
# the unconditional arc, which is the only rising one, and every gated
# flop loses its clock in mode shift. Each sequential file is read from
# a copy without that condition.
proc mended_liberty {file} {
  if {[file extension $file] eq ".gz"} {
    return $file
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {!$count} {
    return $file
  }
  set copy $::scratch_dir/liberty/[file tail $file]
  file mkdir [file dirname $copy]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}

proc read_flat_liberty {corner} {
  suppress_msg 1212
  foreach flavour $::cell_flavours {
    foreach file [liberty_files $corner $flavour] {
      read_liberty [mended_liberty [readable $file]]
    }
  }

  # The SRAM has a typical view only, which serves every corner.
  read_liberty [readable $::sram_liberty]
}

# ----------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------

proc read_flat_netlist {} {
  read_verilog [readable $::tile_netlist]
  if {$::top_netlist ne "none"} {
    read_verilog [readable $::top_netlist]
  }
  link_design -no_black_boxes $::design_name

  foreach instance $::tile_instances {
    if {$instance eq ""} {
      continue
    }
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne $::tile_master} {
      error "no tile instance $instance"
    }
    if {![llength [get_cells -quiet $instance/*]]} {
      error "$instance is empty, so the tile netlist did not link"
    }
  }

  set srams [get_cells -hierarchical -quiet -filter "ref_name == $::sram_master" *]
  set expected [expr {$::top_netlist eq "none" ? 0 : $::sram_count}]
  if {[llength $srams] != $expected} {
    error "[llength $srams] SRAM instances, expected $expected"
  }
}

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

# SPEF files by corner, top first, or the word none for a netlist
# without wires
proc parasitic_files {corner} {
  set files {}
  if {$::top_netlist ne "none"} {
    lappend files [setting TOP_SPEF_$corner]
  }
  lappend files [setting TILE_SPEF_$corner]
  set given [lsearch -all -inline -not -exact $files none]
  if {![llength $given]} {
    return {}
  }
  if {[llength $given] != [llength $files]} {
    error "parasitics given for one level only"
  }
  return [lmap file $files {readable $file}]
}

# The top file goes first. A net that crosses a tile pin is then joined
# from both files, while a top file read after the tiles would replace
# the joined net with its own part. Each tile file is read once for
# each instance, because a second read under the same -path adds its
# wire capacitance again.
proc read_flat_parasitics {files} {
  if {![llength $files]} {
    return
  }
  if {[llength $files] == 1} {
    read_spef_quietly [lindex $files 0]
    return
  }
  lassign $files top tile
  read_spef_quietly $top
  foreach instance $::tile_instances {
    read_spef_quietly -path $instance $tile
  }
}

# The reader only warns about a net, pin or instance that the netlist
# does not have, so any message it prints stops the check.
proc read_spef_quietly {args} {
  set text [captured { read_spef {*}$args }]
  set messages [split [string trim $text] "\n"]
  if {[llength $messages]} {
    error "read_spef $args: [llength $messages] messages, first: [lindex $messages 0]"
  }
}

# A driver without parasitics is accepted only when nothing loads it (an
# unused input bit). A partly annotated driver is listed with the loads
# that its network misses, one more space in.
proc check_annotation {} {
  set text [captured { report_parasitic_annotation -report_unannotated }]
  set section ""
  set missing {}
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section whole
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
      set section partial
    } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
      if {[loaded $name]} {
        lappend missing $name
      }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend missing $name
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
      continue
    } else {
      error "parasitic annotation report not understood: $line"
    }
  }
  if {![info exists count] || ![info exists partial]} {
    error "parasitic annotation report incomplete:\n$text"
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers without full parasitics, first [lindex $missing 0]"
  }
  return [list $count $partial]
}

# A top port has a net of its own name. A tile pin counts as a load.
proc loaded {name} {
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "parasitic annotation report names $name, which is no pin or port"
  }
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  return [expr {[llength $loads] > 0}]
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

proc read_mode_constraints {mode clock_tree_built} {
  set ::clock_tree_built $clock_tree_built
  read_sdc [readable constraints/${::design_name}_$mode.sdc]
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled      1
}
