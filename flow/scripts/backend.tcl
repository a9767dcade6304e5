# SLOW AND FAST CORNERS
# Repair and reports see both corners. The fakeram macros have one typical view, read at both.
set corners {slow SS fast FF}
# A level may build its tree of another threshold voltage (clock_buffer_vt, L, R or SL).
set clock_buffer_vt [expr {[info exists clock_buffer_vt] ? $clock_buffer_vt : "L"}]
set clock_buffers [lmap size {4 8 12} {string cat BUFx${size}_ASAP7_75t_ $clock_buffer_vt}]
# Each threshold voltage has its own implant layer, so its gaps take its own filler.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

if {$level eq "efex_top"} {
  set signal_layers M2-M7
  set clock_layers M4-M7
} else {
  set signal_layers M2-$top_routing_layer
  set clock_layers M4-$top_routing_layer
}

proc read_corners {} {
  global platform_dir sram_libs corners level build_root partition_dir partition_stage
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    set libs [concat [liberty_files $tag] $sram_libs]
    if {$level eq "efex_top"} {
      lappend libs [partition_corner_lib [string tolower $tag]]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# The SDC is read again once the tree exists, so that the port budgets count from the mean
# register arrival.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# STAGE REPORTS
proc report_stage {stage} {
  global out_dir corners
  set block [ord::get_db_block]
  dict for {corner tag} $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out_dir/${stage}_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
      -digits 1 > $out_dir/${stage}_hold_$corner.rpt
  }
  report_clock_skew -digits 1 > $out_dir/${stage}_skew.rpt
  report_clock_latency -digits 1 > $out_dir/${stage}_latency.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_drv.rpt

  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match {*clkbuf*} [$inst getName]] || [string match {clkload*} [$inst getName]]} {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  set report [open $out_dir/$stage.rpt w]
  dict for {corner tag} $corners {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    puts $report [format "setup_wns_%s_ps %.1f" $corner [expr {min($setup, 0.0)}]]
    puts $report [format "setup_slack_%s_ps %.1f" $corner $setup]
    puts $report [format "setup_tns_%s_ps %.1f" $corner $tns]
    puts $report [format "hold_slack_%s_ps %.1f" $corner $hold]
    puts $report [format "hold_tns_%s_ps %.1f" $corner $hold_tns]
  }
  puts $report [format "cells %d" $cells]
  puts $report [format "clock_tree_cells %d" $buffers]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "macro_area_um2 %.1f" $macro_area]
  puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $report
  puts [exec cat $out_dir/$stage.rpt]
}

# A level may free delay cells for hold repair (hold_cells), which the platform's list bars
# with every *xp* cell. Each gives several buffers' delay, so fewer cells fill the rows.
proc free_hold_cells {} {
  global hold_cells
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
  }
}
