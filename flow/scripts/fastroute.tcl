# Global routing adjustments of the routing stage, which focus-congestion uses too. They keep
# the detailed routing of Metal2 fast on IHP at this size. Metal3 at 0.5 left 8 edges of overflow
# at the voxel band's mouth after the clock tree, and 0.4 routes it with none.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# FastRoute blocks the top routing layer over a macro whose obstruction covers the layer below
# it, so with Metal5 on top it took every Metal5 track over the SRAMs, which are free but for
# the supply straps. TopMetal1 joins the range only to lift that: a routing obstruction over the
# whole die keeps signals off it in global and detailed routing (route_prepare.tcl).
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
