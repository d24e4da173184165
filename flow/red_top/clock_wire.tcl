# Detailed-route length of a net in um, summed over its wire's paths (odb's own length comes to
# Tcl as a pointer, and report_wire_length stops printing after 1,000 nets). It fails on an
# opcode that it does not know, so that a changed encoding cannot give a short length.
proc eco_wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  # dbWireDecoder::OpCode: PATH, JUNCTION, SHORT, VWIRE, POINT, POINT_EXT, VIA, TECH_VIA, RECT,
  # ITERM, BTERM, RULE, END_DECODE
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 1 - 2 - 3 { set last {} }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last]} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
      6 - 7 - 8 - 9 - 10 - 11 {}
      default { error "eco: unknown wire opcode $op on [$net getName]" }
    }
  }
  $decoder -delete
  return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
