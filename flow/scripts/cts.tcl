source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/backend.tcl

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
# Dummy loads stop the tree builder here (CTS-0118, no master found for INVx2_ASAP7_75t_L),
# so none are used.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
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
dict for {name entry} $macro_clocks {
  lassign $entry iterm net
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ni $sram_masters} {
    lappend partitions $name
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

# PARTITIONS
# A partition's flops are clocked at its pin plus the latency of its own tree, which its
# timing view records. Each pin gets a buffer on the tree net whose arrival comes nearest the
# top's mean less that latency, so that the flops on both sides of every boundary line up.
if {[llength $partitions] > 0} {
  read_built_constraints
  estimate_parasitics -placement
  set top_mean [mean_clock_arrival clk slow]
  set latency_file [open $build_root/efex_scorer/efex_scorer_ss.latency]
  set partition_latency [string trim [read $latency_file]]
  close $latency_file
  set buffer_delay 20.0
  set target [expr {$top_mean - $partition_latency - $buffer_delay}]
  puts [format "top mean arrival %.1f ps, partition latency %.1f ps, branch target %.1f ps" \
    $top_mean $partition_latency $target]

  set branches [dict create]
  foreach name $partitions {
    lassign [dict get $macro_clocks $name] iterm root
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost inf
    foreach net [concat [list $root] [lmap entry [tree_nets $root] {lindex $entry 0}]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set arrival 0.0
        set bterm [lindex [$net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] found driver_x driver_y
      } else {
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk slow]} {
          continue
        }
        set arrival [sta::time_sta_ui [dict get $times clk slow]]
        lassign [[$driver getInst] getLocation] driver_x driver_y
      }
      # About 1 ps for every 4 um of wire from the branch point to the pin
      set distance [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      set cost [expr {abs($arrival + $distance / 4.0 - $target)}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    dict set branches $name [list $iterm $best $x $y $best_cost]
  }

  # Every branch is chosen from the same timing before any pin moves, since an edit of the
  # netlist invalidates the arrivals that the search reads.
  dict for {name branch} $branches {
    lassign $branch iterm best x y best_cost
    $iterm connect $best
    estimate_parasitics -placement
    insert_buffer -net [$best getName] -load_pins [get_pins $name/clk] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [microns $x] [expr {[microns $y] - 2.0}]] -buffer_name ${name}_clkbuf -net_name ${name}_clk
    puts [format "%s clock from %s, %.1f ps off its target" $name [$best getName] $best_cost]
  }
  detailed_placement
}

global_connect

# POST-CTS REPAIR
read_built_constraints
estimate_parasitics -placement
report_stage 5_cts_pre_repair
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 5_cts

write_db $out_dir/5_cts.odb
