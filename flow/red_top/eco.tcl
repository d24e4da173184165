# Timing ECO on the routed top (make red_top-eco, a step of make layout).
#
# The tree step repairs on placement parasitics, and the routed wires move hold and setup again.
# Note that with both corners loaded the divided clock axil_clk gets the slow corner's latency up
# to its divider at the fast corner too, so some buffers on clk to axil_clk paths are repairs of
# misses that sign-off, one corner at a time, does not see.
#
# It runs in rounds (RED_ECO_ROUND). The first reads the flow's database (5_route_pre_eco.odb),
# repairs it, strips every signal wire and routes the whole top globally again; eco_route.tcl then
# draws every wire again. With RED_ECO_START at global (make layout's default, top.mk) that
# database holds the flow's global route only, with no detailed wire, and the round times it on
# the global route's parasitics; with route it holds the flow's detailed route, which the round
# extracts. Each later round N reads the route of round N-1 (5_route_ecoN-1.odb),
# repairs what its sign-off-like extraction still shows, and gives new guides only to the nets
# that it changed (incremental global route); every other net keeps the guides along which the
# previous route drew it, and eco_route.tcl draws every wire again from the guides.
source $::env(SCRIPTS_DIR)/load.tcl
set round [expr {[info exists ::env(RED_ECO_ROUND)] ? $::env(RED_ECO_ROUND) : 1}]
if {![string is integer -strict $round] || $round < 1} {
  error "eco: RED_ECO_ROUND is $round, not a round number"
}
proc eco_default {name first second} {
  global round
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return [expr {$round == 1 ? $first : $second}]
}
set eco_input [expr {$round == 1 ? "5_route_pre_eco.odb" : "5_route_eco[expr {$round - 1}].odb"}]
set start [expr {[info exists ::env(RED_ECO_START)] ? $::env(RED_ECO_START) : "route"}]
if {$start ni {global route}} {
  error "eco: RED_ECO_START is $start, not global or route"
}
load_design $eco_input 5_route.sdc
set block [ord::get_db_block]
# The input must be what the start names: detailed wires on a route, none on a global route.
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[$net getWire] ne "NULL"} { incr wired }
  if {[llength [$net getGuides]] > 0} { incr guided }
}
set on_global [expr {$round == 1 && $start eq "global"}]
if {$on_global && ($wired > 0 || $guided == 0)} {
  error "eco: $eco_input should hold a global route only, and has $wired nets with wires and $guided with guides"
}
if {!$on_global && $wired == 0} {
  error "eco: $eco_input should hold a detailed route, and no net has wires"
}
puts "eco: round $round, from $eco_input ([expr {$on_global ? "global route" : "detailed route"}], $wired nets with wires, $guided with guides)"
# The fillers go before any parasitics are read: the ECO route's database has its fillers tied to
# the supply nets, and their removal after the extraction left the estimator with invalid
# parasitics, so that every repair stopped at once with EST-0104 (a trial on run top-39f).
remove_fillers
source [file join $::env(TOP_FLOW) clock_wire.tcl]

