source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set failures {}

# constraints as written, every name matched
utl::redirectStringBegin
set code [catch {source $::env(TILE_SDC)} message]
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {$code} {
  lappend failures "sdc: $message"
}
foreach line [split $sdc_log \n] {
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
    lappend failures "sdc: $line"
  }
}

# every endpoint constrained, no loop, every register clocked
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained or unclocked logic"
}
foreach {direction ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
  foreach port $ports {
    foreach delay {min max} {
      foreach path_end [find_timing_paths -unconstrained -path_delay $delay $direction $port] {
        if {[$path_end is_unconstrained]} {
          lappend failures "unconstrained $delay path [string range $direction 1 end] [get_full_name $port]"
        }
      }
    }
  }
}

# blocks inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "PLACED"} {
    lappend failures "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, every supply net joined to the grid (cells are not legalized yet,
# so the grid is checked without them)
set supply_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    } elseif {$net ni $supply_nets} {
      lappend supply_nets $net
    }
  }
}
foreach net $supply_nets {
  if {[catch {check_power_grid -net [$net getName] -floorplanning} connected] || $connected != 1} {
    lappend failures "supply: [$net getName] is not joined to its grid"
  }
}

puts "gpl check: [llength [$block getInsts]] instances, [llength $macros] macros,\
  [llength $supply_nets] supply nets"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "gpl check: FAILED, [llength $failures] faults"
  exit 1
}
set pass [open $::env(REPORTS_DIR)/gpl_check.pass w]
close $pass
puts "gpl check: passed"
