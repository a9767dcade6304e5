source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/backend.tcl

# A run with CORNER set writes that corner's hand-off views from 7_eco and ends there.
set view_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

# PARTITION VIEWS
# Each corner is written in a session of its own, with only its own Liberty loaded, as for
# 6_final. The SDC drops set_driving_cell for the same reason as there.
if {$view_corner ne ""} {
  set tag [string toupper $view_corner]
  read_db $out_dir/7_eco.odb
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [liberty_files $tag] $sram_libs] {
    read_liberty $lib
  }
  set ::TIMING_MODEL 1
  set ::env(TIMING_MODEL) 1
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_platform_rc
  read_spef $out_dir/7_eco_$view_corner.spef

  write_timing_model -library_name ${top_module}_$view_corner -cell_name $top_module \
    $out_dir/7_eco_${top_module}_$view_corner.lib
  if {$view_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/7_eco_$top_module.lef
  }

  # The tree changed, so the top needs the new mean register latency as well.
  set latency [open $out_dir/7_eco_${top_module}_$view_corner.latency w]
  puts $latency [format "%.1f" [mean_clock_arrival clk]]
  close $latency
  report_clock_latency -digits 1 > $out_dir/7_eco_${top_module}_${view_corner}_latency.rpt
  exit
}

# DESIGN AND PARASITICS
# The kit has one set of extraction rules, so the three corner files hold the same values.
read_db $out_dir/6_final.odb
read_corners
read_built_constraints
set_platform_rc
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $out_dir/6_final_ss.spef
read_spef -corner fast $out_dir/6_final_ff.spef
set block [ord::get_db_block]

proc print_slacks {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "%s: setup slow %.1f ps (tns %.1f), hold fast %.1f ps, setup fast %.1f ps, hold slow %.1f ps" $label \
    [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e12}] [expr {[sta::worst_slack_scene $fast max] * 1e12}] \
    [expr {[sta::worst_slack_scene $slow min] * 1e12}]]
}
print_slacks "6_final"
report_checks -scenes slow -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end

# REFERENCE STATE
# Masters and locations before the edits tell the resized and moved cells from the rest, and
# pin counts tell which nets were split or merged.
remove_fillers
set old_masters {}
set old_locations {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
  dict set old_locations [$inst getName] [$inst getLocation]
}

set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-[lindex [split $signal_layers -] 1] 0.2
global_route -start_incremental

set old_pins {}
foreach net [$block getNets] {
  dict set old_pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# REGISTER TREE DELAY CHAIN
# The tree builder put six BUFx12 delay cells (delaybuf_12_clk to delaybuf_17_clk) ahead of
# clkbuf_regs_0_clk, which holds the ungated registers about 145 ps later than the gated
# branches at SS. Ten of the eleven failing endpoints at SS launch on that tree and capture
# behind a clock gate. Taking out the last two cells recovers about 50 ps on them, and costs
# about 20 ps of hold on scan links into gated registers, which hold repair below restores.
# Cutting more trades hold for little setup, since the SRAM write data then starts to fail.
set chain_cut 2
set chain_head [$block findInst clkbuf_regs_0_clk]
for {set count 0} {$count < $chain_cut} {incr count} {
  set output_net [[$chain_head findITerm A] getNet]
  set delay_cell [[$output_net getFirstOutput] getInst]
  if {![string match delaybuf_*_clk [$delay_cell getName]]} {
    utl::error FLW 60 "[$chain_head getName] is driven by [$delay_cell getName], not by a delay cell"
  }
  set input_net [[$delay_cell findITerm A] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $delay_cell} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  puts "removed [$delay_cell getName], [$chain_head getName] now on [$input_net getName]"
  odb::dbInst_destroy $delay_cell
  odb::dbNet_destroy $output_net
}
read_built_constraints
print_slacks "delay chain cut"

# TIMING REPAIR
# Sizing goes first, and buffering only where sizing leaves a miss. The margin covers the
# difference between the repair's estimates on edited nets and the extracted result.
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
print_slacks "after sizing"
if {[sta::worst_slack_scene [sta::find_scene slow] max] < $setup_margin * 1e-12} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  print_slacks "after setup repair"
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
print_slacks "after hold repair"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF EDITED NETS
set edited_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName] &&
      [dict get $old_locations $name] eq [$inst getLocation]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set edited_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $old_pins $name] || [dict get $old_pins $name] != $pins)} {
    dict set edited_nets $name $net
  }
}
dict for {name net} $edited_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set removed_cells 0
foreach name [dict keys $old_masters] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
puts "$changed_cells cells new, resized or moved, $removed_cells removed, [dict size $edited_nets] nets to route again"

global_route -end_incremental -congestion_report_file $out_dir/7_eco_congestion.rpt
global_connect

# DETAILED ROUTE
# A pin without an access point (DRT-1231) can stop the router on a net that was not edited.
# Its wires are destroyed too and the router runs again.
set drc_file $out_dir/7_eco_drc.rpt
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt == 3} {
    error $message
  }
  puts "detailed route stopped: $message"
  foreach word [regexp -all -inline {[^\s,:'"()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "destroying the wires of [$net getName]"
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set markers 0
if {[file exists $drc_file]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_file]]
}
puts "detailed route leaves $markers markers"

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# DATABASE
write_db $out_dir/7_eco.odb
write_def $out_dir/7_eco.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/7_eco.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $out_dir/7_eco_$corner.spef
}
read_spef -corner slow $out_dir/7_eco_ss.spef
read_spef -corner fast $out_dir/7_eco_ff.spef

# REPORT
check_antennas -report_file $out_dir/7_eco_antennas.rpt
report_stage 7_eco
print_slacks "7_eco"
set report [open $out_dir/7_eco.rpt a]
puts $report "drc_markers $markers"
puts $report "fill_cells [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^FILLER}]]"
puts $report "eco_changed_cells $changed_cells"
puts $report "eco_removed_cells $removed_cells"
close $report

# GDS
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $out_dir/7_eco.lyt --lef-files $tech_lef {*}$cell_lefs {*}$sram_lefs --reference-dir $out_dir
# The DEF's folder also holds the partition's views, which KLayout would read as a second copy
# of the same macro, so only the listed LEFs are read.
set lyt_file [open $out_dir/7_eco.lyt]
set lyt [read $lyt_file]
close $lyt_file
set lyt_file [open $out_dir/7_eco.lyt w]
puts -nonewline $lyt_file [string map {<lefdef> <lefdef><read-lef-with-def>false</read-lef-with-def>} $lyt]
close $lyt_file
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$top_module -rd in_def=$out_dir/7_eco.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$out_dir/7_eco.gds \
  -rd tech_file=$out_dir/7_eco.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
