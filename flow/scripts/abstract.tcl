# ----------------------------------------------------------------
# abstract.tcl
# Abstract LEF of the block for the top floorplan
# ----------------------------------------------------------------

source flow/scripts/load.tcl

# VIEW_SOURCE=placed writes the views of the placed block for early
# checks of the top. Its outline and pins are those of the routed block.
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) eq "placed"} {
  set view_database $build_dir/3_place.odb
  set view_dir      $build_dir/views_placed
} else {
  set view_database $build_dir/final/$design_name.odb
  set view_dir      $build_dir/views
}

read_physical
read_db $view_database

# ----------------------------------------------------------------
# Routing keep-out
# ----------------------------------------------------------------

# Every layer up to the top routing layer is blocked over the core, so
# that the top crosses the block on M7 only. The pins stand on the die
# edge outside the core, which leaves them open to the top's wires. The
# obstructions live in this session and are not saved.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getRoutingLevel] > $top_level} {
    continue
  }
  odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------

# Wires between the core and the die edge are written shape by shape.
file mkdir $view_dir
write_abstract_lef $view_dir/$design_name.lef
