# ----------------------------------------------------------------
# scan_replace.tcl
# Swaps every flop for its scan twin by odb
# ----------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# ----------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------

# Each flop is rebuilt under its own name with the same nets. Until the
# chains are stitched, SI is tied to the flop's own QN, so that no pin
# floats and no tie cell is needed.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} $master_name match flop flavour]} {
    continue
  }
  if {![dict exists $scan_flop_map $flop]} {
    error "no scan twin for $master_name ([$inst getName])"
  }
  set scan_master [$db findMaster "[dict get $scan_flop_map $flop]_ASAP7_75t_$flavour"]

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr replaced
}
puts "scan: $replaced flops replaced"

# ----------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------

# Inferred gates leave synthesis with SE tied low.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable_net} {
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    incr retied
  }
}
puts "scan: $retied clock gate test enables moved to $scan_enable_port"
