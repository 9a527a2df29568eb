# ----------------------------------------------------------------
# check_report.tcl
# Settings, failures and summary lines of a check
# ----------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Each line goes to the log and to the summary file that the script
# names. Failures are collected and listed at the end.
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc line {text} {
  puts $text
  set channel [open $::summary_file a]
  puts $channel $text
  close $channel
}
