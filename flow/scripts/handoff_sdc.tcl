# ----------------------------------------------------------------
# handoff_sdc.tcl
# Hand-off SDC of one mode and corner
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source flow/scripts/clock_gate_liberty.tcl

set mode       $::env(MODE)
set corner     $::env(CORNER)
set output     [file normalize $::env(OUTPUT)]
set source_sdc constraints/${design_name}_$mode.sdc
set spef       $build_dir/final/${design_name}_$corner.spef

# The session is sign-off's: the final database, this corner's
# parasitics, the tree built and the flow's SDC of the mode.
read_physical
suppress_message STA 1212
foreach flavour $cell_flavours {
  foreach file [liberty_files $corner $flavour] {
    read_liberty [clock_gate_liberty $file [file dirname $output]/liberty]
  }
}
if {[info procs ::read_macro_views] ne ""} {
  read_macro_views $corner
}
read_db $build_dir/final/$design_name.odb
read_spef $spef

set ::clock_tree_built 1
read_constraints $source_sdc

# Mode shift holds scan_en at 1, and OpenSTA passes no clock edge through
# a clock gate whose test enable is held, so the registers behind the
# gates are unclocked there. The flow's sessions free the enable; the
# hand-off keeps the SDC as sign-off reads it, so check_setup's summary
# goes into the header, and the read check must find the same.
utl::teeStringBegin
check_setup
set problems [string trim [utl::teeStringEnd]]
set setup_summary [expr {$problems eq "" ? "clean" : [join [lmap line [split $problems \n] {
  regsub {^Warning: } [string trim $line] {}}] "; "]}]

# ----------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------

# The port budgets count from the register that the sign-off helper
# chose for each clock. Its arrivals go into the header, and the report
# gives them beside the clock's other figures.
proc arrival {pin side} {
  return [get_property $pin arrival_${side}_rise]
}

set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin   $::clock_arrival::chosen($key)
  set early [arrival $pin min]
  set late  [arrival $pin max]
  lappend references [list $clock $label $early $late [expr {($early + $late) / 2}]]
}
if {![llength $references]} {
  error "$source_sdc: no port budget names a reference register"
}

set report_file $report_dir/handoff_sdc_${mode}_$corner.txt
set channel [open $report_file w]
puts $channel "Clock arrivals in ps, mode $mode, corner $corner, [file tail $spef]"
foreach clock [lsort -unique [lmap entry $references {lindex $entry 0}]] {
  set lates  {}
  set earlys {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
    lappend lates  [arrival $pin max]
    lappend earlys [arrival $pin min]
  }
  set mean [mean_clock_arrival $clock]
  puts $channel [format "%-8s %4d flip-flops, late %.1f to %.1f, early %.1f to %.1f, helper's mean %.1f" $clock \
    [llength $lates] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
    [tcl::mathfunc::min {*}$earlys] [tcl::mathfunc::max {*}$earlys] $mean]
}
foreach entry $references {
  lassign $entry clock label early late middle
  puts $channel [format "%-8s reference %s, early %.1f, late %.1f, midway %.1f" $clock $label $early $late $middle]
}
close $channel

# ----------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------

set written $output.written
write_sdc -no_timestamp -digits 4 $written
set channel [open $written r]
set body [read $channel]
close $channel
file delete $written

set rule  "# [string repeat - 64]"
set lines [list $rule "# [file tail $output]" "# Hand-off constraints of $design_name, mode $mode, corner $corner" $rule ""]
foreach {name value} [list \
    level   $design_name \
    mode    $mode \
    corner  "$corner, with [file tail $spef] and the [dict get $corner_tags $corner] Liberty" \
    release $::env(RELEASE_NUMBER) \
    commit  [string trim [exec git rev-parse HEAD]] \
    written "by 'make handoff' (flow/scripts/handoff_sdc.tcl), OpenROAD's write_sdc after reading" \
    ""      "$source_sdc on the final database, with the clock tree built" \
    check_setup $setup_summary] {
  lappend lines [format "# %-11s %s" $name $value]
}
lappend lines ""
foreach entry $references {
  lassign $entry clock label early late middle
  lappend lines [format "# Port budgets on %s count from %s, clock arrival %.1f ps" $clock $label $middle]
  lappend lines [format "# (early %.1f ps, late %.1f ps)." $early $late]
}
lappend lines "" ""

set channel [open $output w]
puts -nonewline $channel [join $lines \n]$body
close $channel

puts "handoff_sdc: $output, [llength $references] reference registers"
