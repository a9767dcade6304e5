source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/backend.tcl
source $flow_dir/scripts/scan.tcl

read_db $out_dir/4_place.odb
read_corners
read_constraints
set_platform_rc
# The platform's clock wire is 51 ohm/um. The tree is routed on M4 to M6, which M5 represents.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder puts every macro on a tree of its own, which clocked the SRAMs about 150 ps
# ahead of the flops. Their clock pins leave the net here and join the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk"} {
      dict set macro_clocks [$inst getName] [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "[dict size $macro_clocks] macro clock pins held out of the tree"

# CLOCK TREE
# A level may add options of its own in cts_args.
# Dummy loads stop the tree builder here (CTS-0118, no master found for INVx2_ASAP7_75t_L),
# so none are used.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  {*}[expr {[info exists cts_args] ? $cts_args : {}}]
detailed_placement

# The nets below root that the tree's buffers drive, each with its flop count and its driver's
# location. Only buffers are followed, so that no clock gate lies between the root and a net.
proc tree_nets {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set flops 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[$master isCore] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
          incr flops
        }
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend leaves [list $net $flops {*}[[$driver getInst] getLocation]]
      }
    }
    set front $next
  }
  return $leaves
}

# SRAMS ON THE REGISTER TREE
set partitions {}
set srams {}
dict for {name entry} $macro_clocks {
  lassign $entry iterm net
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ni $sram_masters} {
    lappend partitions $name
    continue
  }
  # A level with sram_clock_lead clocks its SRAMs ahead of the registers (below).
  if {[info exists sram_clock_lead]} {
    lappend srams $name
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf [tree_nets $net] {
    lassign $leaf leaf_net flops leaf_x leaf_y
    if {$flops == 0} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%s clock from %s, %.1f um away" $name [$best getName] [microns $best_distance]]
}

# TREE NET ARRIVALS
# Each net of the tree below root, with the rising arrival at SS at its driver and the driver's
# location. A branch taken from a net costs about 1 ps for every 4 um of wire to its loads.
proc tree_net_arrivals {root} {
  set found {}
  foreach net [concat [list $root] [lmap entry [tree_nets $root] {lindex $entry 0}]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival 0.0
      set bterm [lindex [$net getBTerms] 0]
      lassign [$bterm getFirstPinLocation] found_pin driver_x driver_y
    } else {
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times clk slow]} {
        continue
      }
      set arrival [sta::time_sta_ui [dict get $times clk slow]]
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    lappend found [list $net $arrival $driver_x $driver_y]
  }
  return $found
}

# With a reach (um), only nets whose driver lies that near are taken, unless none does: an
# unbuffered branch wire of 100 um or more added up to 170 ps at FF where the estimate above
# gave 25.
# A branch is taken from the nets within reach, unless none of them comes within the tolerance
# of the target. The TOB registers at the south edge then had only leaf nets in reach and came
# 82 to 94 ps off their target (r20), so the search goes on over the whole tree.
proc best_branch {arrivals x y target {reach inf} {tolerance inf}} {
  set best ""
  set best_cost inf
  foreach pass {near any} {
    foreach entry $arrivals {
      lassign $entry net arrival driver_x driver_y
      set distance [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      if {$pass eq "near" && $distance > $reach} {
        continue
      }
      set cost [expr {abs($arrival + $distance / 4.0 - $target)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne "" && $best_cost <= $tolerance} {
      break
    }
  }
  return [list $best $best_cost]
}

# PORT REGISTERS
# The link and halo inputs are budgeted from the register nearest the mean arrival, with a
# minimum delay of 0. A port register clocked later than the mean misses hold by the
# difference: the link registers at the west edge came 81 ps after the mean at FF and missed by
# 95 ps, which asked for about 400 hold buffers in the west strip. The output registers were
# left on the tree and came up to 138 ps after the mean at SS (r16). Each group of port
# registers gets a buffer on the tree net whose arrival comes nearest the mean less a lead.
set port_groups [dict create]
if {[info exists port_register_lead]} {
  set port_clocks {}
  foreach bterm [$block getBTerms] {
    if {![regexp $port_register_pattern [$bterm getName]]} {
      continue
    }
    set registers {}
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend registers [$iterm getInst]
        }
      }
    } else {
      # An output is driven from its register's QN through an inverter and a port buffer.
      set driver [[$bterm getNet] getFirstOutput]
      for {set step 0} {$step < 3 && $driver ne "NULL"} {incr step} {
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          lappend registers $inst
          break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set driver [[$input getNet] getFirstOutput]
      }
    }
    foreach inst $registers {
      set clock_iterm [$inst findITerm CLK]
      if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend port_clocks [list $clock_iterm $x $y]
      }
    }
  }
  # Runs of up to port_group_size registers along each die edge share a buffer. A register
  # belongs to the edge that it lies nearest.
  set die [$block getDieArea]
  set on_side [dict create west {} east {} south {} north {}]
  foreach entry $port_clocks {
    lassign $entry clock_iterm x y
    set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict lappend on_side $side $entry
  }
  set group 0
  dict for {side entries} $on_side {
    set along [expr {$side in {west east} ? 2 : 1}]
    set entries [lsort -integer -index $along $entries]
    for {set first 0} {$first < [llength $entries]} {incr first $port_group_size} {
      set run [lrange $entries $first [expr {$first + $port_group_size - 1}]]
      dict set port_groups port_registers_$group [lmap entry $run {lindex $entry 0}]
      incr group
    }
  }
}

