# Routed length of every clock net of a database, as a table for the timing ECO's second round
# (eco.tcl): CLOCK_LENGTHS_ODB is read, and CLOCK_LENGTHS_FILE gets one line a net, its name and
# its detailed-route length in um.
source [file join [file dirname [info script]] clock_wire.tcl]
read_db $::env(CLOCK_LENGTHS_ODB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_LENGTHS_FILE).tmp w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} { continue }
  # a Tcl list, so that the escapes in a name such as gen_row\[0\].row_clk come back as written
  puts $out [list [$net getName] [format %.2f [eco_wire_length $net]]]
  incr count
}
close $out
if {$count == 0} {
  error "clock_lengths: no routed clock net in $::env(CLOCK_LENGTHS_ODB)"
}
file rename -force $::env(CLOCK_LENGTHS_FILE).tmp $::env(CLOCK_LENGTHS_FILE)
puts "clock_lengths: $count clock nets written to $::env(CLOCK_LENGTHS_FILE)"
