source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/scan.tcl

read_db $out_dir/3_pdn.odb
if {$level eq "efex_top"} {
  read_libraries $partition_lib
} else {
  read_libraries
}
read_constraints
set_platform_rc
set_dont_use $place_dont_use
set block [ord::get_db_block]

# SCAN REPLACEMENT
replace_scan_flops

# PORT REGISTERS AT THEIR PINS
# The registers of these ports, with the inverter behind an output's QN, are placed on legal
# sites beside their pins and kept there (FIRM), in the row nearest the pin and as close to the
# edge as the row allows. Left to the placer, they followed the logic behind them: halo output
# registers stood up to 110 um inside the east edge, and once the halo transmitter's FIFO went
# east with them.
if {[info exists pin_register_ports]} {
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]]
  }
  # Taken stretches of each row line, by its y: fixed cells first, then each placed register.
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # The cells of each port, from the pin inward.
  set placements {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $pin_register_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set cells {}
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          lappend cells [$iterm getInst]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
        set inverter [$driver getInst]
        set register [[[$inverter findITerm A] getNet] getFirstOutput]
        if {$register ne "NULL" && [string match SDFH* [[[$register getInst] getMaster] getName]]} {
          set cells [list $inverter [$register getInst]]
        }
      }
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [dict create west [expr {$pin_x - [$core xMin]}] east [expr {[$core xMax] - $pin_x}] \
      south [expr {$pin_y - [$core yMin]}] north [expr {[$core yMax] - $pin_y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    foreach inst $cells {
      lappend placements [list $inst $side $pin_x $pin_y]
    }
  }
  # Rows are tried by their distance from the pin, and within a row the free stretch nearest
  # the edge (west, east) or nearest the pin (south, north).
  set placed 0
  foreach item $placements {
    lassign $item inst side pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach entry $rows {
      lassign $entry row x_low y_low x_high site
      if {abs($y_low - $pin_y) > 20000} {
        continue
      }
      switch $side {
        west { set x $x_low }
        east { set x [expr {$x_high - $width}] }
        default { set x [expr {max($pin_x, $x_low)}] }
      }
      lappend candidates [list $entry [expr {abs($y_low - $pin_y) + abs($x - $pin_x)}]]
    }
    set done 0
    foreach candidate [lsort -integer -index 1 $candidates] {
      lassign [lindex $candidate 0] row x_low y_low x_high site
      set stretches [expr {[dict exists $taken $y_low] ? [dict get $taken $y_low] : {}}]
      switch $side {
        west { set x $x_low; set step $site }
        east { set x [expr {$x_high - ($width + $site - 1) / $site * $site}]; set step [expr {-$site}] }
        default { set x [expr {$x_low + (max($pin_x - $width / 2, $x_low) - $x_low) / $site * $site}]; set step $site }
      }
      # Each row is searched over its first 12 um from the start point.
      for {set tries 0} {$tries * $site < 12000 && $x >= $x_low && $x + $width <= $x_high} {incr tries} {
        set free 1
        foreach stretch $stretches {
          if {[lindex $stretch 0] < $x + $width && [lindex $stretch 1] > $x} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y_low
          $inst setPlacementStatus FIRM
          dict lappend taken $y_low [list $x [expr {$x + $width}]]
          set done 1
          break
        }
        incr x $step
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      utl::error FLW 33 "no free site near the pin for [$inst getName]"
    }
    incr placed
  }
  utl::info FLW 32 "$placed port register cells placed at their pins"
}

# PORT BUFFERS
# Inputs that meet logic rather than a port register take a buffer each, at the pin, which the
# placer then moves with the logic.
if {[info exists port_buffer_ports]} {
  set buffered 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $port_buffer_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {[$bterm getIoType] ne "INPUT" || !$matched} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _ label
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [microns $x] [microns $y]] -buffer_name ${label}_port_buf -net_name ${label}_buffered
    incr buffered
  }
  utl::info FLW 34 "$buffered input ports buffered"
}

