source [file dirname [file normalize [info script]]]/../flow/scripts/common.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out_dir/4_place.odb"}]
read_db $database
if {$level eq "efex_top"} {
  read_libraries $partition_lib
} else {
  read_libraries
}
set ::env(STRICT_SDC) 0
read_constraints
set block [ord::get_db_block]
set tolerance [dbu 0.5]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# UTILIZATION
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "efex_scorer"} {
  set target [expr {100.0 * $utilization}]
  if {abs($placed_utilization - $target) > 1.0} {
    fail [format "utilization %.2f%%, target %.0f%% within a point" $placed_utilization $target]
  } else {
    pass [format "utilization %.2f%%, target %.0f%%" $placed_utilization $target]
  }
} else {
  pass [format "utilization %.2f%% (no target at the top)" $placed_utilization]
}

# MACROS
set macro_errors 0
foreach a $macros {
  set p [$a getBBox]
  if {[$p xMin] < [$core xMin] || [$p yMin] < [$core yMin] || [$p xMax] > [$core xMax] || [$p yMax] > [$core yMax]} {
    fail "[$a getName] outside the core"
    incr macro_errors
  }
  foreach b $macros {
    set q [$b getBBox]
    if {[$a getId] < [$b getId] && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fail "[$a getName] overlaps [$b getName]"
      incr macro_errors
    }
  }
}
if {!$macro_errors} {
  pass "[llength $macros] macros inside the core without overlap"
}

# KEEP-OUTS
# No row and no standard cell may enter a macro's halo.
set halo [dbu $macro_halo]
if {$halo <= 0} {
  fail "no macro halo is set"
}
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
      incr intruders
    }
  }
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} {
    continue
  }
  set c [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$c xMin] < [$box xMax] + $halo - 1 && [$box xMin] - $halo + 1 < [$c xMax] && [$c yMin] < [$box yMax] + $halo - 1 && [$box yMin] - $halo + 1 < [$c yMax]} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders rows or cells inside the macro keep-outs ($macro_halo um)"
} else {
  pass "keep-outs of $macro_halo um around every macro are free of rows and cells"
}

# CHANNELS
# Every gap between two facing macros, or a macro and the core edge, is measured.
proc facing_gap {box others core axis side} {
  if {$axis eq "x"} {
    set lo0 [$box yMin]; set hi0 [$box yMax]
  } else {
    set lo0 [$box xMin]; set hi0 [$box xMax]
  }
  if {$axis eq "x" && $side > 0} {
    set gap [expr {[$core xMax] - [$box xMax]}]
  } elseif {$axis eq "x"} {
    set gap [expr {[$box xMin] - [$core xMin]}]
  } elseif {$side > 0} {
    set gap [expr {[$core yMax] - [$box yMax]}]
  } else {
    set gap [expr {[$box yMin] - [$core yMin]}]
  }
  foreach other $others {
    if {$axis eq "x"} {
      if {[$other yMax] <= $lo0 || [$other yMin] >= $hi0} continue
      set distance [expr {$side > 0 ? [$other xMin] - [$box xMax] : [$box xMin] - [$other xMax]}]
    } else {
      if {[$other xMax] <= $lo0 || [$other xMin] >= $hi0} continue
      set distance [expr {$side > 0 ? [$other yMin] - [$box yMax] : [$box yMin] - [$other yMax]}]
    }
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
    }
  }
  return $gap
}

if {$level eq "efex_top"} {
  set widest 0
  set widest_name ""
  set boxes [lmap inst $macros {$inst getBBox}]
  foreach inst $macros box $boxes {
    set others [lsearch -all -inline -not -exact $boxes $box]
    foreach {axis side name} {x 1 east x -1 west y 1 north y -1 south} {
      set gap [facing_gap $box $others $core $axis $side]
      if {$gap > $widest} {
        set widest $gap
        set widest_name "[$inst getName] $name"
      }
    }
  }
  if {$widest > [dbu $channel] + $tolerance} {
    fail [format "widest channel %.2f um (%s), limit %.1f um" [microns $widest] $widest_name $channel]
  } else {
    pass [format "widest channel %.2f um (%s), limit %.1f um" [microns $widest] $widest_name $channel]
  }
}

# PIN SIDES
proc pin_side {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  return inside
}