# From the second round on the global router tracks the nets that the repairs change (its incremental
# mode), with every detailed wire as its usage. Its settings are made here, where the incremental
# mode starts, since its end routes with the settings of the start: the changed nets get the
# router's pattern and monotonic routes only, with RED_ECO_GRT_ITERATIONS congestion rounds (0
# unless set; global_route itself takes no 0), and the detailed router resolves what crowding is
# left. The detailed wires fill many cells beyond the global router's own capacity, so its
# congestion rounds cannot end the overflow: on run top-40f's second round they were still running
# after 17 minutes for 3,783 nets (50 rounds), and again after 15 minutes for 2,420 nets, where the
# end's own 5 rounds did not apply; each time its rounds end with overflow, the router also takes
# the non-default rule off one congested clock net and starts them again.
proc eco_grt_start {} {
  global round
  set grt_iterations [expr {[info exists ::env(RED_ECO_GRT_ITERATIONS)] ? $::env(RED_ECO_GRT_ITERATIONS) : 0}]
  grt::set_verbose 1
  grt::set_grid_origin 0 0
  grt::set_congestion_iterations $grt_iterations
  grt::set_congestion_report_file $::env(REPORTS_DIR)/congestion_eco${round}.rpt
  grt::set_congestion_report_iter_step 0
  grt::set_allow_congestion 1
  puts "eco: incremental global route starts, $grt_iterations congestion rounds"
  grt::start_incremental
}
# With RED_ECO_CLOCK_REGUIDE at 0 (unless set) the incremental mode starts here, before the
# detoured clock nets lose their wires, as in run top-40g; with 1 it starts after, as below.
set reguide [expr {[info exists ::env(RED_ECO_CLOCK_REGUIDE)] && $::env(RED_ECO_CLOCK_REGUIDE)}]
if {$round >= 2 && !$reguide} {
  eco_grt_start
}

# Clock nets that the first round's route drew longer than the router's first route did (second
# round only). The first round strips every wire, and on run top-40f its route drew the clock net
# to port 2's gate copies over 153.0 um where the first route had taken 91.8 um: 104 ps from the
# leaf buffer to a gate's output at FF, and hold at FF missed by 40.3 ps behind it. A clock net
# more than RED_ECO_CLOCK_GROWTH um (10 unless set) longer than in 5_route_pre_eco_clock.txt
# (clock_lengths.tcl) loses its wires ahead of the extraction, so that this session times it on
# the placement estimate, and it is routed again with the changed nets. The incremental global
# route reroutes a net only where its pins moved: in run top-40g the route drew each of these nets
# again along its old guides to within 0.1 um of its old length, and with its guides cleared as
# well the global route left it with none (a trial, top-40i). With RED_ECO_CLOCK_REGUIDE at 1 its
# guides are therefore cleared and its loads disconnected while the incremental mode starts, and
# connected again after, so that the global router takes its pins as moved (trial top-40j: port 2's
# gate copies' net came out at 82.1 um, but sign-off's timing was worse than run top-40g's, below).
# The third round reads a route whose clock nets were drawn from those new guides, and times every
# clock net on its wires: a clock net that a round estimates comes out of the route at another
# length, and the repairs made against the estimate miss (trial top-40j, second round with the
# detoured nets routed again: hold at FF -27.7 ps on 186 endpoints where run top-40g, which timed
# its detoured nets on their wires, had 67).
set rerouted_clocks {}
if {$round == 2} {
  set growth_limit [expr {[info exists ::env(RED_ECO_CLOCK_GROWTH)] ? $::env(RED_ECO_CLOCK_GROWTH) : 10}]
  set table $::env(RESULTS_DIR)/5_route_pre_eco_clock.txt
  set lengths [dict create]
  set in [open $table]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "eco: unreadable line in $table: $line"
    }
    dict set lengths [lindex $line 0] [lindex $line 1]
  }
  close $in
  if {[dict size $lengths] == 0} {
    error "eco: $table lists no clock net"
  }
  set compared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || ![dict exists $lengths [$net getName]]} { continue }
    incr compared
    set now [eco_wire_length $net]
    set first [dict get $lengths [$net getName]]
    if {$now - $first > $growth_limit} {
      puts [format "eco: clock net %s routed %.1f um, %.1f um in the first route: routed again" [$net getName] $now $first]
      odb::dbWire_destroy [$net getWire]
      if {$reguide} {
        $net clearGuides
      }
      lappend rerouted_clocks $net
    }
  }
  puts "eco: [llength $rerouted_clocks] of $compared clock nets routed again"
}

if {$round >= 2 && $reguide} {
  set held_loads {}
  foreach net $rerouted_clocks {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend held_loads $iterm $net
        $iterm disconnect
      }
    }
  }
  eco_grt_start
  foreach {iterm net} $held_loads {
    $iterm connect $net
  }
  puts "eco: [expr {[llength $held_loads] / 2}] loads of the detoured clock nets connected again"
}

