# REPAIRS OF A TOP ECO ON A ROUTED DATABASE
# Sourced by the top's ECO stages (eco_top.tcl, eco_top_held.tcl) with eco_stage and eco_input
# set: reads the input stage's database and extracted parasitics, moves port-register clock
# branches and off-mean port registers, repairs slew, setup and hold, legalizes the new and
# resized cells with every other cell locked, and leaves in changed_cells and changed_nets the
# cells that changed and the nets whose pins changed.

source $flow_dir/scripts/eco_top_common.tcl

# DESIGN AND PARASITICS
read_db $out_dir/$eco_input.odb
read_corners
read_built_constraints
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use
set block [ord::get_db_block]
# The kit has one set of extraction rules, so the one SPEF serves both corners.
read_spef -corner slow $out_dir/$eco_input.spef
read_spef -corner fast $out_dir/$eco_input.spef
print_slacks $eco_input
report_check_types -max_slew -max_capacitance -violators -digits 1 > $out_dir/${eco_stage}_drv_before.rpt

# Each instance's master and each net's pins before the edits, to find the new and resized
# cells and every net that gained or lost a pin after them.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_before [$net getName] [net_pins $net]
  }
}

# CLOCK BRANCHES
# The tree stage gives each port-register group, SRAM and partition clock pin a buffer of its
# own, fed from the tree net whose placement estimate came nearest its target. Where no net
# within the reach came within the tolerance, the net was taken from anywhere on the tree, and
# routed, that unbuffered input wire ran far slower than its estimate: in r25 the buffer of the
# east halo input registers took its input from a net 200 um away, 149 ps of buffer and wire,
# and the registers came 115 ps after the reference register at FF, a hold miss (-31.8 ps after
# repair) that no hold buffer could mend without breaking the input's setup budget. On the
# extracted parasitics, each port-register branch buffer whose sinks arrive more than the
# tolerance off their target at SS moves to the tree net within the reach that brings them at
# least 10 ps nearer it. The SRAM and partition branches stay: a trial on r25 would have moved
# u_scorer2's clock to a trunk net on an estimate alone. A moved net has no extracted
# parasitics until the next extraction, so the repairs below see its new wire as ideal.
proc rising_arrival {pin_name corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}
# The nets of clk's tree that only buffers drive, from the port down: no clock gate lies
# between the port and any of them, so a register may move between them freely.
proc ungated_tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set front [list [[$block findBTerm clk] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}
set top_mean [mean_clock_arrival clk slow]
set branch_delay 20.0
set sink_targets [dict create]
set candidates {}
set ungated [ungated_tree_nets]
foreach net $ungated {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [[$driver getInst] getName]
  if {[regexp {^(.*)_clkbuf[0-9]+$} $name -> owner]} {
    # A branch buffer: its owner names the target of its sinks.
    if {[string match port_registers_* $owner]} {
      dict set sink_targets $name [expr {$top_mean - $port_register_lead}]
    }
    continue
  }
  set arrival [rising_arrival $name/Y slow]
  if {$arrival ne ""} {
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $arrival $x $y]
  }
}
set moved 0
set moves {}
dict for {name target} $sink_targets {
  set inst [$block findInst $name]
  set now [rising_arrival $name/Y slow]
  if {$now eq "" || abs($now - $target) <= $branch_tolerance} {
    continue
  }
  lassign [$inst getLocation] x y
  set current [[$inst findITerm A] getNet]
  set best ""
  set best_cost [expr {abs($now - $target) - 10.0}]
  foreach entry $candidates {
    lassign $entry net arrival driver_x driver_y
    set distance [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$distance > $branch_reach || $net eq $current} {
      continue
    }
    set cost [expr {abs($arrival + $branch_delay + $distance / 4.0 - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best ne ""} {
    lappend moves [list $inst $best $now $target $best_cost]
  }
}
# Every move is chosen from the same timing before any pin moves. A stage may keep the tree as
# it is (eco_clock_moves 0).
if {[info exists eco_clock_moves] && !$eco_clock_moves} {
  set moves {}
}
foreach move $moves {
  lassign $move inst net now target cost
  set input [$inst findITerm A]
  set old [[$input getNet] getName]
  $input disconnect
  $input connect $net
  puts [format "%s: sinks at %.1f ps against %.1f, input from %s to %s (%.1f ps off, estimated)" \
    [$inst getName] $now $target $old [$net getName] $cost]
  incr moved
}
puts "$moved of [dict size $sink_targets] port-register clock branches moved"
print_slacks "after clock branches"

# PORT REGISTERS NEAR THE MEAN
# Sign-off holds every register on a port path within 5% of the period of the mean register
# arrival, at every corner. At r31's finish stage 12 of 907 were over at SS, the worst 89 ps
# late: registers one adder behind the halo inputs (u_ingest.sums), which no port-register group
# holds, on a leaf that a wire repeater had made 85 ps late. Each register on a port path of clk
# whose clock arrives more than 4% of the period off the mean at SS, and hangs on an ungated
# tree net other than a port-register group's branch, moves its clock pin to the ungated net
# within the reach whose driver's arrival, with its wire, comes nearest the mean, if that is at
# least 10 ps nearer.
set period [get_property [get_clocks clk] period]
set skew_target [expr {0.04 * $period}]
set ungated_names [dict create]
foreach net $ungated {
  dict set ungated_names [$net getName] 1
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set pin_name [get_full_name $pin]
  set slash [string last / $pin_name]
  if {$slash < 0} {
    continue
  }
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
    dict set port_registers [$inst getName] $inst
  }
}
set register_moves {}
set off_count 0
dict for {name inst} $port_registers {
  set clock_iterm [$inst findITerm CLK]
  set current [$clock_iterm getNet]
  if {$current eq "NULL" || ![dict exists $ungated_names [$current getName]]} {
    continue
  }
  # The port-register groups' branches stand a lead ahead of the mean by design (above).
  set driver [$current getFirstOutput]
  if {$driver ne "NULL" && [regexp {_clkbuf[0-9]+$} [[$driver getInst] getName]]} {
    continue
  }
  set now [rising_arrival $name/CLK slow]
  if {$now eq "" || abs($now - $top_mean) <= $skew_target} {
    continue
  }
  incr off_count
  lassign [$inst getLocation] x y
  set best ""
  set best_cost [expr {abs($now - $top_mean) - 10.0}]
  foreach entry $candidates {
    lassign $entry net arrival driver_x driver_y
    set distance [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$distance > $branch_reach || $net eq $current} {
      continue
    }
    set cost [expr {abs($arrival + $distance / 4.0 - $top_mean)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best ne ""} {
    lappend register_moves [list $clock_iterm $best $now $best_cost]
  }
}
if {[info exists eco_clock_moves] && !$eco_clock_moves} {
  set register_moves {}
}
foreach move $register_moves {
  lassign $move clock_iterm net now cost
  set old [[$clock_iterm getNet] getName]
  $clock_iterm disconnect
  $clock_iterm connect $net
  puts [format "%s: clock at %.1f ps against a mean of %.1f, from %s to %s (%.1f ps off, estimated)" \
    [[$clock_iterm getInst] getName] $now $top_mean $old [$net getName] $cost]
}
puts [format "%d port registers, %d more than %.1f ps off the mean at SS, %d moved" \
  [dict size $port_registers] $off_count $skew_target [llength $register_moves]]
print_slacks "after port registers"

# PORT BUDGETS AS SIGN-OFF READS THEM
# A stage may judge input and output paths by the port budgets as sign-off counts them
# (eco_port_budgets 1, flow/scripts/eco_vt_swap.tcl, flow/scripts/port_refs.tcl).
source $flow_dir/scripts/eco_vt_swap.tcl
set port_offsets {0.0 0.0}
if {[info exists eco_port_budgets] && $eco_port_budgets} {
  set port_offsets [vt_port_offsets $out_dir/${eco_stage}_port_refs]
}

# OWN EDITS
# A stage may make edits of its own here (eco_edits_script), with the tree's nets, the offsets
# above and the snapshot of masters and pins at hand.
if {[info exists eco_edits_script]} {
  source $eco_edits_script
}

# MENDS (flow/scripts/eco_mend.tcl)
# A stage may move registers off trunk nets of the tree (eco_trunk_sinks, with
# eco_trunk_sink_slew and eco_trunk_sink_margin in ps, eco_trunk_sink_reach in um), mend nets
# over the slew limit that have timing to spare (eco_slew_splits, with eco_swap_slew,
# eco_split_slew, eco_split_setup and eco_split_hold in ps, eco_split_span in um and
# eco_split_buffer), and put repeaters halfway along long wires of paths that fail setup at
# sign-off (eco_long_wires, with eco_long_wire_length in um and eco_long_wire_buffer).
if {([info exists eco_trunk_sinks] && $eco_trunk_sinks) || ([info exists eco_slew_splits] && $eco_slew_splits) ||
    ([info exists eco_long_wires] && $eco_long_wires)} {
  source $flow_dir/scripts/eco_mend.tcl
}
if {[info exists eco_long_wires] && $eco_long_wires} {
  set added [mend_long_wires {*}$port_offsets $eco_long_wire_length [lindex [get_lib_cells */$eco_long_wire_buffer] 0]]
  puts "$added repeaters added on long wires"
  print_slacks "after long-wire repeaters"
}
if {[info exists eco_trunk_sinks] && $eco_trunk_sinks} {
  puts "[mend_trunk_sinks $ungated $eco_trunk_sink_slew $eco_trunk_sink_reach $eco_trunk_sink_margin] registers moved from trunk nets to leaf nets"
  print_slacks "after trunk sinks"
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
}
if {[info exists eco_slew_splits] && $eco_slew_splits} {
  set added [mend_slew_splits $out_dir/${eco_stage}_slew_before.rpt $eco_swap_slew $eco_split_slew \
    [expr {$eco_split_setup * 1e-12}] [expr {$eco_split_hold * 1e-12}] $eco_split_span \
    [lindex [get_lib_cells */$eco_split_buffer] 0]]
  puts "$added buffers added by slew splits"
  print_slacks "after slew splits"
}

remove_fillers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-[lindex [split $signal_layers -] 1] 0.2
# The incremental global route keeps the routing stage's congestion settings. Without them, on
# r33's finish stage it spent 19 minutes in its congestion iterations and took the non-default
# rule off two trunk nets of the clock tree; with them it ended in about a minute.
set eco_grt_args {}
if {[info exists grt_congestion_iterations]} {
  lappend eco_grt_args -congestion_iterations $grt_congestion_iterations
}
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
  lappend eco_grt_args -allow_congestion
}
# A stage that routes its changed nets in a session of its own (eco_incremental_grt 0) starts
# no incremental global route: after a buffer removal it stopped on GRT-0703.
if {!([info exists eco_incremental_grt] && !$eco_incremental_grt)} {
  global_route -start_incremental {*}$eco_grt_args
}

# REPAIRS
# Setup goes before hold: on a copy of r25's database, hold repair first left 1,234 endpoints
# only partly mended (RSZ-0064), since it adds no delay where setup already fails.
# A stage may make no buffer repairs (eco_buffer_repairs 0), which leaves every wire as it is.
set buffer_repairs [expr {!([info exists eco_buffer_repairs] && !$eco_buffer_repairs)}]
if {$buffer_repairs} {
  repair_design {*}[expr {[info exists repair_slew_margin] ? [list -slew_margin $repair_slew_margin] : {}}]
  print_slacks "after repair_design"
}
# A stage may repair setup by flavour swaps alone (eco_setup_repair flavour,
# flow/scripts/eco_vt_swap.tcl), which change no wire: the resizer judges the nets of the cells
# that it sizes or buffers by the placement estimate, which on the worst path of r33's ECO
# database gave 0.64 to 0.88 of their extracted capacitance (record r35_eighth_pass).
if {[info exists eco_setup_repair] && $eco_setup_repair eq "flavour"} {
  vt_repair_setup
  vt_repair_hold [expr {([info exists eco_hold_margin] ? $eco_hold_margin : 5) * 1e-12}]
  vt_repair_setup 3
  puts "[vt_changed_count] cells in a new flavour"
  # A stage may then take off hold buffers that setup cannot afford (eco_unbuffer_setup_margin,
  # in ps; flow/scripts/eco_unbuffer.tcl), and swap again.
  if {[info exists eco_unbuffer_setup_margin]} {
    source $flow_dir/scripts/eco_unbuffer.tcl
    if {[unbuffer_setup [expr {$eco_unbuffer_setup_margin * 1e-12}] \
        [expr {([info exists eco_hold_margin] ? $eco_hold_margin : 5) * 1e-12}]] > 0} {
      vt_repair_setup 2
      puts "[vt_changed_count] cells in a new flavour"
    }
  }
  # A stage may then judge input paths by sign-off's port budgets (eco_port_budgets 1), slow
  # cells on hold paths where setup has room (eco_slowdown_margin and eco_slowdown_guard, in
  # ps), and swap cells of input paths that fail setup at sign-off to SLVT where their hold at
  # sign-off keeps the hold margin (eco_port_setup 1, to eco_port_setup_margin in ps).
  if {[info exists eco_slowdown_margin]} {
    vt_slow_hold [expr {$eco_slowdown_margin * 1e-12}] [expr {$eco_slowdown_guard * 1e-12}] {*}$port_offsets
    puts "[vt_changed_count] cells in a new flavour"
  }
  if {[info exists eco_port_setup] && $eco_port_setup} {
    vt_repair_port_setup {*}$port_offsets [expr {([info exists eco_hold_margin] ? $eco_hold_margin : 5) * 1e-12}] \
      [expr {([info exists eco_port_setup_margin] ? $eco_port_setup_margin : 0) * 1e-12}]
    puts "[vt_changed_count] cells in a new flavour"
  }
} else {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
print_slacks "after setup repair"
if {$buffer_repairs} {
  free_hold_cells
  source $flow_dir/scripts/hold_repair.tcl
  set hold_cap_reached [repair_hold_capped [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 5}] \
    [expr {[info exists eco_hold_buffer_percent] ? $eco_hold_buffer_percent : 5}]]
  set_dont_use $place_dont_use
  print_slacks "after hold repair"
}

# LEGALIZATION
# Every unchanged cell is locked, so that only new and resized cells move.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    # A flavour swap keeps every pin and obstruction, so with flavour repairs it moves no cell
    # and routes no net again.
    if {[info exists eco_setup_repair] && $eco_setup_repair eq "flavour" && [dict exists $masters $name] &&
        [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
      continue
    }
    dict set changed_cells $name $inst
  }
}
# Each new and resized cell keeps a site free on either side: r31's first two routes stopped on
# DRT-1231 at the scan enable of an untouched flop whose pin a new neighbour had closed off.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [get_cells [dict keys $changed_cells]] -left 1 -right 1
# Where the rows around a new cell hold only locked cells, legalization fails on it (r52's first
# ECO: 9 of 1,494 hold buffers, DPL-0036). The locked cells within the reach of each failed cell
# are then freed and legalization runs again, with the reach doubled at each attempt. A freed cell
# that moves counts as changed, so that its nets are routed again.
set reach [expr {3.0 * [$block getDbUnitsPerMicron]}]
set freed [dict create]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_placement} message]
  set placement_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set failed_points {}
  foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $placement_log] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 62 "legalization failed on an unknown instance $name"
    }
    lappend failed_points [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
  }
  if {$attempt >= 4 || [llength $failed_points] == 0} {
    utl::error FLW 63 "legalization failed: $message"
  }
  foreach inst $locked {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach {failed_x failed_y} $failed_points {
      if {abs($x - $failed_x) <= $reach && abs($y - $failed_y) <= $reach} {
        $inst setPlacementStatus PLACED
        dict set freed [$inst getName] [list $inst $x $y]
        break
      }
    }
  }
  puts "attempt $attempt: [expr {[llength $failed_points] / 2}] cells failed, [dict size $freed] locked cells freed within [expr {$reach / [$block getDbUnitsPerMicron]}] um"
  set reach [expr {2 * $reach}]
}
set_placement_padding -instances [get_cells [dict keys $changed_cells]] -left 0 -right 0
dict for {name entry} $freed {
  lassign $entry inst x y
  if {[$inst getLocation] ne [list $x $y]} {
    dict set changed_cells $name $inst
  }
}
puts "[dict size $freed] cells freed for legalization"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Every net of a new or resized cell, and every net whose pins changed (a removed buffer's,
# a cloned gate's, a swapped pin's), is counted as changed.
set changed_nets [dict create]
dict for {name inst} $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
