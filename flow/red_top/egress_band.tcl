# The egress output stage in a band: the egress output registers (egr_valid,
# egr_data, egr_side and out_beat) stand in the rows between the north SRAM row and the north
# tiles, about the egress pins' column.
#
# Without it the timing-driven placer drew these 150 registers towards the egress FIFO rows that
# feed them, over the whole spine and into the south strip (x 3.8 to 325.1 um, y 4.3 to 273.5 um
# in run top-37's placement). egr_ready, whose pin is on the north edge, then reached the clock
# gates of those registers across the die: the worst setup paths of runs top-35r and top-37 (-95.3
# and -87.0 ps at SS, egr_ready to clk_gate_clone_2770/ENA). And since those gates' enables had no
# slack to spare, the registers behind them could not be clocked earlier (run top-37's tree step:
# up to 66.8 ps after the mean arrival, against the sign-off's 50 ps window for port registers).
#
# The registers are put in the band after global placement (scan_enable_release.tcl), in rows
# ordered by their placed x, and the detailed placement legalizes them there. A placement region
# for them (an INCLUSIVE dbRegion with a group) stopped the global placer in run top-39's first
# attempt: GPL-0302 gave the region a target density of 0, then GPL-0304 (diverged).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# half the band's width about the pins' column, in um
set half_width [expr {[info exists ::env(RED_EGRESS_BAND_HALF)] ? $::env(RED_EGRESS_BAND_HALF) : 40.0}]

# the spine's north edge (the north tiles' lower edge) and the north SRAM row's upper edge
set spine_top ""
set sram_top ""
set die [$block getDieArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set box [$inst getBBox]
  if {[$master getName] eq "red_tile" && [$box yMin] > $centre_y} {
    set spine_top [expr {$spine_top eq "" ? [$box yMin] : min($spine_top, [$box yMin])}]
  } elseif {[string match fakeram* [$master getName]] && [$box yMax] > $centre_y} {
    set sram_top [expr {$sram_top eq "" ? [$box yMax] : max($sram_top, [$box yMax])}]
  }
}
if {$spine_top eq "" || $sram_top eq "" || $sram_top >= $spine_top} {
  error "egress band: no rows between the north SRAMs and the north tiles"
}

# the egress pins' column
set xs {}
foreach name {egr_valid egr_ready} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "egress band: no port $name" }
  set box [$bterm getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
}
set centre_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
set x0 [expr {max([$die xMin], $centre_x - round($half_width * $dbu))}]
set x1 [expr {min([$die xMax], $centre_x + round($half_width * $dbu))}]

set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_egress.egr_data*} $name] || [string match {u_egress.egr_side*} $name] ||
      [string match {u_egress.egr_valid*} $name] || [string match {u_egress.out_beat*} $name]} {
    lappend members $inst
  }
}
if {[llength $members] != 151} {
  error "egress band: [llength $members] egress output registers found, expected 151 (egr_valid, 128 egr_data, 21 egr_side, out_beat)"
}
# rows of the band: every third row from the lowest, registers spread evenly along each
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $sram_top && [$box yMax] <= $spine_top && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
    lappend rows [$box yMin]
  }
}
set rows [lsort -integer -unique $rows]
set used {}
for {set index 1} {$index < [llength $rows] - 1} {incr index 3} {
  lappend used [lindex $rows $index]
}
if {[llength $used] < 4} {
  error "egress band: [llength $rows] rows between y [expr {double($sram_top) / $dbu}] and [expr {double($spine_top) / $dbu}] um"
}
set order [lsort -integer -index 0 [lmap inst $members {list [lindex [$inst getLocation] 0] $inst}]]
set per_row [expr {int(ceil(double([llength $order]) / [llength $used]))}]
set pitch [expr {($x1 - $x0) / $per_row}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set index 0
set followers 0
foreach entry $order {
  set inst [lindex $entry 1]
  set column [expr {$index / [llength $used]}]
  set y [lindex $used [expr {$index % [llength $used]}]]
  set x [expr {$x0 + $column * $pitch + $pitch / 4}]
  set x [expr {$x - $x % $site}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # The inverters and buffers from the register's output to its port come along, beside it, as
  # far as the first cell in the north strip (the port's own buffer): left where the global
  # placer put them, they drew the output back to the register's old place (run top-39's first
  # placement: egr_data[60] -173.9 ps at placement, against -48.4 ps without the band).
  set follower_x [expr {$x + [[$inst getMaster] getWidth]}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1} { break }
      set next [[lindex $loads 0] getInst]
      if {![regexp {^(INV|BUF)} [[$next getMaster] getName]] || [lindex [$next getLocation] 1] >= $spine_top} { break }
      $next setLocation [expr {$follower_x - $follower_x % $site}] $y
      set follower_x [expr {$follower_x + [[$next getMaster] getWidth]}]
      incr followers
      set output [$next findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} { break }
      set net [$output getNet]
    }
  }
  incr index
}
puts "egress band: $followers inverters and buffers on the registers' output paths moved beside them"
puts [format "egress band: %d registers placed in %d rows of x %.3f to %.3f um, y %.3f to %.3f um" [llength $members] \
  [llength $used] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($sram_top) / $dbu}] \
  [expr {double($spine_top) / $dbu}]]
