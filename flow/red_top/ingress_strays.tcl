# Ingress registers back beside their port: an ingress edge register (gen_port[*].u_edge) that
# the global placer left in an edge strip, below the south tiles' upper edge or above the north
# tiles' lower edge, goes back into the spine beside the register of its own port that lies
# nearest to its pin, together with its input buffer and the inverters and buffers that its
# output alone drives.
#
# In run top-39's global placement three of port 15's ingress data registers (beat_data[0], [1]
# and [3]), with their input buffers, went to y 3.7 to 4.6 um at the south edge, 125 um from
# their pins (east edge, y 129.1 to 129.4 um); the other 125 stayed at y 129 to 196 um. The clock
# tree then fed them from the south strip's region (clk_region_strip_south_3), whose registers
# come early: they were the earliest clock pins of the whole array at sign-off (598.9 ps at SS
# and 364.8 ps at FF, against 619.2 and 396.2 ps for the port's next), which set the port
# registers' window at FF (51.8 ps against 50) and the array's spread (101.0 ps at SS and
# 104.8 ps at FF against 100) on run top-39r.
#
# Sourced after global placement (scan_enable_release.tcl); the detailed placement legalizes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the spine's outline from the tiles, as the clock tree finds it (cts_tree.tcl)
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "red_tile"} { continue }
  incr tiles
  set box [$inst getBBox]
  if {[$box yMax] <= $half_y} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
if {$tiles != 16} { error "ingress strays: $tiles tiles found, expected 16" }

proc red_stray_in_spine {y} {
  upvar spine_bottom bottom spine_top top
  return [expr {$y >= $bottom && $y <= $top}]
}

# registers of each port's ingress edge
set ports [dict create]
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^gen_port\\?\[(\d+)\\?\]\.u_edge\.} [$inst getName] -> port]} { continue }
  if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] findMTerm D] eq "NULL"} { continue }
  dict lappend ports $port $inst
  incr registers
}
if {[dict size $ports] != 16} { error "ingress strays: ingress registers of [dict size $ports] ports found, expected 16" }

proc red_stray_pin {inst} {
  # the input port behind the register's D pin, through at most two buffers
  set net [[$inst findITerm D] getNet]
  for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [list [lindex $bterms 0] $net] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return {} }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

set moved 0
set companions 0
dict for {port members} $ports {
  set inside {}
  set strays {}
  foreach inst $members {
    if {[red_stray_in_spine [lindex [$inst getLocation] 1]]} { lappend inside $inst } else { lappend strays $inst }
  }
  foreach inst $strays {
    lassign [red_stray_pin $inst] bterm net
    if {$bterm eq ""} { continue }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![red_stray_in_spine $pin_y]} { continue }
    # the port's register in the spine nearest to the pin
    set best ""
    set best_d 0
    foreach other $inside {
      lassign [$other getLocation] ox oy
      set d [expr {abs($ox - $pin_x) + abs($oy - $pin_y)}]
      if {$best eq "" || $d < $best_d} { set best $other; set best_d $d }
    }
    if {$best eq ""} { error "ingress strays: port $port has no ingress register in the spine" }
    lassign [$best getLocation] x y
    set old [$inst getLocation]
    # on the neighbour's own place; the detailed placement finds each a free site
    $inst setLocation $x $y
    incr moved
    puts [format "ingress strays: %s from (%.1f, %.1f) to (%.1f, %.1f) um, port %s at (%.1f, %.1f) um" [$inst getName] \
      [expr {double([lindex $old 0]) / $dbu}] [expr {double([lindex $old 1]) / $dbu}] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [$bterm getName] [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    # its input buffers, between the port and the register
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set cell [$driver getInst]
      if {[red_stray_in_spine [lindex [$cell getLocation] 1]]} { break }
      $cell setLocation $x $y
      incr companions
      set input [[$cell findITerm A] getNet]
      if {$input eq "NULL" || [llength [$input getBTerms]]} { break }
      set driver [$input getFirstOutput]
    }
    # the inverters and buffers that its output alone drives
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set out [$iterm getNet]
      while {[llength [$out getBTerms]] == 0} {
        set loads [lmap load [$out getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] != 1} { break }
        set cell [[lindex $loads 0] getInst]
        if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]] || [red_stray_in_spine [lindex [$cell getLocation] 1]]} { break }
        $cell setLocation $x $y
        incr companions
        set output [$cell findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { break }
        set out [$output getNet]
      }
    }
  }
}
puts "ingress strays: $moved of $registers ingress registers moved back into the spine beside their port, with $companions buffers and inverters"
