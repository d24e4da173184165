# Clock arrival of the registers on port paths, brought to the mean arrival of clk.
#
# Port budgets count from the mean clock arrival of all registers (the sign-off's
# at_mean_arrival), and the sign-off's clock check holds the registers on port paths within a
# window of that mean at every corner (ASAP7: 5% of the period, 50 ps). The register tree
# spreads its leaves over about 70 ps from the 10th to the 90th percentile, and the port
# registers (ing_edge, egress output, reset, scan chain ends) sit on whatever leaf is near them:
# in run top-8's tree they lay from 96 ps before to 108 ps after the mean at the slow corner
# (flow's estimate on placement parasitics).
#
# Each port register further than a window (20 ps) from the mean at the slow corner is taken off
# its leaf. It is clocked instead through a chain of delay buffers from its leaf net, or, if it
# is late, from the net one or two buffers up its branch (never past a clock gate): the chain's
# length, at an estimated 25 ps a stage (a BUFx4 with one load, slow corner), brings the
# arrival nearest the mean. Registers that share that net and length, within 20 um of each other
# and up to 6 at a time, share a chain (a BUFx4 gave 12 registers 90 ps of clock slew at SS in
# run top-29), whose buffers stand at the registers' centre. Then each chain's registers are timed
# again, and a chain that is still early gets stages at its head and one that is late loses one
# or, with one stage, moves up the branch, in up to three rounds.
#
# A trial on run top-8's tree (placement parasitics) moved 2,024 of 2,633 port flip-flops onto
# 325 chains: the registers beyond 30 ps of the mean fell from 1,693 to 41, and their spread
# from -96..+108 ps to -27..+160 ps (the latest few on chains that cannot lose their last stage).
# Clock gates are left out: a first version moved an egress gate's clock and with it the
# egress registers behind the gate by 250 ps. Procedures only: the tree step (cts_repair.tcl) and
# grt_layers.tcl call them.

# A net that a port chain may hang on: not one that a BUFx4 drives (a region trim stage or another
# chain), which is sized for one load. In run top-35 six chain heads on region north_1's trim
# stages gave those BUFx4s up to 32 fF, and the region's registers came late with them.
proc red_port_source_ok {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 1 }
  set inst [$driver getInst]
  return [expr {![string match *_trim* [$inst getName]] && ![string match BUFx4_* [[$inst getMaster] getName]]}]
}

# a flip-flop among a port's registers: clock gates (whose enable register is the port's) and
# lock-up latches are left out, since moving a gate's clock moves every register behind it
proc red_port_keep {found_name cell} {
  upvar $found_name found
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [string match DLL* $master] || [$inst findITerm CLK] eq "NULL"} {
    return
  }
  dict set found [get_full_name $cell] $inst
}

# port flip-flops of clk: instance name -> odb instance
proc red_port_registers {} {
  set found [dict create]
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match s_axil* $name] || $name in {clk s_axil_aclk scan_en}} { continue }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    red_port_keep found $cell
  }
  set ::red_port_capture [dict keys $found]
  set launch [dict create]
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} { continue }
    red_port_keep found $cell
    red_port_keep launch $cell
  }
  set ::red_port_capture [lmap name $::red_port_capture {expr {[dict exists $launch $name] ? [continue] : $name}}]
  return $found
}

# The registers that only capture port inputs are clocked RED_INPUT_LEAD (ps, slow corner) ahead of
# the mean. An input's minimum delay of zero counts from the mean arrival, and the 5% derates on
# about 470 ps of insertion at FF leave such a register about 50 ps short of hold even when it
# is clocked at the mean: every picosecond of lead is one that no delay cell in the crowded
# edge columns has to buy. Setup at these registers has about 300 ps to spare at SS.
proc red_port_target {name mean} {
  set lead [expr {[info exists ::env(RED_INPUT_LEAD)] ? $::env(RED_INPUT_LEAD) : 15.0}]
  if {[info exists ::red_port_capture] && $name in $::red_port_capture} {
    return [expr {$mean - $lead}]
  }
  return $mean
}

# clock arrival at a register's clock pin at the slow corner, midway between early and late, in
# ps: the sign-off's measure (at_vertex of /opt/signoff/sdc.tcl, sourced by the SDC)
proc red_port_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times clk slow]} { return "" }
  return [expr {[dict get $times clk slow] * 1e12}]
}

