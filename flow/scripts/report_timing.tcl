# ----------------------------------------------------------------
# report_timing.tcl
# Slack, latency, skew and clock slew, one mode and corner
# ----------------------------------------------------------------

source flow/scripts/load.tcl
source $design_dir/route.tcl

set stage      $::env(STAGE)
set database   $::env(DATABASE)
set mode       $::env(MODE)
set corner     $::env(CORNER)
set parasitics $::env(PARASITICS)

# One mode and one corner per session, as sign-off reads them. Every
# stage from the clock tree on has propagated clocks.
set ::clock_tree_built 1
set ::scan_enable_free [expr {$mode eq "shift"}]
load_stage $corner $database [set sdc_$mode] [stage_spef $parasitics $corner]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

estimate_stage_parasitics $parasitics report

# ----------------------------------------------------------------
# Clock arrival at the flops
# ----------------------------------------------------------------

# Clock gates are left out, so that the figures are those of the flops
# the top balances against.
set latencies {}
set slews     {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend latencies [get_property $pin arrival_max_rise]
  lappend slews     [get_property $pin slew_max_rise]
}
set latencies [lsort -real $latencies]
set slews     [lsort -real $slews]
set latency_min [lindex $latencies 0]
set latency_max [lindex $latencies end]
set latency_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------

file mkdir $report_dir/timing
set name    ${stage}_${mode}_$corner
set channel [open $report_dir/timing/$name.txt w]
puts $channel "== $stage, mode $mode, corner $corner, parasitics from $parasitics"
puts $channel [format "%-28s %10.1f ps" "worst setup slack"    [worst_slack -max]]
puts $channel [format "%-28s %10.1f ps" "setup total negative" [total_negative_slack -max]]
puts $channel [format "%-28s %10d"      "setup violations"     [sta::endpoint_violation_count max]]
puts $channel [format "%-28s %10.1f ps" "worst hold slack"     [worst_slack -min]]
puts $channel [format "%-28s %10.1f ps" "hold total negative"  [total_negative_slack -min]]
puts $channel [format "%-28s %10d"      "hold violations"      [sta::endpoint_violation_count min]]
puts $channel [format "%-28s %10d"      "flop clock pins"      [llength $latencies]]
puts $channel [format "%-28s %10.1f ps" "insertion delay min"  $latency_min]
puts $channel [format "%-28s %10.1f ps" "insertion delay mean" $latency_mean]
puts $channel [format "%-28s %10.1f ps" "insertion delay max"  $latency_max]
puts $channel [format "%-28s %10.1f ps" "latency spread"       [expr {$latency_max - $latency_min}]]
puts $channel [format "%-28s %10.1f ps" "clock pin slew max"   [lindex $slews end]]
close $channel

report_clock_skew -setup >> $report_dir/timing/$name.txt
report_clock_skew -hold  >> $report_dir/timing/$name.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $report_dir/timing/$name.txt

# ----------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format end \
  > $report_dir/timing/${name}_paths.txt
report_checks -path_delay min -group_path_count 10 -format end \
  >> $report_dir/timing/${name}_paths.txt
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
  >> $report_dir/timing/${name}_paths.txt
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} \
  >> $report_dir/timing/${name}_paths.txt
