foreach net $::red_scan_enable_nets {
  $net setDoNotTouch 0
}
source [file join [file dirname [info script]] north_strip_release.tcl]