# a clock buffer at x y (dbu), fed by a net; returns {instance output_net}
proc red_port_buffer {name net x y} {
  set block [ord::get_db_block]
  # the tree step and the step before the global route both make chains
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    append name _b
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  return [list $buffer $out]
}

# where a net's driving instance stands (dbu), or the given place for a port
proc red_port_driver_location {net x y} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return [list $x $y] }
  return [[$driver getInst] getLocation]
}

# mean midway arrival of a chain's registers, in ps
proc red_port_chain_arrival {chain} {
  set sum 0.0
  set n 0
  foreach name [dict get $chain names] {
    set arrival [red_port_arrival [sta::find_pin "$name/CLK"]]
    if {$arrival eq ""} { continue }
    set sum [expr {$sum + $arrival}]
    incr n
  }
  return [expr {$n ? $sum / $n : ""}]
}

# A gate copy whose registers are all port registers and lie late on average by more than the
# window moves its clock pin one buffer up its branch, if its enable's setup slack pays for it. A
# register behind a gate cannot go up its branch on its own (the walk stops at the gate), and in
# run top-35r the egress output registers behind their own gate copies were up to 80 ps after
# the mean at TT and 78 ps at FF, over the 50 ps window. Each gate copy holds at most 16 registers
# of one region (cts_tree.tcl), so a move shifts only them.
proc red_port_gate_moves {registers mean window stage} {
  set block [ord::get_db_block]
  set port_names [dict create]
  foreach inst [dict values $registers] {
    dict set port_names [$inst getName] 1
  }
  set moved 0
  set kept 0
  set delayed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set gclk [[$inst findITerm GCLK] getNet]
    set ck_net [[$inst findITerm CLK] getNet]
    if {$gclk eq "NULL" || $ck_net eq "NULL"} { continue }
    set names {}
    foreach iterm [$gclk getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set name [[$iterm getInst] getName]
      if {![dict exists $port_names $name]} {
        set names {}
        break
      }
      lappend names $name
    }
    if {![llength $names]} { continue }
    set sum 0.0
    set n 0
    foreach name $names {
      set arrival [red_port_arrival [sta::find_pin "$name/CLK"]]
      if {$arrival eq ""} { continue }
      set sum [expr {$sum + $arrival - [red_port_target $name $mean]}]
      incr n
    }
    if {!$n} { continue }
    # An early gate copy gets the delay stages ahead of its clock pin rather than each of its
    # registers after it: the registers come to the same time, and the enable's setup check at
    # the gate moves later with them. In run top-37's tree step the worst setup paths ran from
    # egr_ready to such a gate (clk_gate_clone_2770, -93.8 ps), whose registers sat on delay
    # chains behind it.
    if {$sum / $n < -$window} {
      set count [expr {max(1, int(round(-$sum / $n / $stage)))}]
      lassign [$inst getLocation] x y
      set feed $ck_net
      for {set i 0} {$i < $count} {incr i} {
        lassign [red_port_buffer clk_gate_lead_[string map {\\ {} [ _ ] _ . _} [$inst getName]]_$i $feed $x $y] buffer feed
      }
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $feed
      incr delayed
      puts [format "port_balance: gate %s (%d port registers, %.1f ps early) gets %d stages ahead of its clock pin" \
        [$inst getName] $n [expr {-$sum / $n}] $count]
      continue
    }
    if {$sum / $n <= $window} { continue }
    set driver [$ck_net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set dinst [$driver getInst]
    if {![regexp {^BUF} [[$dinst getMaster] getName]]} { continue }
    set up [[$dinst findITerm A] getNet]
    if {$up eq "NULL" || ![red_port_source_ok $up]} { continue }
    set gain [expr {[get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
                    - [get_property [sta::find_pin "[$dinst getName]/A"] arrival_max_rise]}]
    # a move that would leave the registers further early than they are late now is not made
    if {$gain >= 2.0 * $sum / $n} { continue }
    if {[catch {get_property [sta::find_pin "[$inst getName]/ENA"] slack_max} ena_slack] ||
        ![string is double -strict $ena_slack] || $ena_slack - $gain < 10.0} {
      incr kept
      continue
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $up
    incr moved
    puts [format "port_balance: gate %s (%d port registers, %.1f ps late) moved up, %.1f ps earlier, enable slack %.1f ps" \
      [$inst getName] $n [expr {$sum / $n}] $gain $ena_slack]
  }
  puts "port_balance: $moved late gate copies moved up their branch, $kept kept for their enable's setup, $delayed early ones delayed"
  return [expr {$moved + $delayed}]
}

# Moves each port register outside the window onto a chain of delay buffers, then corrects each
# chain's length from the measured arrivals, in the given number of rounds.
proc red_port_balance {{window 20.0} {stage 25.0} {rounds 3} {parasitics -placement}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_clock_arrival clk slow]
  if {abs($mean) < 1.0} { error "port_balance: no mean arrival of clk (tree not propagated)" }
  set registers [red_port_registers]
  puts [format "port_balance: %d port registers, mean arrival of clk %.1f ps (slow)" \
    [dict size $registers] $mean]
  if {[red_port_gate_moves $registers $mean $window $stage]} {
    detailed_placement
    estimate_parasitics $parasitics
    sta::worst_slack_cmd max
  }
  set groups [dict create]
  set far 0
  dict for {name inst} $registers {
    set ck [$inst findITerm CLK]
    if {$ck eq "NULL"} { continue }
    set net [$ck getNet]
    if {$net eq "NULL"} { continue }
    set ck_pin [sta::find_pin "$name/CLK"]
    set arrival [red_port_arrival $ck_pin]
    set target [red_port_target $name $mean]
    set reach [expr {$target < $mean ? max(5.0, min($window, 30.0 - ($mean - $target))) : $window}]
    if {$arrival eq "" || abs($arrival - $target) <= $reach} { continue }
    incr far
    # nets up the branch are read by their late arrival, less the register's own difference
    # between late and midway; the source is the nearest net early enough for one stage
    set late_bias [expr {[get_property $ck_pin arrival_max_rise] - $arrival}]
    set source $net
    set source_arrival $arrival
    for {set depth 0} {$depth < 2 && $target - $source_arrival < $stage / 2} {incr depth} {
      set driver [$source getFirstOutput]
      if {$driver eq "NULL"} { break }
      set dinst [$driver getInst]
      if {![regexp {^BUF} [[$dinst getMaster] getName]]} { break }
      set up [[$dinst findITerm A] getNet]
      if {$up eq "NULL" || ![red_port_source_ok $up]} { break }
      set up_arrival [get_property [sta::find_pin "[$dinst getName]/A"] arrival_max_rise]
      if {![string is double -strict $up_arrival]} { break }
      set source $up
      set source_arrival [expr {$up_arrival - $late_bias}]
    }
    set count [expr {max(1, int(round(($target - $source_arrival) / $stage)))}]
    if {$target - $source_arrival < $stage / 2} { continue }
    lassign [$inst getLocation] x y
    set cell [list [expr {$x / (20 * $dbu)}] [expr {$y / (20 * $dbu)}]]
    dict lappend groups [list [$source getId] $count $cell [expr {$target - $mean}]] [list $ck $name]
  }
  # chains: source net, buffers from the source on, registers
  set chains {}
  set buffers 0
  set moved 0
  dict for {key cks} $groups {
    lassign $key source_id count cell offset
    set source [odb::dbNet_getNet $block $source_id]
    for {set first 0} {$first < [llength $cks]} {incr first 6} {
      set part {}
      set names {}
      foreach entry [lrange $cks $first [expr {$first + 5}]] {
        lappend part [lindex $entry 0]
        lappend names [lindex $entry 1]
      }
      set sx 0
      set sy 0
      foreach ck $part {
        lassign [[$ck getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $part]}]
      set cy [expr {$sy / [llength $part]}]
      set name "clk_port_[incr ::red_port_chain]"
      set net $source
      set chain_buffers {}
      # the first buffer stands at the source's driver, so that the source net does not stretch
      # to the registers; the rest at the registers' centre
      lassign [red_port_driver_location $source $cx $cy] fx fy
      # Every stage stands at the registers' centre, and the source net reaches it there. With the
      # first stage at the source's driver (runs top-31 and top-33) that BUFx4 drove the wire to its
      # registers, up to 73.5 ps of clock slew at SS and later than the 25 ps estimated; at the
      # centre no register clock pin had more than 60 ps (run top-34).
      for {set i 0} {$i < $count} {incr i} {
        lassign [red_port_buffer ${name}_$i $net $cx $cy] buffer net
        lappend chain_buffers $buffer
        incr buffers
      }
      foreach ck $part {
        $ck disconnect
        $ck connect $net
        incr moved
      }
      lappend chains [dict create name $name source $source buffers $chain_buffers registers $part \
        names $names x $cx y $cy fx $fx fy $fy offset $offset]
    }
  }
  puts [format "port_balance: %d registers outside %.0f ps of the mean; %d moved onto %d chains of %d buffers" \
    $far $window $moved [llength $chains] $buffers]

  # corrections from the measured arrivals: a stage more or less at the chain's head
  for {set round 1} {$round <= $rounds} {incr round} {
    detailed_placement
    estimate_parasitics $parasitics
    # the arrivals are read from the timer's paths, which need an update after the edits
    sta::worst_slack_cmd max
    set added 0
    set removed 0
    set updated {}
    foreach chain $chains {
      set arrival [red_port_chain_arrival $chain]
      set chain_buffers [dict get $chain buffers]
      set k [llength $chain_buffers]
      set target [expr {$mean + [dict get $chain offset]}]
      set reach [expr {[dict get $chain offset] < 0 ? max(5.0, min($window, 30.0 + [dict get $chain offset])) : $window}]
      if {$arrival ne "" && $arrival < $target - $reach} {
        set extra [expr {max(1, int(round(($target - $arrival) / $stage)))}]
        set head [lindex $chain_buffers 0]
        set name "[dict get $chain name]_r${round}"
        set net [dict get $chain source]
        set new {}
        for {set i 0} {$i < $extra} {incr i} {
          lassign [red_port_buffer ${name}_$i $net [dict get $chain fx] [dict get $chain fy]] buffer net
          lappend new $buffer
        }
        [$head findITerm A] disconnect
        [$head findITerm A] connect $net
        dict set chain buffers [concat $new $chain_buffers]
        incr added $extra
      } elseif {$arrival ne "" && $arrival > $target + $reach && $k > 1} {
        set head [lindex $chain_buffers 0]
        set next [lindex $chain_buffers 1]
        set head_net [[$head findITerm Y] getNet]
        [$next findITerm A] disconnect
        [$next findITerm A] connect [dict get $chain source]
        odb::dbInst_destroy $head
        odb::dbNet_destroy $head_net
        dict set chain buffers [lrange $chain_buffers 1 end]
        incr removed
      } elseif {$arrival ne "" && $arrival > $target + $reach} {
        # A late chain of one stage moves its head one buffer up the branch: the stage drives
        # the wire from the source's driver to its registers and can take 50 ps more than the
        # 25 ps estimated (run top-32).
        set source [dict get $chain source]
        set driver [$source getFirstOutput]
        if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
          set up [[[$driver getInst] findITerm A] getNet]
          if {$up ne "NULL" && [red_port_source_ok $up]} {
            set head [lindex $chain_buffers 0]
            [$head findITerm A] disconnect
            [$head findITerm A] connect $up
            dict set chain source $up
            incr removed
          }
        }
      }
      lappend updated $chain
    }
    set chains $updated
    puts "port_balance: round $round: $added stages added, $removed taken out or moved up"
    if {$added == 0 && $removed == 0} { break }
  }
  return [llength $chains]
}

# spread of the port registers' clock arrival about the mean at the slow corner
proc red_port_spread {} {
  set mean [mean_clock_arrival clk slow]
  set low inf
  set high -inf
  set outside 0
  set n 0
  set all {}
  dict for {name inst} [red_port_registers] {
    set pin [sta::find_pin "$name/CLK"]
    if {$pin eq "NULL" || $pin eq ""} { continue }
    set arrival [red_port_arrival $pin]
    if {$arrival eq ""} { continue }
    set d [expr {$arrival - $mean}]
    lappend all [list $d $name]
    set low [expr {min($low, $d)}]
    set high [expr {max($high, $d)}]
    if {abs($d) > 30} { incr outside }
    incr n
  }
  puts [format "port_balance: %d port registers from %.1f to %.1f ps about the mean (%.1f ps, slow); %d beyond 30 ps" \
    $n $low $high $mean $outside]
  set all [lsort -real -index 0 $all]
  foreach entry [concat [lrange $all 0 2] [lrange $all end-2 end]] {
    puts [format "port_balance:   %.1f ps %s" {*}$entry]
  }
}
