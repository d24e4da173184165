# The north edge strip is closed to the global placer, so that only the tie cells that ties.tcl
# placed for the outer tiles' north pins and the egress ports' buffers stand there. In run top-5
# the placer filled it with 1,485 cells of the egress FIFO and its read multiplexer, pulled north
# by the egress output registers next to their pins, so that every FIFO row's clock gate drove a
# subtree from the spine over two tile rows to the die's edge (32 subtrees of 33 buffers, the
# worst of the register tree's spread and of the routing demand in the strip above the north
# SRAMs). With the strip closed, the output registers stand at the spine's north edge and drive
# the ports' buffers over the tiles on M6 and M7.
#
# The blockage covers the whole strip during global placement only (PRE_GLOBAL_PLACE_TCL) and is
# taken away after it (north_strip_release.tcl): the placement check counts the strip's tap cells
# and ties under a blockage as overlaps, and the port buffers that the resizer puts at the ports
# afterwards belong there.
set block [ord::get_db_block]
set die [$block getDieArea]
set top_tile 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "red_tile"} {
    set top_tile [expr {max($top_tile, [[$inst getBBox] yMax])}]
  }
}
if {$top_tile == 0} {
  error "north strip: no tiles found"
}
set ::red_north_strip [odb::dbBlockage_create $block [$die xMin] $top_tile [$die xMax] [$die yMax]]
puts [format "north strip: closed to placement above y %.3f um" \
  [expr {double($top_tile) / [$block getDbUnitsPerMicron]}]]