# BRANCHES FOR PARTITIONS, SRAMS AND PORT REGISTERS
# A partition's flops are clocked at its pin plus the latency of its own tree, which its
# timing view records. Each pin gets a buffer on the tree net whose arrival comes nearest the
# top's mean less that latency, so that the flops on both sides of every boundary line up.
# SRAMs and port register groups get a buffer in the same way, at their own targets.
if {[llength $partitions] > 0 || [llength $srams] > 0 || [dict size $port_groups] > 0} {
  read_built_constraints
  estimate_parasitics -placement
  set top_mean [mean_clock_arrival clk slow]
  set buffer_delay 20.0
  set clock_root [[$block findBTerm clk] getNet]
  set arrivals [tree_net_arrivals $clock_root]

  # Every branch is chosen from the same timing before any pin moves, since an edit of the
  # netlist invalidates the arrivals that the search reads.
  set branches [dict create]
  if {[llength $partitions] > 0} {
    set partition_latency [partition_latency ss]
    set target [expr {$top_mean - $partition_latency - $buffer_delay}]
    puts [format "top mean arrival %.1f ps, partition latency %.1f ps, branch target %.1f ps" \
      $top_mean $partition_latency $target]
    foreach name $partitions {
      lassign [dict get $macro_clocks $name] iterm root
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [best_branch $arrivals $x $y $target] best best_cost
      dict set branches $name [list [list $iterm] $best $x [expr {$y - 2 * [$block getDbUnitsPerMicron]}] $best_cost]
    }
  }
  # SRAMS AHEAD OF THE REGISTERS
  # A fakeram input needs about 50 ps of hold at every corner. With its clock at the mean
  # arrival, its write data, address and enables asked for more than 1,000 hold repairs at the
  # top's eight banks. Clocked a lead ahead of the registers that launch them, they hold by
  # themselves, and the read data arrives that much earlier at the registers that take it.
  foreach name $srams {
    lassign [dict get $macro_clocks $name] iterm root
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target [expr {$top_mean - $sram_clock_lead - $buffer_delay}]
    lassign [best_branch $arrivals $x $y $target $branch_reach $branch_tolerance] best best_cost
    dict set branches $name [list [list $iterm] $best $x $y $best_cost]
  }
  dict for {group_name iterms} $port_groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set target [expr {$top_mean - $port_register_lead - $buffer_delay}]
    lassign [best_branch $arrivals $x $y $target $branch_reach $branch_tolerance] best best_cost
    dict set branches $group_name [list $iterms $best $x $y $best_cost]
  }

  dict for {name branch} $branches {
    lassign $branch iterms best x y best_cost
    set pins {}
    foreach iterm $iterms {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $best
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    # Each insertion needs the estimate renewed (EST-0104 otherwise).
    estimate_parasitics -placement
    regsub -all {[^A-Za-z0-9_]+} $name _ label
    insert_buffer -net [$best getName] -load_pins $pins -buffer_cell [lindex $clock_buffers end] \
      -location [list [microns $x] [microns $y]] -buffer_name ${label}_clkbuf -net_name ${label}_clk
    puts [format "%s (%d clock pins) from %s, %.1f ps off its target" $name [llength $iterms] [$best getName] $best_cost]
  }
  detailed_placement
}

# SCAN ORDER BY CLOCK LEAF
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
  set chains [order_by_leaf [read_chain_report $out_dir/4_place_chains.rpt]]
  write_chain_report $chains $out_dir/5_cts_chains.rpt
}

global_connect
# The bare tree, before any repair, for reading its arrivals
write_db $out_dir/5_cts_tree.odb

# The repairs follow in a script of their own, which can also start from the bare tree.
set cts_tree_in_session 1
source $flow_dir/scripts/cts_repair.tcl