source [file join $::env(TOP_FLOW) layer_rc.tcl]

proc eco_report {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s, %s corner: worst setup slack %.1f, worst hold slack %.1f" $stage $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  report_tns -digits 1
}

# extraction, or on a global route its parasitics
# On a global route the estimate from the guides is written as SPEF and read back below as an
# extraction would be, so that the repairs estimate only the nets that they change: with the
# global route as the parasitics source the repairs run the global router again after every
# buffer, and such a hold repair on run top-11 did not end its first pass in two hours.
# The estimate writes a file a corner (<name>_<corner>.spef), the extraction one for both. Read
# back, the estimate's SPEF carries about 4% less net capacitance than the estimate it was
# written from (a trial on the flow's own gcd example at SS: 3.60 against 3.75 fF on one clock
# net, worst setup -825.1 against -845.4 ps), so this round reads its global route a little fast.
set spef_root $::env(RESULTS_DIR)/5_route_eco${round}_start
set spef_files [dict create]
foreach corner $::env(CORNERS) {
  file delete ${spef_root}_$corner.spef
}
file delete $spef_root.spef
if {$on_global} {
  estimate_parasitics -global_routing -spef_file $spef_root.spef
  foreach corner $::env(CORNERS) {
    dict set spef_files $corner [expr {[llength $::env(CORNERS)] > 1 ? "${spef_root}_$corner.spef" : "$spef_root.spef"}]
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_root.spef
  foreach corner $::env(CORNERS) {
    dict set spef_files $corner $spef_root.spef
  }
}
dict for {corner file} $spef_files {
  if {![file exists $file] || [file size $file] == 0} {
    error "eco: no parasitics written to $file for the $corner corner"
  }
}

# The estimates go in first and the extraction over them, so every routed net keeps its extracted
# parasitics and only the nets that the repairs add or change are estimated.
proc eco_parasitics {nets} {
  global spef_files
  estimate_parasitics -placement
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
  # The extraction leaves out a net without wires, and the SPEF then leaves it with no wire at all
  # (0.00 fF on run top-40f's detoured clock nets in a first trial): those nets are estimated again,
  # as are the clock nets whose pins the leaf moves changed (eco_skew.tcl).
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no timing pin for [$net getName]"
    }
    est::estimate_parasitic_net [$pin net]
  }
}
eco_parasitics $rerouted_clocks
# The SDC is read once the extracted parasitics are in, as sign-off reads it: its port delays
# count from the register clock pin nearest the mean arrival (at_mean_arrival), which it picks
# from the arrivals at the time it is read. Read before the extraction in a trial on run top-35's
# global route, it picked a register that the routed wires made 96 ps late, and every ingress
# input then missed setup by up to 87 ps.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# A clock net without wires comes from the estimate, not from the extraction.
foreach net [lrange $rerouted_clocks 0 2] {
  report_net -digits 2 [$net getName]
}
eco_report before

# cells as routed
# A cell swapped to a master with the same outline, pins and routing obstructions (a threshold
# voltage swap) counts as unchanged, since its wires still fit.
proc eco_layout {master} {
  global eco_layouts
  set name [$master getName]
  if {![info exists eco_layouts($name)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
        lappend shapes $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set eco_layouts($name) $shapes
  }
  return $eco_layouts($name)
}

proc eco_as_routed {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name]
                && [dict get $::before $name] eq [list [$inst getLocation] [eco_layout [$inst getMaster]]]}]
}

proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [eco_layout [$inst getMaster]]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [eco_pins $net]
  }
}