# PLACEMENT REGIONS
# A level may hold groups of cells inside a band of the die (place_regions: name, lower and upper
# edge in um, name patterns), and PLACE_REGIONS sets it for a trial run. Other cells may share
# the band.
if {[info exists ::env(PLACE_REGIONS)]} {
  set place_regions $::env(PLACE_REGIONS)
}
if {[info exists place_regions]} {
  set die [$block getDieArea]
  foreach {name low high patterns} $place_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$die xMin] [dbu $low] [$die xMax] [dbu $high]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    utl::info FLW 35 "$members cells held in region $name"
  }
}

# GLOBAL PLACEMENT
# A level may ask for routability-driven placement (place_routability). PLACE_ROUTABILITY and
# PLACE_TIMING_DRIVEN set both for a trial run.
if {[info exists ::env(PLACE_ROUTABILITY)]} {
  set place_routability $::env(PLACE_ROUTABILITY)
}
if {[info exists ::env(PLACE_TIMING_DRIVEN)]} {
  set timing_driven $::env(PLACE_TIMING_DRIVEN)
}
set gpl_args [list -density $place_density]
if {$timing_driven} {
  lappend gpl_args -timing_driven
}
if {[info exists place_routability] && $place_routability} {
  lappend gpl_args -routability_driven
}
global_placement {*}$gpl_args

# SCAN STITCHING
set by_clock [dict create]
foreach inst [scan_flops] {
  dict lappend by_clock [flop_clock $inst] $inst
}
foreach clock [dict keys $by_clock] {
  if {$clock ni $scan_chain_clocks} {
    utl::error FLW 30 "flops on $clock have no chain"
  }
}
# Chains are numbered in the order of the level's clock list, which groups each clock's chains.
set chains {}
set clocks_done {}
foreach clock $scan_chain_clocks {
  if {$clock in $clocks_done} {
    continue
  }
  lappend clocks_done $clock
  set count [llength [lsearch -all -exact $scan_chain_clocks $clock]]
  lappend chains {*}[order_chains [dict get $by_clock $clock] $count [dbu 5.4]]
}
stitch_chains $chains 0 [expr {[info exists scan_out_gate] ? $scan_out_gate : ""}]
write_chain_report $chains $out_dir/4_place_chains.rpt

# TIE CELLS
# Each load of a constant gets a tie cell of its own beside it.
if {[info exists tie_separation]} {
  repair_tie_fanout -separation $tie_separation [join $tie_lo /]
  repair_tie_fanout -separation $tie_separation [join $tie_hi /]
}
global_connect

# REPAIR
# repair_design strings high-fanout nets into buffer chains, which the setup repair then rebuilds.
# A level may ask for a margin under the slew limit (repair_slew_margin, in percent), since
# extraction puts pins over the limit that the estimate had left just under it.
estimate_parasitics -placement
repair_design {*}[expr {[info exists repair_slew_margin] ? [list -slew_margin $repair_slew_margin] : {}}]
if {$repair_setup} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}

write_db $out_dir/4_place_global.odb

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/4_place_hold.rpt

set cells 0
set cell_area 0.0
set macro_area 0.0
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

set report [open $out_dir/4_place.rpt w]
puts $report [format "wns_ps %.1f" [expr {min($wns, 0.0)}]]
puts $report [format "worst_slack_ps %.1f" $wns]
puts $report [format "tns_ps %.1f" $tns]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
dict for {vt count} $vt_counts {
  puts $report [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / $cells}]]
}
puts $report "scan_chains [llength $chains] longest [tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]]"
close $report
puts [exec cat $out_dir/4_place.rpt]

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
write_verilog $out_dir/4_place.v

if {$setup_log ne "" && !([info exists ::env(STRICT_SDC)] && $::env(STRICT_SDC) eq "0")} {
  utl::error FLW 31 "check_setup reports problems:\n$setup_log"
}
