# ----------------------------------------------------------------
# abstract.tcl
# Abstract LEF of the placed block for the top floorplan
# ----------------------------------------------------------------

source flow/scripts/load.tcl

read_physical
read_db $build_dir/3_place.odb

# ----------------------------------------------------------------
# Routing keep-out
# ----------------------------------------------------------------

# The placed block has no signal wires yet, but routing will fill every
# layer up to the top routing layer. Each of those layers is therefore
# blocked over the whole core, so that the top crosses the block on M7
# only. The obstructions live in this session and are not saved.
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

file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