# useful skew (eco_skew.tcl)
# Registers on paths under the setup margin move to a leaf of the same clock gate that arrives
# early or late enough, at most RED_ECO_LEAF_MOVES of them (60 unless set; 0 for none), within 60 um
# and 30 ps beyond what each needs, in up to three passes; the port registers' leaves (clk_port_*)
# neither give nor take one. The moves are made on the database, which leaves the estimator's
# record of changed nets behind, and every repair would stop with EST-0104 (inconsistent
# parasitics state, a trial on run top-40l): the parasitics are therefore read again as above,
# with the changed clock nets estimated.
source [file join $::env(TOP_FLOW) eco_skew.tcl]
set leaf_moves_max [expr {[info exists ::env(RED_ECO_LEAF_MOVES)] ? $::env(RED_ECO_LEAF_MOVES) : 60}]
set leaf_margin [eco_default RED_ECO_SETUP_MARGIN 20 10]
if {$leaf_moves_max > 0} {
  set leaf_moves [eco_leaf_moves $leaf_margin 60 30 $leaf_moves_max 3 clk_port_*]
  if {$leaf_moves > 0} {
    set leaf_nets $rerouted_clocks
    dict for {name nets} $::eco_skew_moved {
      foreach net_name $nets {
        lappend leaf_nets [$block findNet $net_name]
      }
    }
    eco_parasitics [lsort -unique $leaf_nets]
    eco_report "after $leaf_moves leaf moves"
  }
}

