# SCAN STAGES OF A HELD-WIRE TOP ECO
# Sourced by eco_top_repairs.tcl for a stage that names this file in eco_edits_script (the fifth
# top ECO, eco_top_scan_stages.tcl), once the port budgets' offsets are known.
#
# Two kinds of scan path fail sign-off at the top (r36c). u_scorer3's scan_out[2] reaches the
# port scan_out[39] 26.0 ps late: 506 ps inside the partition, then 153 um of wire down the
# channel mouth to the port buffer in the south strip. And the first flops of chains 0 to 7, halo
# sum registers at the north edge whose SI pins the scan_in ports reach, are port registers
# clocked 64 to 67 ps after the mean at SS, where sign-off allows 5% of the period.
#
# Each such chain gets a stage: a flop on its scan path, clocked from a leaf net of the tree that
# arrives near the mean, so that the chain's own end is no longer a port register and the stage,
# which is, sits near the mean. A scan output's stage stands after its port buffer, which now
# drives only the stage's D; a new buffer of the port buffer's kind drives the port from the
# stage. A scan input's stage stands before the first cell on its path that has such a leaf
# within reach, and drives that cell. Either way the long wires of the path keep their pins and
# stay held; what is routed again is the net that the stage cuts and the stage's clock leaf.
# The chain is one flop longer, and the stage inverts as every scan flop of the chains does
# (SDFH has only QN). A stage has no reset: in func and iso its scan output's D is low (the
# test-mode gate or the clamp), and a scan input's stage drives only SI pins, which those modes
# do not select.

proc stage_distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Leaves of the ungated tree: nets that drive no tree buffer and fewer than max_sinks clock
# pins, with their driver's arrival at SS and FF, place and clock pin count.
proc stage_leaves {ungated max_sinks} {
  set leaves {}
  foreach net $ungated {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$buffers > 0 || $sinks >= $max_sinks} {
      continue
    }
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set slow [rising_arrival $name slow]
    set fast [rising_arrival $name fast]
    if {$slow ne "" && $fast ne ""} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $slow $fast $x $y $sinks]
    }
  }
  return $leaves
}

