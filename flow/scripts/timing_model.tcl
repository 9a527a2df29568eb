# ----------------------------------------------------------------
# timing_model.tcl
# Liberty timing model of the block, one corner
# ----------------------------------------------------------------

source flow/scripts/load.tcl

set corner $::env(CORNER)

# The placed block's model has ideal clocks and no parasitics. It serves
# the top's early checks only.
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) eq "placed"} {
  set view_database   $build_dir/3_place.odb
  set view_parasitics {}
  set view_dir        $build_dir/views_placed
  set clock_tree_done 0
} else {
  set view_database   $build_dir/final/$design_name.odb
  set view_parasitics $build_dir/final/${design_name}_$corner.spef
  set view_dir        $build_dir/views
  set clock_tree_done 1
}

# The model is written without port drivers, because write_timing_model
# would add the driving cell's delay to every arc. One corner is loaded,
# because with several each view gets the slow clock-to-output.
set port_drivers 0
set ::clock_tree_built $clock_tree_done

load_stage $corner $view_database $sdc_func $view_parasitics

file mkdir $view_dir
write_timing_model -library_name ${design_name}_$corner \
  $view_dir/${design_name}_$corner.lib
