# ----------------------------------------------------------------
# platform.tcl
# ASAP7 library, LEF and layer locations
# ----------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM

# ----------------------------------------------------------------
# Corners
# ----------------------------------------------------------------

# Corner name, Liberty tag and the operating point the tag stands for
set corner_tags {
  slow    SS
  typical TT
  fast    FF
}

# ----------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------

# Cell libraries of one threshold flavour (L, SL, R) at one corner. The
# sequential file goes last, because ABC fails when it heads the list.
proc liberty_files {corner flavour} {
  set tag [dict get $::corner_tags $corner]
  set vt  ${flavour}VT
  return [list \
    $::library_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    $::library_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
    $::library_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
    $::library_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
    $::library_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
}

# ----------------------------------------------------------------
# LEF
# ----------------------------------------------------------------

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

proc cell_lef {flavour} {
  return $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

proc cell_gds {flavour} {
  return $::platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

# Decap and filler cells of each threshold flavour, widest first
proc fill_masters {flavours} {
  set masters {}
  foreach flavour $flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${cell}_ASAP7_75t_$flavour
    }
  }
  return $masters
}

set klayout_tech $platform_dir/KLayout/asap7.lyt
set rc_rules     $platform_dir/rcx_patterns.rules
set track_script $platform_dir/openRoad/make_tracks.tcl
set layer_rc     $platform_dir/setRC.tcl
