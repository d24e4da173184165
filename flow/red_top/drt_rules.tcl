# Before the detailed route (PRE_DETAIL_ROUTE_TCL): the trunk and spine tree's rule keeps its
# double spacing but routes at the layers' own width.
#
# With double width as well, run top-35's router was left with 94 violations after its 15th
# pass, every one on a spine net: 90 "Rect Only" shapes on M4 and M5 where a wide wire meets
# its vias at a spine buffer, and 4 spacings to the VDD rails. The tree step and the global route
# are unchanged: they reserve the wider tracks, and the timing estimates take no width from it.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clk_trunk]
if {$rule eq "NULL" || $rule eq ""} {
  error "drt_rules: no rule clk_trunk in the database"
}
set narrowed 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL" || $layer_rule eq ""} { continue }
  if {[$layer_rule getWidth] != [$layer getWidth]} {
    $layer_rule setWidth [$layer getWidth]
    incr narrowed
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} { incr nets }
}
if {$nets == 0} {
  error "drt_rules: no net carries the rule clk_trunk"
}
puts "drt_rules: clk_trunk at the layers' own width on $narrowed layers, double spacing kept, $nets nets"
