# ----------------------------------------------------------------
# synth.tcl
# Yosys synthesis onto ASAP7 cells
# ----------------------------------------------------------------

yosys -import

source flow/scripts/platform.tcl
set design_dir $::env(DESIGN_DIR)
source $design_dir/design.tcl
source flow/yosys/settings.tcl
source $design_dir/synth.tcl

set build_dir   $::env(BUILD_DIR)
set report_dir  $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------

set libraries [liberty_files slow $main_flavour]
set sequential_library [lsearch -inline $libraries *_SEQ_*]

foreach library $libraries {
  read_liberty -lib $library
}

# ABC crashes in &nf on some sets of separate Liberty files, so the
# combinational libraries are merged into one file first.
set merged_library [file normalize $build_dir/merged_slow_$main_flavour.lib]
set channel [open $merged_library w]
set first 1
foreach library [lsearch -all -inline -not $libraries *_SEQ_*] {
  if {[file extension $library] eq ".gz"} {
    set text [exec zcat $library]
  } else {
    set text [exec cat $library]
  }
  regexp -indices -line {^\s*cell\s*\(} $text cell_start
  set body_start [lindex $cell_start 0]
  set body_end   [expr {[string last "\}" $text] - 1}]
  if {$first} {
    puts -nonewline $channel [string range $text 0 [expr {$body_start - 1}]]
    set first 0
  }
  puts -nonewline $channel [string range $text $body_start $body_end]
}
puts $channel "\}"
close $channel

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------
# RTL
# ----------------------------------------------------------------

# The clock gate wrapper is kept as a black box, so that its instances
# survive elaboration and are mapped whole onto the ICG cell.
read_slang --keep-hierarchy --top $design_name \
  --blackboxed-module corr_clock_gate \
  {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# ----------------------------------------------------------------
# Clock gate wrapper
# ----------------------------------------------------------------

techmap -map flow/yosys/clock_gate_map.v
hierarchy -check -top $design_name

# ----------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------

if {$synth_flatten} {
  synth -top $design_name -flatten -noabc -run :fine
} else {
  synth -top $design_name -noabc -run :fine
}

# ----------------------------------------------------------------
# Inferred clock gates
# ----------------------------------------------------------------

# SE is tied low here and moved to scan_en by the scan step.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $clock_gate_min

synth -top $design_name -noabc -run fine:check

# Registers take the names of the signals they drive, so that reports
# and scan chains can be read against the RTL.
yosys rename -wire
opt -purge

# ----------------------------------------------------------------
# Adders
# ----------------------------------------------------------------

if {$synth_adder_map eq "stock"} {
  extract_fa
  techmap -map $platform_dir/yoSys/cells_adders_${main_flavour}.v
  techmap
  opt -fast -purge
}

# ----------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------

dfflibmap -liberty $sequential_library {*}$dont_use_args
opt

# ----------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------

setundef -zero

set constraint_file [file normalize $build_dir/abc.constr]
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel

switch $synth_abc_script {
  speed   { set script_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script] }
  area    { set script_args [list -script $::env(FLOW_HOME)/scripts/abc_area.script] }
  builtin { set script_args {} }
  default { error "unknown ABC script $synth_abc_script" }
}

abc {*}$script_args -liberty $merged_library {*}$dont_use_args \
  -constr $constraint_file -D $clock_period_ps

# ABC maps each module on its own, which gave faster logic here. The
# netlist is then flattened, so that later stages see one module.
if {!$synth_flatten} {
  flatten
}
splitnets
opt_clean -purge

# ----------------------------------------------------------------
# Ties and pass-through buffers
# ----------------------------------------------------------------

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# ----------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $merged_library -liberty $sequential_library

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# ----------------------------------------------------------------
# Cell summary
# ----------------------------------------------------------------

set channel [open $report_dir/synth_stat.txt]
set stat_text [read $channel]
close $channel

set total_cells 0
set flops       0
set clock_gates 0
set buffers     0
foreach {line count cell} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(\w+_ASAP7_75t_\w+)$} $stat_text] {
  incr total_cells $count
  if {[string match DFF* $cell]} { incr flops $count }
  if {[string match ICG* $cell]} { incr clock_gates $count }
  if {[string match BUF* $cell]} { incr buffers $count }
}
if {![regexp {Chip area for module '\\[^']+': ([0-9.]+)} $stat_text line cell_area]} {
  error "no chip area in $report_dir/synth_stat.txt"
}
if {$total_cells == 0 || $flops == 0} {
  error "no cells counted in $report_dir/synth_stat.txt"
}

set channel [open $report_dir/synth_cells.txt w]
puts $channel [format "%-24s %10d" "cells"       $total_cells]
puts $channel [format "%-24s %10d" "flip-flops"  $flops]
puts $channel [format "%-24s %10d" "clock gates" $clock_gates]
puts $channel [format "%-24s %10d" "buffers"     $buffers]
puts $channel [format "%-24s %10.1f um2" "cell area" $cell_area]
close $channel
