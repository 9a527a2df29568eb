# ----------------------------------------------------------------
# clock_gate_liberty.tcl
# Sequential Liberty with unconditional clock gate arcs
# ----------------------------------------------------------------

# The kit's clock gates carry the condition (ENA) + (!ENA * SE) on their
# CLK to GCLK arcs. With SE held at 1 by case analysis, OpenSTA passes no
# clock edge through such an arc, although the gate then passes the
# clock, so mode shift would leave every register behind a gate without a
# clock. The hand-off sessions therefore read a copy of the sequential
# Liberty without the condition, as the sign-off sessions do. Every other
# file is returned as it is.
proc clock_gate_liberty {file folder} {
  if {![string match *_SEQ_* [file tail $file]]} {
    return $file
  }

  set condition {when : "(ENA) + (!ENA * SE)";}
  set channel [open $file r]
  set kept {}
  set removed 0
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq $condition} {
      incr removed
      continue
    }
    lappend kept $line
  }
  close $channel
  if {!$removed} {
    error "$file: no clock gate arc with the condition $condition"
  }

  # Sessions run side by side, so each copy is renamed into place whole.
  file mkdir $folder
  set copy $folder/[file tail $file]
  set partial $copy.[pid]
  set channel [open $partial w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file rename -force $partial $copy
  return $copy
}