# repairs
# The routed check is stubbed out while the repairs run, so that they keep the placement estimates
# for the nets they change. On a routed design repair_timing switches to the detailed routing as
# its parasitics source, which it keeps up to date by running the global router over the changed
# nets after every buffer, and in a trial on run top-10's routed database the hold repair had not
# ended its first pass after 20 minutes. The changed nets are routed once the repairs are done.
# The platform's excluded cells stay out of the repairs, and the LVT delay cells come in, as at
# the tree step (cts_repair.tcl). The flow's loader sets no dont_use list, and on run top-39's
# ECO stage without one the repairs chose *xp* cells: an ingress input buffer became
# HB1xp67_ASAP7_75t_R, which drove its register's 19.4 fF with 452 ps of slew, and sign-off's worst
# setup path at SS was that input (-90.8 ps at gen_port[5].u_edge.beat_data[65], run top-39f).
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} { return 0 }
# Slew and capacitance first, on the extracted wires: on run top-35's global route an ingress delay
# cell drove 14.9 fF to its register with 356 ps of slew at SS, over the 320 ps limit, which the
# placement estimates of the tree step's repair had not shown.
# The slew margin is 30%: every signal wire is routed again after the repairs (eco_route.tcl),
# and on run top-39's ECO stage, repaired with a 10% margin, sign-off still found 74 pins over the
# 0.32 ns limit at SS (run top-39e, worst 0.400 ns on a repair buffer's input and 0.382 ns on a gate
# copy's test enable), against 614 before the stage.
# No wire runs over RED_ECO_MAX_WIRE um without a buffer: the repair's own estimates of the nets it
# creates put them on the placement's wire model, and a net that it had built on run top-39, a
# BUFx24 (wire32575) to a scan enable's 87 gate copies over 88 by 33 um, came out of the route
# with 0.608 ns of slew at SS (run top-39f, 285 pins over 0.32 ns). At the platform's signal wire
# model (32 ohm and 0.17 fF per um) 160 um of wire alone takes about 230 ps. At 100 um the repair
# found 3,351 long wires on run top-40's route and inserted 4,871 buffers, which took the hold
# repair's budget; the resizer puts the delay-optimal spacing at 173 um (RSZ-0065).
# In the second round every net keeps its extracted wires but those that the repairs build, so the
# slew margin is 20% there.
set slew_margin [eco_default RED_ECO_SLEW_MARGIN 30 20]
set max_wire [expr {[info exists ::env(RED_ECO_MAX_WIRE)] ? $::env(RED_ECO_MAX_WIRE) : 160}]
if {[catch {log_cmd repair_design -slew_margin $slew_margin -cap_margin 10 -max_wire_length $max_wire -verbose} message]} {
  puts "eco: slew repair stopped: $message"
  lappend eco_stopped "slew repair: $message"
}
# The nets that repair_design leaves over the limit on their routed wires get their loads split
# into clusters, each behind a buffer of its own (eco_slew.tcl): on run top-40l one scan enable net
# kept 99 pins over the limit at sign-off after three rounds. The limit is the standard cells'
# max_transition (320 ps unless RED_ECO_SLEW_LIMIT is set), less the slew margin.
source [file join $::env(TOP_FLOW) eco_slew.tcl]
set slew_limit [expr {[info exists ::env(RED_ECO_SLEW_LIMIT)] ? $::env(RED_ECO_SLEW_LIMIT) : 320}]
set split_buffers [eco_split_slow_nets $slew_limit $slew_margin 16 40 BUFx4f_ASAP7_75t_R]
puts "eco: $split_buffers buffers split slow nets"
# Hold is repaired to a 10 ps margin, and the ingress inputs to RED_ECO_INPUT_HOLD_MARGIN more:
# their minimum input delay is made that much earlier for the hold repair alone and put back
# before the setup repair. Sign-off measures the input delays from the register nearest the mean
# clock arrival in its own extraction of each corner, this session from one extraction for both;
# on run top-39's ECO stage, repaired with 5 ps and no input margin, 18 of sign-off's 26 hold
# misses at FF were ingress inputs (ing_side[328] -26.7 ps, run top-39e), each with about 200 ps
# of setup slack at SS; on its route the ingress inputs still missed by up to 31.3 ps at FF and
# 30.0 ps at SS (ing_side[282], run top-39f). With a 40 ps input margin the repair met its buffer
# cap on run top-40's route (6,451 endpoints to mend), and with 20 ps its hold buffers beside the
# ingress registers filled the edge columns, so that legalization failed (DPL-0036) even with
# every cell free; the input margin is therefore 0 unless set.
# In the second round, where only the repairs' own nets are estimated, the margin is 5 ps, and the
# ingress inputs get 5 ps more (run top-40f: ing_side[207] -8.6 ps at TT, a corner that this
# session does not load).
set hold_margin [eco_default RED_ECO_HOLD_MARGIN 10 5]
set input_margin [eco_default RED_ECO_INPUT_HOLD_MARGIN 0 5]
if {![info exists ingress_inputs] || ![info exists core_outside]} {
  error "eco: the SDC no longer defines ingress_inputs and core_outside"
}
set_input_delay {*}$core_outside -min [expr {-$input_margin}] $ingress_inputs
# With both corners loaded, the fast corner takes the slow corner's latency up to the divider of
# axil_clk (closing guide, every kit), so that every clk to axil_clk path reads as a hold miss at
# the fast corner that sign-off, one corner a run, does not report. On run top-40's route the
# session read -137.3 ps of hold at the fast corner, the repair's worst endpoints were
# u_regs.s_axil_rdata[*] (clk to axil_clk), and it gave up after 247 buffers with -63.1 ps left at
# the fast corner, where run top-39f's sign-off had no clk to axil_clk miss at FF. Those paths are
# therefore left out of this hold repair only, and put back before the setup repair; sign-off
# times them at every corner.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axil_clk]
eco_report "hold repair view, clk to axil_clk left out"
# The SRAMs' inputs are repaired in a second pass, to RED_ECO_SRAM_HOLD_MARGIN (5 ps unless set).
# Their hold buffers stand in the gaps on the SRAMs' pin sides: on run top-40's fourth attempt, at a
# 10 ps margin for all, the hold cells in the 10.7 um gap beside port 7's data SRAM pins went from
# under 250 to 639 in one 20 um bin, and the global route left 114 overflow there and beside
# port 3's after 30 extra iterations (83 min, 2,025,138 um). With the SRAM inputs at 5 ps
# (run top-40c) it ended with no overflow after 14 (15 min, 1,815,971 um). Run top-39's ECO had
# repaired every endpoint to 5 ps, and no hold miss that run top-39f's sign-off reported was at an
# SRAM input.
set sram_margin [expr {[info exists ::env(RED_ECO_SRAM_HOLD_MARGIN)] ? $::env(RED_ECO_SRAM_HOLD_MARGIN) : 5}]
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend sram_inputs [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if {[llength $sram_inputs] == 0} {
  error "eco: no SRAM input pin found"
}
puts "eco: [llength $sram_inputs] SRAM input pins repaired apart, to $sram_margin ps"
set_false_path -hold -to $sram_inputs
proc eco_hold_repair {margin} {
  global eco_stopped
  if {[catch {log_cmd repair_timing -hold -hold_margin $margin -max_buffer_percent 8 -verbose} message]} {
    puts "eco: hold repair stopped: $message"
    # its buffer cap (RSZ-0060) ends the repair with what it has done; any other stop fails the stage
    if {![string match *RSZ-0060* $message]} {
      lappend eco_stopped "hold repair: $message"
    }
  }
}
eco_hold_repair $hold_margin
unset_path_exceptions -hold -to $sram_inputs
eco_report "hold repair view, SRAM inputs back"
eco_hold_repair $sram_margin
set_input_delay {*}$core_outside -min 0 $ingress_inputs
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks axil_clk]
# Setup is repaired to a 20 ps margin: after the route of every wire again, the paths that this
# session had repaired to 0.0 ps came out at up to -82.5 ps at sign-off (the reset stage to the
# gate copies' enables, run top-39f).
# In the second round, whose untouched nets keep their wires, the margin is 10 ps.
set setup_margin [eco_default RED_ECO_SETUP_MARGIN 20 10]
if {[catch {log_cmd repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -verbose} message]} {
  puts "eco: setup repair stopped: $message"
  lappend eco_stopped "setup repair: $message"
}
rename design_is_routed {}
rename eco_design_is_routed design_is_routed
eco_report repaired
# A repair that stopped leaves the database as it was, and its route would look like a result
# (a trial on run top-39f ended with 0 cells added after three EST-0104 stops).
if {[info exists eco_stopped]} {
  error "eco: [llength $eco_stopped] repairs stopped: [join $eco_stopped {; }]"
}

