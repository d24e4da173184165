# clock gating must run between the generic flops and the flop mapping, where the stock script
# has no hook, so its dfflibmap call is wrapped (yosys -import keeps an existing command)
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(TILE_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
