# ----------------------------------------------------------------
# cell_report.tcl
# Utilization and SLVT share of each level
# ----------------------------------------------------------------

source flow/scripts/platform.tcl
source flow/corr_top/design.tcl
source scripts/check_report.tcl

set tile_database [setting TILE_DATABASE]
set top_database  [setting TOP_DATABASE]
set report_dir    [setting REPORT_DIR]

set tile_count    8
set sram_count    16
set slvt_limit    28.0
set flavours      {L LVT SL SLVT R RVT}

file mkdir $report_dir
set summary_file $report_dir/cell_report.txt
file delete $summary_file

# ----------------------------------------------------------------
# Counts of one database
# ----------------------------------------------------------------

# The databases are read beside the session's own, so areas are scaled
# by each block's units.
proc area {master units} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Taps, fill and decap carry no logic and are kept apart from the cells.
# The flavour is the last part of an ASAP7 cell name (_ASAP7_75t_SL).
proc level_counts {file} {
  if {![file isfile $file] || ![file readable $file]} {
    error "cannot read $file"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$file holds no design"
  }
  set block [$chip getBlock]
  set core  [$block getCoreArea]
  set units [$block getDefUnits]

  set counts [dict create \
    design    [$block getName] \
    core_area [expr {double([$core dx]) * [$core dy] / $units / $units}] \
    cells 0 cell_area 0.0 tap_area 0.0 fill_area 0.0 macro_area 0.0 \
    macros {} L 0 SL 0 R 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + [area $master $units]}]
      dict lappend counts macros $name
      continue
    }
    switch [$master getType] {
      CORE_WELLTAP {
        dict set counts tap_area [expr {[dict get $counts tap_area] + [area $master $units]}]
        continue
      }
      CORE_SPACER {
        dict set counts fill_area [expr {[dict get $counts fill_area] + [area $master $units]}]
        continue
      }
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
      error "$name in $file has no known threshold flavour"
    }
    dict incr counts $flavour
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + [area $master $units]}]
  }
  odb::dbDatabase_destroy $database
  if {![dict get $counts cells]} {
    error "$file holds no standard cells"
  }
  return $counts
}

proc instances_of {counts master} {
  return [llength [lsearch -all -exact [dict get $counts macros] $master]]
}

# ----------------------------------------------------------------
# Levels
# ----------------------------------------------------------------

set levels [list $tile_master [level_counts $tile_database]]
set tile [lindex $levels 1]
if {[dict get $tile design] ne $tile_master || [llength [dict get $tile macros]]} {
  error "$tile_database is not a $tile_master database without macros"
}

if {$top_database ne "none"} {
  set top [level_counts $top_database]
  if {[dict get $top design] ne $design_name} {
    error "$top_database holds [dict get $top design], not $design_name"
  }
  if {[instances_of $top $tile_master] != $tile_count || [instances_of $top $sram_master] != $sram_count} {
    error "$top_database has [instances_of $top $tile_master] tiles and\
      [instances_of $top $sram_master] SRAMs, expected $tile_count and $sram_count"
  }
  lappend levels $design_name $top
}

# ----------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------

line "CELL REPORT  [expr {$top_database eq "none" ? $tile_master : $design_name}]"
line [format "%-12s %s" tile $tile_database]
line [format "%-12s %s" top $top_database]
line ""
line "Utilization is the area of the cells and macros over the core area. Taps,"
line "fill and decap are left out, and the last column adds the taps, as signoff"
line "counts them. Areas in um2."
line ""
line [format "%-10s %8s %11s %10s %11s %11s %12s %10s" \
  level cells "cell area" "tap area" "macro area" "core area" utilization "with taps"]
foreach {level counts} $levels {
  dict with counts {
    line [format "%-10s %8d %11.1f %10.1f %11.1f %11.1f %11.2f%% %9.2f%%" \
      $level $cells $cell_area $tap_area $macro_area $core_area \
      [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
      [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
  }
}

# ----------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------

proc flavour_row {label counts limit} {
  dict with counts {
    set share [expr {100.0 * $SL / $cells}]
    line [format "%-26s %8d %8d %8d %8d %9.2f%% %7s" \
      $label $cells $L $SL $R $share [expr {$limit ? "$::slvt_limit%" : "-"}]]
  }
  return $share
}

line ""
line "The SLVT limit holds at each level alone: the tile's cells, and the"
line "top's own cells. The flat count (top and $tile_count tiles) is their"
line "weighted mean and is given for reference."
line ""
line [format "%-26s %8s %8s %8s %8s %10s %7s" level cells LVT SLVT RVT "SLVT share" limit]
foreach {level counts} $levels {
  set share [flavour_row $level $counts 1]
  if {$share > $slvt_limit} {
    fail [format "%s: SLVT share %.2f%% exceeds %.0f%%" $level $share $slvt_limit]
  }
}
if {$top_database ne "none"} {
  set flat [dict create]
  foreach key {cells L SL R} {
    dict set flat $key [expr {[dict get $top $key] + $tile_count * [dict get $tile $key]}]
  }
  flavour_row "$design_name flat" $flat 0
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

line ""
foreach failure $failures {
  line "FAIL: $failure"
}
if {[llength $failures]} {
  line "CELL REPORT FAIL"
  exit 1
}
line "CELL REPORT PASS"
