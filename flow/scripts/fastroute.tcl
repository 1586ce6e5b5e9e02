# layer adjustments
# Metal3 at 0.5 left 8 edges of overflow at the voxel band's mouth, and 0.4 routes clean.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# FastRoute blocks the top layer over a macro that obstructs the layer below, which took every
# Metal5 track over the SRAMs. TopMetal1 is in the range only to avoid that, and an obstruction
# keeps signals off it.
set_routing_layers -signal Metal2-TopMetal1

proc block_top_metal1 {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      return
    }
  }
  set die [$block getDieArea]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

proc unblock_top_metal1 {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
