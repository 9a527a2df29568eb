# ----------------------------------------------------------------
# hold_report.tcl
# Worst hold endpoints and hold buffers by load
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/route.tcl

set corner   $::env(CORNER)
set database $build_dir/final/$design_name.odb
set spef     $build_dir/final/${design_name}_$corner.spef

set ::clock_tree_built 1
load_stage $corner $database $sdc_func $spef

set block [ord::get_db_block]

# ----------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------

proc pin_owner {pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

file mkdir $report_dir
set channel [open $report_dir/hold_${corner}.txt w]
puts $channel "== hold, mode func, corner $corner, $database"
puts $channel [format "%-60s %-22s %-60s %9s" endpoint cell startpoint "slack ps"]
set paths [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1]
foreach path $paths {
  set endpoint   [get_property $path endpoint]
  set startpoint [get_property $path startpoint]
  puts $channel [format "%-60s %-22s %-60s %9.1f" [get_full_name $endpoint] \
    [pin_owner $endpoint] [get_full_name $startpoint] [get_property $path slack]]
}

# ----------------------------------------------------------------
# Hold buffers by what they drive
# ----------------------------------------------------------------

# A hold buffer is named hold* by repair_timing. Each is traced forward
# through further buffers to the pins that its chain ends on, and counted
# once, in the first group that one of those pins falls in.
proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc chain_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend sinks port
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[is_hold_buffer $load_inst]} {
          if {![dict exists $seen [$load_inst getName]]} {
            dict set seen [$load_inst getName] 1
            lappend pending $load_inst
          }
          continue
        }
        lappend sinks [[$load_inst getMaster] getName]
      }
    }
  }
  return $sinks
}

proc chain_source {inst} {
  set current $inst
  while {1} {
    set driver_net ""
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver_net [$iterm getNet]
      }
    }
    if {$driver_net eq ""} {
      return other
    }
    if {[llength [$driver_net getBTerms]]} {
      return port
    }
    set driver [$driver_net getFirstOutput]
    if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} {
      return other
    }
    set current [$driver getInst]
  }
}

set groups {sram_input tile_input output_port input_port other}
foreach group $groups {
  set count($group) 0
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr hold_buffers
  set sinks [chain_sinks $inst]
  if {[lsearch -glob $sinks fakeregfile*] >= 0} {
    incr count(sram_input)
  } elseif {[lsearch -exact $sinks port] >= 0} {
    incr count(output_port)
  } elseif {[chain_source $inst] eq "port"} {
    incr count(input_port)
  } elseif {[lsearch -exact $sinks corr_tile] >= 0} {
    incr count(tile_input)
  } else {
    incr count(other)
  }
}

puts $channel ""
puts $channel [format "%-28s %8d" "hold buffers" $hold_buffers]
foreach group $groups {
  puts $channel [format "%-28s %8d" $group $count($group)]
}
close $channel
puts "hold report: $report_dir/hold_${corner}.txt, $hold_buffers hold buffers"
