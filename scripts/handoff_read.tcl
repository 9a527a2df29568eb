# ----------------------------------------------------------------
# handoff_read.tcl
# Read check of the collected hand-off views
# ----------------------------------------------------------------

source flow/scripts/platform.tcl
source flow/scripts/clock_gate_liberty.tcl

set read_kind   $::env(READ_KIND)
set level       $::env(LEVEL)
set handoff_dir $::env(HANDOFF_DIR)
set report_file [file normalize $::env(REPORT)]
set sram_master fakeregfile_64x64

source flow/$level/design.tcl

# ----------------------------------------------------------------
# Verdict and messages
# ----------------------------------------------------------------

proc verdict {status text} {
  set line "READ $status $::read_kind $text"
  file mkdir [file dirname $::report_file]
  set channel [open $::report_file a]
  puts $channel $line
  close $channel
  puts $line
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc collected {level folder file} {
  set path $::handoff_dir/$level/$folder/$file
  if {![file isfile $path] || ![file readable $path]} {
    verdict FAIL "$path: missing from the hand-off"
  }
  return $path
}

# Runs one read and fails on an error or on any warning it prints, so
# that a line the reader skipped is not passed over.
proc checked {step body} {
  if {[info commands utl::teeStringBegin] ne ""} {
    utl::teeStringBegin
    set status [catch {uplevel 1 $body} result]
    set text [utl::teeStringEnd]
  } else {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
  }
  if {[regexp -line -nocase {^\s*\[?(warning|error)\M.*$} $text message]} {
    verdict FAIL "$step: [string trim $message]"
  }
  if {$status} {
    verdict FAIL "$step: [string trim $result]"
  }
  return $result
}

# Output of a report command as text
proc report_text {body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$status} {
    verdict FAIL "$body: [string trim $result]"
  }
  return $text
}

file delete $report_file

# ----------------------------------------------------------------
# Liberty alone
# ----------------------------------------------------------------

if {$read_kind eq "liberty"} {
  set file [collected $level lib $::env(VIEW)]
  checked "read_liberty $file" {read_liberty $file}

  set cells [get_lib_cells -quiet */$level]
  if {[llength $cells] != 1} {
    verdict FAIL "$file: no cell $level"
  }
  set pins [get_lib_pins -quiet */$level/*]
  if {![llength $pins]} {
    verdict FAIL "$file: cell $level has no pins"
  }
  set library [get_name [lindex [get_libs *] 0]]
  verdict PASS "$file: library $library, cell $level, [llength $pins] pins"
}

# ----------------------------------------------------------------
# LEF alone
# ----------------------------------------------------------------

# The abstract carries no layers, so the kit's technology LEF is read
# ahead of it.
if {$read_kind eq "lef"} {
  set file [collected $level lef $::env(VIEW)]
  read_lef $tech_lef
  checked "read_lef $file" {read_lef $file}

  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    verdict FAIL "$file: no macro $level"
  }
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set pins   [llength [$master getMTerms]]
  verdict PASS [format "%s: macro %s, %.3f x %.3f um, %d pins" $file $level $width $height $pins]
}

# ----------------------------------------------------------------
# Timing session of one mode and corner
# ----------------------------------------------------------------

if {$read_kind ne "session"} {
  verdict FAIL "no read called $read_kind"
}

set mode        $::env(MODE)
set corner      $::env(CORNER)
set scratch_dir [file normalize $::env(SCRATCH_DIR)]

# A hand-off SDC is read on its own, so it may neither source another
# file nor name a path, and its text is checked before anything is
# loaded. Hierarchical names use / inside a get_ command, so a path is a
# word that begins with / or ~, or holds ../ or ./.
set sdc [collected $level sdc ${level}_${mode}_$corner.sdc]
set channel [open $sdc r]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {(?:^|[\s;\[])(source|read_sdc|read_\w+|open|exec|file|glob|load|package|cd|info\s+script)\M} $line match command]} {
    close $channel
    verdict FAIL "$sdc line $number: command $command reads outside the file: [string trim $line]"
  }
  if {[regexp {(?:^|[\s\{\[\"])((?:/|~)\S*|\S*\.\.?/\S*)} $line match path]} {
    close $channel
    verdict FAIL "$sdc line $number: path $path outside the hand-off folder: [string trim $line]"
  }
}
close $channel

# Standard cells

suppress_msg 1212
foreach flavour $cell_flavours {
  foreach file [liberty_files $corner $flavour] {
    if {[catch {read_liberty [clock_gate_liberty $file $scratch_dir/liberty]} result]} {
      verdict FAIL "read_liberty $file: [string trim $result]"
    }
  }
}

# Macros at the top

# The SRAM has a typical view only, which serves every corner.
if {$level eq "corr_top"} {
  if {[catch {read_liberty $sram_liberty} result]} {
    verdict FAIL "read_liberty $sram_liberty: [string trim $result]"
  }
  set file [collected corr_tile lib corr_tile_$corner.lib]
  checked "read_liberty $file" {read_liberty $file}
}

# Netlist and parasitics

set netlist [collected $level netlist $level.v]
checked "read_verilog $netlist" {read_verilog $netlist}
checked "link_design $level" {link_design -no_black_boxes $level}

set spef [collected $level spef ${level}_$corner.spef]
checked "read_spef $spef" {read_spef $spef}

# Drivers whose net reaches no other pin (the clock tree's dummy loads,
# inputs that the logic does not read) have no wire to extract, so they
# are not counted as missing.
set annotation [report_text {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated]} {
  verdict FAIL "report_parasitic_annotation: no driver count in [string trim $annotation]"
}
set missing {}
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $name]
  if {[string match Found* $name]} {
    break
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend missing $name
    continue
  }
  if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  verdict FAIL "$spef: [llength $missing] driven nets without parasitics, first [lindex $missing 0]"
}

# ----------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------

checked "read_sdc $sdc" {read_sdc $sdc}

# check_setup must give what it gave in the session that wrote the file,
# whose summary the header holds.
set channel [open $sdc r]
set text [read $channel]
close $channel
if {![regexp -line {^# check_setup\s+(.*)$} $text match expected]} {
  verdict FAIL "$sdc: no check_setup line in the header"
}
set problems [string trim [report_text {check_setup}]]
set found [expr {$problems eq "" ? "clean" : [join [lmap line [split $problems \n] {
  regsub {^Warning: } [string trim $line] {}}] "; "]}]
if {$found ne [string trim $expected]} {
  verdict FAIL "check_setup: $found, where the writing session gave $expected"
}

# ----------------------------------------------------------------
# Worst paths against sign-off
# ----------------------------------------------------------------

set channel [open $report_file w]
puts $channel "== $level, mode $mode, corner $corner, [file tail $sdc], parasitics from $spef"
close $channel

# The report gives the worst path of each path group; the summary gives
# the worst slack over all groups, which report_worst_slack prints.
set slacks {}
foreach side {max min} {
  set path [report_text {report_checks -path_delay $side -group_path_count 1 -fields {slew capacitance} -digits 1}]

  set channel [open $report_file a]
  puts $channel $path
  close $channel

  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $path]} {
    verdict FAIL "report_checks -path_delay $side: no path reported"
  }
  set worst [report_text {report_worst_slack -$side -digits 2}]
  if {![regexp {^\s*worst slack (?:max |min )?(-?[0-9.]+)\s*$} $worst match slack]} {
    verdict FAIL "report_worst_slack -$side: no slack in [string trim $worst]"
  }
  dict set slacks $side $slack
}

# Sign-off times each mode and corner in a session of its own. Its
# figures are in ns and carry the corner's Liberty tag. A corner that it
# does not time is named in the verdict, and its slacks are reported
# uncompared.
package require json

set signoff_report $::env(SIGNOFF_REPORT)
if {![file isfile $signoff_report]} {
  verdict FAIL "$signoff_report: no sign-off report to compare with"
}
set channel [open $signoff_report r]
set report [json::json2dict [read $channel]]
close $channel
set figures [dict get $report figures]
dict for {name check} [dict get $report checks] {
  if {[dict exists $check figures]} {
    set figures [dict merge [dict get $check figures] $figures]
  }
}

set tolerance 0.5
set tag   [dict get $corner_tags $corner]
set timed [lsearch -all -inline -regexp [dict keys $figures] "^(setup|hold)_slack_${mode}_\[A-Z\]+_ns\$"]
if {![llength $timed]} {
  verdict FAIL "$signoff_report: no slack figure of mode $mode"
}
set timed_here [lsearch -all -inline -regexp $timed "_${tag}_ns\$"]

set summary {}
foreach {side check} {max setup min hold} {
  set slack [dict get $slacks $side]
  set key ${check}_slack_${mode}_${tag}_ns
  if {![llength $timed_here]} {
    lappend summary "$check $slack ps, sign-off times no $tag corner"
    continue
  }
  if {![dict exists $figures $key]} {
    verdict FAIL "$signoff_report: no figure $key"
  }
  set reference [expr {1000.0 * [dict get $figures $key]}]
  set difference [expr {$slack - $reference}]
  set entry [format "%s %.2f ps, sign-off %.2f ps" $check $slack $reference]
  if {abs($difference) > $tolerance} {
    verdict FAIL [format "%s %s %s: %s, %+.2f ps apart, more than %.1f" $level $mode $corner $entry $difference $tolerance]
  }
  lappend summary $entry
}

# Figures of the top rest on the SRAM's typical view at every corner.
set estimate ""
if {[llength [get_lib_cells -quiet */$sram_master]]} {
  set estimate ", estimate on the typical-only SRAM Liberty"
}
set setup_note [expr {$found eq "clean" ? "" : ", check_setup as written: $found"}]
verdict PASS "$level $mode $corner: [join $summary {, }]$setup_note$estimate"
