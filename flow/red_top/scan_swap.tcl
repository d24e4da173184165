# Every plain flop is rebuilt as its scan twin of the same drive and threshold (OpenROAD's
# scan_replace crashes on this platform). Chains are stitched after placement; until then each
# SI takes the flop's own D net, which adds no path of its own.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive threshold]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SI] connect $data_net
  [$scan_inst findITerm SE] connect $scan_enable
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
  incr swapped
}

# Yosys ties the test enable of the gates that it adds low. Shift needs every gate open.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# every flop is now a scan flop
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped, $gates clock gate test enables joined to scan_en"
