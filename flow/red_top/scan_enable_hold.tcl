# The timing-driven placer's trial buffering stops on the scan enable's net of 18,000 loads
# (RSZ-2008), so that net and its port buffer's are left alone until the resizer builds their
# tree after global placement.
set block [ord::get_db_block]
set ::red_scan_enable_nets {}
set port_net [[$block findBTerm scan_en] getNet]
lappend ::red_scan_enable_nets $port_net
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ::red_scan_enable_nets [$output getNet]
      }
    }
  }
}
foreach net $::red_scan_enable_nets {
  $net setDoNotTouch 1
}
puts "scan_enable_hold: [llength $::red_scan_enable_nets] scan enable nets held"
source [file join [file dirname [info script]] north_strip.tcl]
