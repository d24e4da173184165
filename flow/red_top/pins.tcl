# Pin sides follow the data flow: each ingress port enters the spine beside its own SRAM pair
# (ports 0-7 west, 8-15 east, north row first), egress leaves north over the middle column
# channel, and AXI4-Lite, clock, reset and scan enter in the south, clk at the centre. The
# placer picks the slots within each region, clear of the power straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set centre [expr {$die_width / 2}]

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# every name must be a port
proc ports {names} {
  set block [ord::get_db_block]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: no port $name"
    }
  }
  return $names
}

proc region {side from to} {
  return [format "%s:%.3f-%.3f" $side $from $to]
}

# ingress: the spine's height shared by its eight ports a side, top to bottom
set tile_height [expr {double([[[ord::get_db] findMaster red_tile] getHeight]) / $dbu}]
set spine_bottom [expr {$::env(TOP_EDGE_STRIP) + 2 * $tile_height + $::env(TOP_ROW_CHANNEL)}]
set spine_top [expr {$die_height - $spine_bottom}]
set slice [expr {($spine_top - $spine_bottom) / 8}]
set margin 0.5
for {set port 0} {$port < 16} {incr port} {
  set names [ports [concat \
    "ing_valid\[$port\]" \
    [bits ing_data [expr {128 * $port}] [expr {128 * $port + 127}]] \
    [bits ing_side [expr {21 * $port}] [expr {21 * $port + 20}]] \
    "ing_credit\[$port\]"]]
  set top [expr {$spine_top - ($port % 8) * $slice - $margin}]
  set bottom [expr {$spine_top - ($port % 8 + 1) * $slice + $margin}]
  set side [expr {$port < 8 ? "left" : "right"}]
  set_io_pin_constraint -pin_names $names -region [region $side $bottom $top]
  set_io_pin_constraint -group -order -pin_names $names
}

# egress
set egress [ports [concat egr_valid egr_ready [bits egr_data 0 127] [bits egr_side 0 20]]]
set_io_pin_constraint -pin_names $egress -region [region top [expr {$centre - 24}] [expr {$centre + 24}]]
set_io_pin_constraint -group -order -pin_names $egress

# clock and reset
set_io_pin_constraint -pin_names [ports clk] -region [region bottom [expr {$centre - 0.5}] [expr {$centre + 0.5}]]
set_io_pin_constraint -pin_names [ports rst_n] -region [region bottom [expr {$centre + 1}] [expr {$centre + 3}]]

# AXI4-Lite, west of the clock
set axil [ports [concat s_axil_aclk s_axil_aresetn \
  s_axil_awvalid s_axil_awready [bits s_axil_awaddr 0 7] \
  s_axil_wvalid s_axil_wready [bits s_axil_wdata 0 31] [bits s_axil_wstrb 0 3] \
  s_axil_bvalid s_axil_bready [bits s_axil_bresp 0 1] \
  s_axil_arvalid s_axil_arready [bits s_axil_araddr 0 7] \
  s_axil_rvalid s_axil_rready [bits s_axil_rdata 0 31] [bits s_axil_rresp 0 1]]]
set_io_pin_constraint -pin_names $axil -region [region bottom [expr {$centre - 40}] [expr {$centre - 2}]]
set_io_pin_constraint -group -order -pin_names $axil

# scan, east of the clock
set scan [ports [concat scan_en [bits scan_in 0 31] [bits scan_out 0 31]]]
set_io_pin_constraint -pin_names $scan -region [region bottom [expr {$centre + 4}] [expr {$centre + 40}]]
set_io_pin_constraint -group -order -pin_names $scan

# every signal port has a region
set constrained [llength [concat $egress clk rst_n $axil $scan]]
incr constrained [expr {16 * 151}]
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$constrained != $signals} {
  error "pins: $constrained of $signals ports constrained"
}
