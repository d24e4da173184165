foreach net $::red_scan_enable_nets {
  $net setDoNotTouch 0
}
source [file join [file dirname [info script]] north_strip_release.tcl]
# The egress output registers go to their band (egress_band.tcl) when RED_EGRESS_BAND is 1 (the
# default in config.mk).
if {[info exists ::env(RED_EGRESS_BAND)] && $::env(RED_EGRESS_BAND)} {
  source [file join [file dirname [info script]] egress_band.tcl]
}
# Ingress registers that the global placer left in an edge strip go back beside their port
# (ingress_strays.tcl).
source [file join [file dirname [info script]] ingress_strays.tcl]
