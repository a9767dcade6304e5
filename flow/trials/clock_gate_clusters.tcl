# CLOCK GATES SPLIT BEFORE THE TREE TRIAL (not a stage of the flow)
# The second form of the partition's clock gate trial (record r44). Before the tree is built,
# each clock gate of the placed partition (PLACE_ODB) is split into copies, one for each group of
# at most GROUP registers (default 12) within DIAMETER um (default 20) of its gated registers,
# each copy placed at its group's centre with the gate's clock, enable and scan enable. The tree
# builder then sees small gated nets, so that each gate's clock pin is balanced one gate delay
# ahead of its registers instead of one subtree. Groups are made by cutting the registers' box
# in halves along its longer side until each part is small enough. Writes OUT_DIR/4_place.odb,
# from which the clock tree stage (cts.tcl) runs with the same OUT_DIR.
source [file dirname [info script]]/../scripts/common.tcl
source $flow_dir/scripts/backend.tcl
read_db $::env(PLACE_ODB)
set block [ord::get_db_block]
set group_size [expr {[info exists ::env(GROUP)] ? $::env(GROUP) : 12}]
set diameter [expr {[info exists ::env(DIAMETER)] ? $::env(DIAMETER) : 20.0}]
set gate_cell [expr {[info exists ::env(GATE_CELL)] ? $::env(GATE_CELL) : "ICGx3_ASAP7_75t_$clock_buffer_vt"}]
set gate_master [[ord::get_db] findMaster $gate_cell]
if {$gate_master eq "NULL"} {
  utl::error FLW 920 "no master $gate_cell"
}

# Splits a list of {iterm x y} in halves along the longer side of its box until each part
# holds at most group_size sinks within the diameter.
proc split_sinks {sinks} {
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::group_size && [microns [expr {$w + $h}]] <= $::diameter} {
    return [list $sinks]
  }
  set index [expr {$w >= $h ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 921 "no clock gate in [$block getName]"
}
set made 0
foreach gate $gates {
  set name [$gate getName]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach it [$gated getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      utl::error FLW 922 "$name drives [$inst getName], which this trial does not split"
    }
    lassign [$inst getLocation] x y
    lappend sinks [list $it $x $y]
  }
  set groups [split_sinks $sinks]
  set enable [[$gate findITerm ENA] getNet]
  set scan [[$gate findITerm SE] getNet]
  set clock [[$gate findITerm CLK] getNet]
  $gate swapMaster $gate_master
  $gated setSigType CLOCK
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set net $gated
    } else {
      set copy [odb::dbInst_create $block $gate_master ${name}_split_$index]
      [$copy findITerm CLK] connect $clock
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $scan
      set net [odb::dbNet_create $block ${name}_split_${index}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
    }
    set sx 0
    set sy 0
    foreach sink $group {
      lassign $sink it x y
      incr sx $x
      incr sy $y
      if {$index > 0} {
        $it disconnect
        $it connect $net
      }
    }
    $copy setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr index
  }
  incr made [expr {$index - 1}]
  puts [format "GATE %s: %d registers in %d groups" $name [llength $sinks] $index]
}
puts "[llength $gates] clock gates, $made copies made"
detailed_placement
check_placement
write_db $out_dir/4_place.odb
puts "CLOCK GATE CLUSTERS DONE"
