# opens the north edge strip again after global placement (north_strip.tcl)
if {![info exists ::red_north_strip]} {
  error "north strip: no blockage to release"
}
odb::dbBlockage_destroy $::red_north_strip
unset ::red_north_strip
puts "north strip: open again"