# legalization
# The cells that the repairs left alone are held while the new and resized ones are legalized. On
# its own the legalizer moved 27,178 cells of run top-10's routed database by up to 134 um in a
# trial, which sent 42,780 nets back to the router.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [eco_as_routed $inst]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
# Where the held cells leave no free site for a new one (run top-40's ECO stage: 24 hold buffers
# beside the ingress registers, DPL-0036), every cell may move, by at most 20 um across and 10 um up
# or down; the route that follows draws every signal wire again (eco_route.tcl) in any case.
set free_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set free_before [$inst getName] [$inst getLocation]
  }
}
if {[catch {detailed_placement} message]} {
  puts "eco: legalization with the routed cells held failed ($message); again with every cell free"
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set held {}
  detailed_placement -max_displacement {20 10}
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
# the new and resized cells that legalization took more than 10 um from where the repairs put them
set far 0
dict for {name location} $free_before {
  set inst [$block findInst $name]
  set moved [expr {(abs([lindex [$inst getLocation] 0] - [lindex $location 0]) + abs([lindex [$inst getLocation] 1] - [lindex $location 1])) / double([$block getDbUnitsPerMicron])}]
  if {$moved > 10} {
    incr far
    if {$far <= 20} {
      puts [format "eco: legalization moved %s (%s) by %.1f um" $name [[$inst getMaster] getName] $moved]
    }
  }
}
puts "eco: legalization moved $far of [dict size $free_before] free cells by more than 10 um"

# the stage's reach
# A net counts as changed when a cell on it was added, moved or given another layout, and when its
# pins changed, which also catches the setup repair's pin swaps. The count is a record only: every
# net is routed again below.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  if {[eco_as_routed $inst]} {
    continue
  }
  if {[dict exists $before [$inst getName]]} {
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} { continue }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_pins $net]} {
    dict set touched $name $net
  }
}
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets changed"

