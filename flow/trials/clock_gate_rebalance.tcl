# PARTITION TREE REBALANCED AFTER ITS GATES WENT TO THE LEAVES (not a stage of the flow)
# The third form of the partition's clock gate trial (record r44). It reads the bare tree that
# flow/trials/clock_gate_leaves.tcl wrote (TREE_ODB), where the leaf drivers are clock buffers
# and clock gates, and treats its late leaves as the top's trial of r39 does
# (flow/trials/clock_rebalance.tcl): each group of leaf drivers that shares an input net and whose
# registers arrive more than TOL (ps, default 10) after the mean is taken off that net and hung,
# behind one new clock buffer at the driver of the new net, on the net above it on the same path
# whose arrival, plus EXTRA (ps, default 35) and 0.4 ps per um from that driver to the group,
# comes nearest the group's input arrival less its lateness. PASSES rounds (default 3), each on
# a new timing. Prints MOVE, FLOPS and the skew as report_clock_skew gives it after each round,
# and writes OUT_ODB, on which the tree stage's repairs (cts_repair.tcl) can run.
source [file dirname [info script]]/clock_gate_common.tcl
set tol [expr {[info exists ::env(TOL)] ? $::env(TOL) : 10.0}]
set extra [expr {[info exists ::env(EXTRA)] ? $::env(EXTRA) : 35.0}]
set passes [expr {[info exists ::env(PASSES)] ? $::env(PASSES) : 3}]

# The input and output pin of a clock driver of the tree: a buffer or a clock gate
proc driver_pins {inst} {
  set name [[$inst getMaster] getName]
  if {[string match BUF* $name]} {
    return {A Y}
  }
  if {[string match ICG* $name]} {
    return {CLK GCLK}
  }
  return {}
}
# Leaf drivers: clock drivers whose output reaches registers' clock pins, with their mean arrival
proc leaves {arr} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins [driver_pins $inst]
    if {$pins eq ""} continue
    set out [[$inst findITerm [lindex $pins 1]] getNet]
    if {$out eq "NULL"} continue
    set vals {}
    foreach it [$out getITerms] {
      if {[$it isOutputSignal]} continue
      if {[[$it getMTerm] getName] ni {CLK clk}} continue
      set n [[$it getInst] getName]
      if {[dict exists $arr $n]} {lappend vals [dict get $arr $n]}
    }
    if {[llength $vals] == 0} continue
    set s 0.0
    foreach v $vals {set s [expr {$s + $v}]}
    lappend found [list $inst [llength $vals] [expr {$s / [llength $vals]}]]
  }
  return $found
}
# Tree nets above a net, each with its driver's output arrival and location
proc ancestors {net} {
  set chain {}
  for {set depth 0} {$depth < 30} {incr depth} {
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} break
    set inst [$drv getInst]
    set pins [driver_pins $inst]
    if {$pins eq ""} break
    lappend chain [list $net [get_property [get_pins [$inst getName]/[lindex $pins 1]] arrival_max_rise] {*}[$inst getLocation]]
    set net [[$inst findITerm [lindex $pins 0]] getNet]
    if {$net eq "NULL"} break
  }
  return $chain
}
proc input_arrival {inst} {
  return [get_property [get_pins [$inst getName]/[lindex [driver_pins $inst] 0]] arrival_max_rise]
}

lassign [summary before] arr mean
set moved 0
for {set pass 0} {$pass < $passes} {incr pass} {
  set groups [dict create]
  foreach entry [leaves $arr] {
    lassign $entry inst count m
    if {$m > $mean + $tol} {
      dict lappend groups [[$inst findITerm [lindex [driver_pins $inst] 0]] getNet] [list $inst $count $m]
    }
  }
  set plans {}
  dict for {net members} $groups {
    set weight 0
    set s 0.0
    set sx 0
    set sy 0
    set sin 0.0
    foreach member $members {
      lassign $member inst count m
      incr weight $count
      set s [expr {$s + $count * $m}]
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
      set sin [expr {$sin + [input_arrival $inst]}]
    }
    set delta [expr {$s / $weight - $mean}]
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    set in_mean [expr {$sin / [llength $members]}]
    if {abs($in_mean) > 1e6} {
      utl::error FLW 931 "no finite clock arrival at the inputs of the leaf drivers on [$net getName]"
    }
    set chain [ancestors $net]
    set best ""
    set best_cost inf
    foreach link [lrange $chain 1 end] {
      lassign $link q a_q qx qy
      # A net whose driver has no finite arrival (the clock port's own net) is not a candidate.
      if {![string is double -strict $a_q] || abs($a_q) > 1e6} continue
      set d [microns [expr {abs($qx - $cx) + abs($qy - $cy)}]]
      set cost [expr {abs($a_q + $extra + 0.4 * $d - ($in_mean - $delta))}]
      if {$cost < $best_cost} {
        set best $q
        set best_cost $cost
        set best_a $a_q
        set bx $qx
        set by $qy
      }
    }
    if {$best eq ""} continue
    lappend plans [list $net $members $best $bx $by $delta $best_a]
  }
  if {[llength $plans] == 0} {
    puts "round $pass: no group to move"
    break
  }
  foreach plan $plans {
    lassign $plan net members best bx by delta best_a
    set pins {}
    foreach member $members {
      set inst [lindex $member 0]
      set it [$inst findITerm [lindex [driver_pins $inst] 0]]
      $it disconnect
      $it connect $best
      lappend pins [get_pins [$inst getName]/[lindex [driver_pins $inst] 0]]
    }
    estimate_parasitics -placement
    insert_buffer -net [$best getName] -load_pins $pins -buffer_cell [lindex $clock_buffers end] \
      -location [list [microns $bx] [microns $by]] -buffer_name gate_rebal_${pass}_${moved}_clkbuf \
      -net_name gate_rebal_${pass}_${moved}_clk
    puts [format "MOVE round %d: %d leaf drivers off %s, late by %.1f ps, to %s (%.1f ps)" $pass \
      [llength $members] [$net getName] $delta [$best getName] $best_a]
    incr moved
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [summary "after round $pass"] arr mean
}
write_db $::env(OUT_ODB)
puts "CLOCK GATE REBALANCE DONE"
