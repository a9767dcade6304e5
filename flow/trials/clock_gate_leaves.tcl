# CLOCK GATES AT THE LEAVES TRIAL (not a stage of the flow)
# The partition's clock report pairs a flop with the clock pin of the clock gate whose enable it
# drives. Each gate stands ahead of its gated subtree, so its clock pin arrives about one subtree
# earlier than the flops (u_lanes.u_product_gate.u_icg at 105.1 ps against 248.9 to 299.6 ps for
# the flops at SS, r38). This trial reads the partition's bare clock tree (5_cts_tree.odb, before
# any repair) and moves each gate down to the leaves of its subtree: the gate becomes a clock
# buffer of the tree, and each leaf buffer below it (a buffer that drives registers) becomes a
# clock gate of the same function, with the gate's enable and scan enable. The registers see the
# same gated clock, and each gate's clock pin arrives one leaf stage ahead of its registers.
# With LEVELS=2 the gates go one level higher: onto the buffers that drive the leaf buffers.
# A gate whose output drives a register directly stays where it is.
# Prints GATE (each gate, its clock pin's arrival, its registers' mean and its leaf count),
# FLOPS (register clock-pin arrivals at SS) and the skew as report_clock_skew gives it, before
# and after; with REPORT_ONLY set it reports the tree as it is and changes nothing. It writes
# OUT_ODB, on which the clock tree stage's repairs (cts_repair.tcl) can run.
source [file dirname [info script]]/clock_gate_common.tcl
set block [ord::get_db_block]
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : 1}]
set gate_cell [expr {[info exists ::env(GATE_CELL)] ? $::env(GATE_CELL) : "ICGx3_ASAP7_75t_$clock_buffer_vt"}]
if {[[ord::get_db] findMaster $gate_cell] eq "NULL"} {
  utl::error FLW 910 "no master $gate_cell"
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc arrival {pin} {
  set a [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $a]} {
    utl::error FLW 911 "no arrival at $pin"
  }
  return $a
}


# The buffers of a gate's subtree, level by level: each level a list of buffers, and for each
# buffer whether its output reaches a register directly.
proc subtree {gate} {
  set out [[$gate findITerm GCLK] getNet]
  set levels_found {}
  set front [list $out]
  set direct 0
  set first 1
  while {[llength $front] > 0} {
    set level {}
    set next {}
    foreach net $front {
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} continue
        set inst [$it getInst]
        if {[is_buffer $inst]} {
          lappend level $inst
          lappend next [[$inst findITerm Y] getNet]
        } elseif {$first} {
          set direct 1
        }
      }
    }
    if {[llength $level] > 0} {
      lappend levels_found $level
    }
    set front $next
    set first 0
  }
  return [list $direct $levels_found]
}
# A buffer is a leaf when its output drives something other than a buffer.
proc is_leaf {inst} {
  foreach it [[[$inst findITerm Y] getNet] getITerms] {
    if {[$it isOutputSignal]} continue
    if {![is_buffer [$it getInst]]} {
      return 1
    }
  }
  return 0
}
proc registers_below {gate} {
  set sum 0.0
  set n 0
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} continue
        set inst [$it getInst]
        if {[is_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$it getMTerm] getName] in {CLK clk}} {
          set sum [expr {$sum + [arrival [$inst getName]/[[$it getMTerm] getName]]}]
          incr n
        }
      }
    }
    set front $next
  }
  return [list $n [expr {$n > 0 ? $sum / $n : 0.0}]]
}

summary before
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
puts "[llength $gates] clock gates"

set made 0
set kept 0
set gate_master [[ord::get_db] findMaster $gate_cell]
set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
foreach gate $gates {
  set name [$gate getName]
  lassign [registers_below $gate] count mean
  lassign [subtree $gate] direct tree
  puts [format "GATE %s clock %.1f ps, %d registers at %.1f ps, %d levels" $name \
    [arrival $name/CLK] $count $mean [llength $tree]]
  if {[info exists ::env(REPORT_ONLY)]} continue
  # The buffers that become gates: the leaves (LEVELS=1) or the drivers of the leaves (LEVELS=2)
  set targets {}
  foreach level $tree {
    foreach inst $level {
      if {![is_leaf $inst]} continue
      if {$levels == 1} {
        lappend targets $inst
      } else {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [$driver getInst] ne $gate
            && [lsearch -exact $targets [$driver getInst]] < 0} {
          lappend targets [$driver getInst]
        }
      }
    }
  }
  if {$direct || [llength $targets] == 0} {
    puts "GATE $name stays: [expr {$direct ? {it drives a register directly} : {no buffer below it}}]"
    incr kept
    continue
  }
  set enable [[$gate findITerm ENA] getNet]
  set scan [[$gate findITerm SE] getNet]
  set clock_in [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] gx gy
  # The gate becomes a buffer of the tree.
  set buffer [odb::dbInst_create $block $buffer_master ${name}_ungated_clkbuf]
  $buffer setLocation $gx $gy
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $clock_in
  [$buffer findITerm Y] connect $gated
  odb::dbInst_destroy $gate
  # Each target buffer becomes a gate with the same enable and scan enable.
  set index 0
  foreach target $targets {
    set in [[$target findITerm A] getNet]
    set out [[$target findITerm Y] getNet]
    lassign [$target getLocation] tx ty
    set clone [odb::dbInst_create $block $gate_master ${name}_leaf_$index]
    $clone setLocation $tx $ty
    $clone setPlacementStatus PLACED
    odb::dbInst_destroy $target
    [$clone findITerm CLK] connect $in
    [$clone findITerm GCLK] connect $out
    [$clone findITerm ENA] connect $enable
    [$clone findITerm SE] connect $scan
    incr index
    incr made
  }
  puts "GATE $name moved to $index buffers"
}
if {[info exists ::env(REPORT_ONLY)]} {
  puts "CLOCK GATE LEAVES DONE (report only)"
  exit
}
puts "$made gates made at the leaves, $kept gates kept"
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    set name [$inst getName]
    lassign [registers_below $inst] count mean
    puts [format "NEWGATE %s clock %.1f ps, %d registers at %.1f ps" $name [arrival $name/CLK] $count $mean]
  }
}
summary after
write_db $::env(OUT_ODB)
puts "CLOCK GATE LEAVES DONE"