# The cells that the stage added, by master
set added_masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr added_masters [[$inst getMaster] getName]
  }
}
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $added_masters] {
  puts [format "eco: added %6d %s" $count $master]
}

# global route, second and third rounds
# Only the changed nets and the detoured clock nets lose their wires, and the global router routes
# them over the usage of every wire kept, with the settings made where its incremental mode began.
# Allowing congestion keeps the reroute to those nets: without it, the router rips up and reroutes
# every net through a crowded cell for up to 31 rounds, which would send untouched nets to the
# detailed router too (the incremental route over run top-40's 17,240 changed nets had not ended
# after about 50 minutes).
if {$round >= 2} {
  foreach net $rerouted_clocks {
    dict set touched [$net getName] $net
  }
  set stripped 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
    # a net whose pins did not change is marked for the router by its first pin
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "eco: $stripped of [dict size $touched] changed nets lose their wires; every other net keeps its wires"
  set t0 [clock seconds]
  grt::end_incremental
  puts "eco: incremental global route took [expr {[clock seconds] - $t0}] s"
  set unguided {}
  dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  if {[llength $unguided]} {
    error "eco: [llength $unguided] changed nets have no route guide, among them [lrange $unguided 0 4]"
  }
  foreach net $rerouted_clocks {
    if {[catch {report_wire_length -net [$net getName] -global_route} message]} {
      puts "eco: no global route length for [$net getName]: $message"
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/5_6_eco${round}_grt.odb
} else {

  # global route, first round
  # Every signal net loses its wires and the whole top is routed globally again, as in the flow's
  # own step, with the layer settings that the database keeps from it. The detailed route that
  # follows (eco_route.tcl) draws every signal wire again from these guides in any case. The
  # incremental global route over the changed nets took 5 s for 4,781 nets on run top-39, and had
  # not ended after about 50 minutes for 17,240 nets on run top-40; the flow's whole global route
  # of run top-40 took 457 s.
  # With RED_ECO_KEEP_CLOCK_WIRES at 1 the clock nets that the stage did not touch keep their
  # detailed wires (a trial): on run top-40f the clock net to port 2's gate copies, drawn again,
  # took 104 ps at FF from its leaf buffer to a gate's output, and hold missed by 40.3 ps behind it.
  set keep_clock [expr {[info exists ::env(RED_ECO_KEEP_CLOCK_WIRES)] && $::env(RED_ECO_KEEP_CLOCK_WIRES)}]
  set kept 0
  set stripped 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    if {$keep_clock && [$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
      incr kept
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  set tech [ord::get_db_tech]
  set adjustments {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getLayerAdjustment] > 0} {
      lappend adjustments "[$layer getName] [format %.2f [$layer getLayerAdjustment]]"
    }
  }
  if {[llength $adjustments] == 0} {
    error "eco: the database keeps no global-route layer adjustment"
  }
  puts "eco: $kept clock nets keep their wires"
  puts "eco: $stripped nets lose their wires; layer adjustments [join $adjustments {, }];\
    signal layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to\
    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
  # the repaired and legalized top without wires, from which the global route can be run again
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
  set grt_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : {-congestion_iterations 30 -verbose}}]
  # With RED_ECO_ALLOW_CONGESTION at 1 the route goes on with what overflow the global router leaves,
  # for the detailed router to resolve; its violation count then decides.
  if {[info exists ::env(RED_ECO_ALLOW_CONGESTION)] && $::env(RED_ECO_ALLOW_CONGESTION)} {
    lappend grt_args -allow_congestion
  }
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$grt_args

  # The routing runs in a session of its own (eco_route.tcl), which reads this database: the
  # router's memory (27 GB for the top at 12 threads) then does not come on top of the timer's and
  # the extracted parasitics'.
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
}
