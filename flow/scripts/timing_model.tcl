# ----------------------------------------------------------------
# timing_model.tcl
# Liberty timing model of the placed block, one corner
# ----------------------------------------------------------------

source flow/scripts/load.tcl

set corner $::env(CORNER)

# The model is written without port drivers, because write_timing_model
# would add the driving cell's delay to every arc.
set port_drivers 0

load_stage $corner $build_dir/3_place.odb $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

file mkdir $build_dir/views
write_timing_model -library_name ${design_name}_$corner \
  $build_dir/views/${design_name}_$corner.lib