# The leaf within reach (um) of (x, y) whose arrival, with a quarter of a ps for each um of new
# wire, lies nearest the mean at both corners, as {leaf cost}; "" if none has room.
proc stage_best_leaf {x y reach max_sinks} {
  global stage_leaf_list stage_added_sinks stage_mean_slow stage_mean_fast
  set best ""
  set best_cost ""
  foreach leaf $stage_leaf_list {
    lassign $leaf net slow fast leaf_x leaf_y sinks
    set distance [microns [stage_distance $leaf_x $leaf_y $x $y]]
    set taken [expr {[dict exists $stage_added_sinks [$net getName]] ? [dict get $stage_added_sinks [$net getName]] : 0}]
    if {$distance > $reach || $sinks + $taken >= $max_sinks} {
      continue
    }
    set cost [expr {max(abs($slow + $distance / 4.0 - $stage_mean_slow), abs($fast + $distance / 4.0 - $stage_mean_fast))}]
    if {$best eq "" || $cost < $best_cost} {
      set best $leaf
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [list $best $best_cost]
}

# Registers clocked by clk on the pins given, more than the limit off the mean at SS or FF, as
# reasons.
proc stage_off_registers {pins limit} {
  global stage_mean_slow stage_mean_fast
  set reasons {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set slow [rising_arrival [$inst getName]/CLK slow]
    set fast [rising_arrival [$inst getName]/CLK fast]
    if {$slow eq "" || $fast eq ""} {
      continue
    }
    if {abs($slow - $stage_mean_slow) > $limit || abs($fast - $stage_mean_fast) > $limit} {
      lappend reasons [format "%s clocked %+.1f ps off the mean at SS, %+.1f ps at FF" [$inst getName] \
        [expr {$slow - $stage_mean_slow}] [expr {$fast - $stage_mean_fast}]]
    }
  }
  return $reasons
}

# A new stage flop at (x, y) with its clock from the leaf.
proc stage_flop {name master leaf x y} {
  global stage_added_sinks
  set flop [odb::dbInst_create [ord::get_db_block] $master $name]
  [$flop findITerm CLK] connect [lindex $leaf 0]
  dict incr stage_added_sinks [[lindex $leaf 0] getName]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  return $flop
}

# Each scan port whose path fails setup at sign-off's budget by less than setup_margin (ps), or
# reaches a register clocked more than the skew limit less skew_margin (ps) off the mean, gets a
# stage of flop_cell, clocked from a leaf within reach (um) that takes at most max_sinks clock
# pins in all and lies within leaf_cost (ps) of the mean; a scan input's stage gets cells of
# hold_cell before it until its hold keeps hold_margin (ps). Writes each stage to stages_file
# ("PORT STAGE LEAF") and returns their count.
proc scan_stages {ungated offset_slow offset_fast flop_cell hold_cell setup_margin hold_margin skew_margin leaf_cost reach \
    max_sinks stages_file} {
  global stage_leaf_list stage_added_sinks stage_mean_slow stage_mean_fast
  set block [ord::get_db_block]
  set limit [expr {0.05 * [get_property [get_clocks clk] period] - $skew_margin}]
  set stage_mean_slow [mean_clock_arrival clk slow]
  set stage_mean_fast [mean_clock_arrival clk fast]
  set stage_leaf_list [stage_leaves $ungated $max_sinks]
  set stage_added_sinks [dict create]
  set master [[ord::get_db] findMaster $flop_cell]
  if {$master eq "NULL"} {
    utl::error FLW 60 "no master $flop_cell"
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind bit]} {
      lappend ports [list $kind $bit $bterm]
    }
  }
  set stages {}
  foreach entry [lsort -index 1 -integer [lsort -index 0 $ports]] {
    lassign $entry kind bit bterm
    set name [$bterm getName]
    set port [get_ports $name]
    set net [$bterm getNet]
    if {$kind eq "out"} {
      set reasons [stage_off_registers [get_fanin -to $port -startpoints_only -flat] $limit]
      foreach path_end [find_timing_paths -to $port -path_delay max -scenes slow -group_path_count 1] {
        set slack [expr {[sta::time_sta_ui [$path_end slack]] + $offset_slow}]
        if {$slack < $setup_margin} {
          lappend reasons [format "setup %.1f ps at sign-off's budget" $slack]
        }
      }
      if {[llength $reasons] == 0} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts "$name: [join $reasons {; }]; no port buffer, left"
        continue
      }
      set port_buffer [$driver getInst]
      lassign [$port_buffer getLocation] x y
      set found [stage_best_leaf $x $y $reach $max_sinks]
      if {$found eq "" || [lindex $found 1] > $leaf_cost} {
        puts "$name: [join $reasons {; }]; no leaf near the mean within $reach um, left"
        continue
      }
      lassign $found leaf cost
      set flop [stage_flop scan_stage_out_$bit $master $leaf $x $y]
      set buffer [odb::dbInst_create $block [$port_buffer getMaster] scan_stage_out_buffer_$bit]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set d_net [odb::dbNet_create $block scan_stage_out_d_$bit]
      set q_net [odb::dbNet_create $block scan_stage_out_q_$bit]
      $driver disconnect
      $driver connect $d_net
      [$flop findITerm D] connect $d_net
      [$flop findITerm QN] connect $q_net
      [$buffer findITerm A] connect $q_net
      [$buffer findITerm Y] connect $net
      set cut [$port_buffer getName]/Y
    } else {
      set reasons [stage_off_registers [get_fanout -from $port -endpoints_only -flat] $limit]
      if {[llength $reasons] == 0} {
        continue
      }
      # Along the path from the port, the first load with a leaf near the mean within reach.
      set found ""
      set current $net
      for {set depth 0} {$depth < 16 && $found eq ""} {incr depth} {
        set next ""
        foreach iterm [$current getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set output [$inst findITerm Y]
          set buffer [string match BUF* [[$inst getMaster] getName]]
          if {$buffer && ($output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getITermCount] < 2)} {
            # A port buffer that drives nothing.
            continue
          }
          lassign [$inst getLocation] x y
          set leaf [stage_best_leaf $x $y $reach $max_sinks]
          if {$leaf ne "" && [lindex $leaf 1] <= $leaf_cost} {
            set found [list $iterm $current {*}$leaf $x $y]
            break
          }
          if {$buffer} {
            set next [$output getNet]
          }
        }
        if {$next eq ""} {
          break
        }
        set current $next
      }
      if {$found eq ""} {
        puts "$name: [join $reasons {; }]; no leaf near the mean within $reach um of its path, left"
        continue
      }
      lassign $found load cut_net leaf cost x y
      set flop [stage_flop scan_stage_in_$bit $master $leaf $x $y]
      set q_net [odb::dbNet_create $block scan_stage_in_q_$bit]
      $load disconnect
      $load connect $q_net
      [$flop findITerm D] connect $cut_net
      [$flop findITerm QN] connect $q_net
      set cut [[$load getInst] getName]/[[$load getMTerm] getName]
      # The input's hold budget is 0 ps from the mean, and a stage near the mean needs the clock
      # uncertainty (10 ps) and its hold time from its path: delay cells before D until its hold at
      # FF, as sign-off reads it (offset_fast), keeps the hold margin (ps).
      set delays 0
      while {$delays < 4} {
        set hold [get_property [get_pins [$flop getName]/D] slack_min]
        if {$hold + $offset_fast >= $hold_margin} {
          break
        }
        insert_buffer -buffer_cell [lindex [get_lib_cells */$hold_cell] 0] -net [get_nets -of_objects [get_pins [$flop getName]/D]] \
          -load_pins [list [get_pins [$flop getName]/D]] -location [list [microns $x] [microns $y]] \
          -buffer_name scan_stage_in_delay_$bit -net_name scan_stage_in_delay_net_$bit
        incr delays
      }
      set hold [get_property [get_pins [$flop getName]/D] slack_min]
      lappend reasons [format "%d delay cells, hold %.1f ps at FF as sign-off reads it (estimated)" $delays [expr {$hold + $offset_fast}]]
    }
    puts [format "%s: %s; stage %s at %s on %s (%.1f ps at SS, %.1f ps at FF; %.1f ps off the mean with its wire, estimated)" \
      $name [join $reasons {; }] [$flop getName] $cut [[lindex $leaf 0] getName] [lindex $leaf 1] [lindex $leaf 2] $cost]
    lappend stages [list $name [$flop getName] [[lindex $leaf 0] getName]]
  }
  set handle [open $stages_file w]
  puts $handle "# Generated by flow/scripts/eco_scan_stages.tcl: port, stage flop, clock leaf net"
  foreach stage $stages {
    puts $handle [join $stage " "]
  }
  close $handle
  return [llength $stages]
}

free_hold_cells
set stage_count [scan_stages $ungated {*}$port_offsets $eco_stage_flop $eco_stage_hold_cell $eco_stage_setup_margin \
  $eco_stage_hold_margin $eco_stage_skew_margin $eco_stage_leaf_cost $eco_stage_reach $eco_stage_leaf_sinks \
  $out_dir/${eco_stage}_scan_stages.txt]
set_dont_use $place_dont_use
puts "$stage_count scan stages added"
print_slacks "after scan stages"