set wrong_side 0
set pin_count 0
set pin_xs {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set side [pin_side $bterm $die]
  if {$level eq "efex_scorer"} {
    set expected north
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[string match link_* $name]} {
    set expected west
  } elseif {[string match halo_* $name]} {
    set expected east
  } else {
    set expected south
  }
  if {$side ne $expected} {
    if {$wrong_side < 5} {
      puts "     $name is on the $side edge, expected $expected"
    }
    incr wrong_side
  }
}
if {$wrong_side > 0} {
  fail "$wrong_side of $pin_count pins on the wrong edge"
} else {
  pass "$pin_count pins on their edges"
}
if {$level eq "efex_scorer" && [llength $pin_xs] > 0} {
  set middle [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
  set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  if {abs($middle - $die_middle) > [dbu 2.0]} {
    fail [format "pins centred at %.2f um, die centre %.2f um" [microns $middle] [microns $die_middle]]
  } else {
    pass [format "pins centred at %.2f um, die centre %.2f um" [microns $middle] [microns $die_middle]]
  }
}

# MACRO ORIENTATION
set expected_orientations {}
if {$level eq "efex_scorer"} {
  # The weight store is on the east edge with its pins to the west, and each window buffer
  # turns its pins toward the pin registers between the two.
  foreach inst [instances_of fakeram7_64x256] {
    dict set expected_orientations [$inst getName] R0
    if {[$core xMax] - [[$inst getBBox] xMax] > [dbu 1.0]} {
      fail "[$inst getName] is not on the east side"
    }
  }
  set buffers [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of fakeram_32x46]]
  dict set expected_orientations [[lindex $buffers 0] getName] MY
  dict set expected_orientations [[lindex $buffers end] getName] R0
} else {
  # Back-to-back pairs: the western bank of each pair faces west (R0), the eastern one east (MY).
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of fakeram_256x128]]
  foreach {west east} $banks {
    dict set expected_orientations [$west getName] R0
    dict set expected_orientations [$east getName] MY
  }
  foreach inst [instances_of efex_scorer] {
    dict set expected_orientations [$inst getName] [expr {[string match *scorer0 [$inst getName]] || [string match *scorer1 [$inst getName]] ? "R0" : "MX"}]
  }
}
set wrong_orientation 0
dict for {name orientation} $expected_orientations {
  set actual [[$block findInst $name] getOrient]
  if {$actual ne $orientation} {
    fail "$name is $actual, expected $orientation"
    incr wrong_orientation
  }
}
if {!$wrong_orientation} {
  pass "[dict size $expected_orientations] macros in their orientation"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through the SI pins to its scan_out port, across
# any buffers that repair put between two flops.
# A level with scan_out_gate reaches each scan output through the flow's AND gate on that
# port (scan_out_gate_*), which the chain walk passes like a buffer. Repair may swap the gate's
# inputs, and the port may reach it through buffers.
proc is_scan_out_gate {inst iterm} {
  global scan_out_gate
  return [expr {[info exists scan_out_gate] && [regexp {^AND2} [[$inst getMaster] getName]] &&
    [string match scan_out_gate_* [$inst getName]]}]
}

proc loads_through_buffers {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach port [$net getBTerms] {
      lappend ports [$port getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] || [is_scan_out_gate $load $iterm]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

set chain_errors 0
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$k\]"
    incr chain_errors
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set ports {}
  set visited [dict create]
  while {$net ne "NULL"} {
    lassign [loads_through_buffers $net] pins ports
    set next ""
    foreach iterm $pins {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} {
      break
    }
    dict set visited [$next getName] 1
    incr length
    set last $next
    foreach clock [get_property [get_pins [$next getName]/CLK] clocks] {
      lappend clocks [get_name $clock]
    }
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set expected_clock [lindex $scan_chain_clocks $k]
  lappend lengths $length
  if {$length == 0 || $length > $scan_max_length} {
    fail "chain $k has $length flops, limit $scan_max_length"
    incr chain_errors
  }
  if {[llength $clocks] != 1 || $clocks ne $expected_clock} {
    fail "chain $k runs on clocks {$clocks}, expected $expected_clock"
    incr chain_errors
  }
  if {"scan_out\[$k\]" ni $ports} {
    fail "chain $k does not reach scan_out\[$k\]"
    incr chain_errors
  }
  if {$last ne "" && [string match *stage1_q* [$last getName]]} {
    fail "chain $k ends on a synchronizer's first stage"
    incr chain_errors
  }
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
  incr chain_errors
}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    fail "[$inst getName] was not replaced by a scan flop"
    incr chain_errors
    break
  }
}
if {!$chain_errors} {
  pass "$scan_chains chains of [join $lengths {, }] flops, each on one clock"
}

# ROUTING LAYERS
set layer_limit [expr {$level eq "efex_scorer" ? "M6" : "M7"}]
set limit_number [[[ord::get_db_tech] findLayer $layer_limit] getRoutingLevel]
if {$top_routing_layer ne $layer_limit} {
  fail "top routing layer is $top_routing_layer, expected $layer_limit"
} else {
  pass "top routing layer $top_routing_layer"
}
set high_pins 0
set power_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        lappend power_pin_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $limit_number} {
        incr high_pins
      }
    }
  }
}
if {$high_pins > 0} {
  fail "$high_pins signal pin shapes above $layer_limit"
}
set power_pin_layers [lsort -unique $power_pin_layers]
if {$power_pin_layers ne $power_pin_layer} {
  fail "supply pins on {$power_pin_layers}, expected $power_pin_layer"
} else {
  pass "supply pins on $power_pin_layer"
}
foreach swire_net [$block getNets] {
  if {[$swire_net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$swire_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $power_pin_layer] getRoutingLevel]} {
        fail "grid of [$swire_net getName] reaches [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
