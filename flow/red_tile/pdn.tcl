add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the top joins the M5 straps from M6, so M5 carries the supply pins and nothing is drawn above it
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps, M3 and M5 interleaved so that a rail meets a strap every 2.7 um
add_pdn_stripe -grid tile -layer M3 -width 0.09 -spacing 0.054 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.05

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M2 M5}
