# The stock script has no step between Yosys's generic flops and the flop mapping, so its
# dfflibmap and abc calls are wrapped here: yosys -import keeps an existing command of the
# same name.

# Registers keep the RTL's polarity. Every ASAP7 scan flop has QN only, so one that drives a
# register, a macro or a port with no logic between costs an inverter (about 8,000 here). The
# rtl check compares each register with the RTL register of the same name, and one that stores
# the complement fails it.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(TOP_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

# ABC's fanout trees (about 3,000 buffers here) are left out: the resizer rebuilds them from
# placement, and the synthesized netlist is held to a cell count.
proc abc {args} {
  set index [lsearch -exact $args -script]
  set stock [open [lindex $args [expr {$index + 1}]]]
  set script $::env(OBJECTS_DIR)/abc_unbuffered.script
  set out [open $script w]
  foreach line [split [read $stock] "\n"] {
    if {![string match buffer* $line]} {
      puts $out $line
    }
  }
  close $stock
  close $out
  yosys abc {*}[lreplace $args [expr {$index + 1}] [expr {$index + 1}] $script]
}

# The reset registers are equal to others: opt_merge would leave one register to drive the spine
# and every tile, and merge the input stage with axil_regs' own sample of the pin. The input
# stage, the spine's register, the 16 tile registers and axil_regs' sample are marked keep right
# after proc, on the first synth call, so that each stays a register of its own (doc/plan.rst,
# Resets).
# Unpacked arrays that the front end reads as memories are mapped to flip-flops at the same
# point. The memory pass would widen them first (u_align.distance_q to two words of 104 bits),
# and the flip-flops would then lose the RTL's names, by which the rtl check pairs registers.
proc synth {args} {
  if {[lsearch -exact $args :fine] >= 0} {
    yosys proc
    yosys memory_collect
    yosys memory_map
    yosys setattr -set keep 1 reset_ctrl*/w:tile_rst_n reset_ctrl*/w:spine_rst_n %u reset_ctrl*/w:input_rst_n %u \
      %ci1 reset_ctrl*/t:\$dff %i
    yosys setattr -set keep 1 axil_regs*/w:reset_pin_held %ci1 axil_regs*/t:\$dff %i
    yosys select -assert-count 18 reset_ctrl*/a:keep reset_ctrl*/t:\$dff %i
    yosys select -assert-count 1 axil_regs*/a:keep axil_regs*/t:\$dff %i
  }
  yosys synth {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
