source [file dirname [info script]]/../platform.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set tag [string toupper $corner]
set mode $::env(SIGNOFF_MODE)
set view_dir $::env(HANDOFF_VIEWS)
set partition_views $::env(HANDOFF_PARTITION)
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$view_dir/${level}_${mode}_$corner.sdc"}]
set signoff_dir $::env(SIGNOFF_TIMING)/$mode/$tag
set report_file $::env(HANDOFF_REPORT)
set tolerance_ns 0.001

# The worst slack of a report_checks file, in ns. Every slack line must parse.
proc worst_slack {file} {
  set worst ""
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {![string match "*slack (*" $line]} {
      continue
    }
    if {![regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      error "$file: cannot read the line '[string trim $line]'"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  close $channel
  if {$worst eq ""} {
    error "$file: no slack line"
  }
  return $worst
}

if {[catch {
  foreach file [list $view_dir/$level.v $view_dir/${level}_$corner.spef $sdc \
                  $signoff_dir/setup.rpt $signoff_dir/hold.rpt] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }

  # HAND-OFF VIEWS
  # The kit's known Liberty warning, which the platform's file suppresses in OpenROAD
  suppress_msg 1212
  set libs [concat [liberty_files $tag] $sram_libs]
  if {$level eq "efex_top"} {
    lappend libs $partition_views/efex_scorer_$corner.lib
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $view_dir/$level.v
  link_design $level
  read_spef $view_dir/${level}_$corner.spef
  read_sdc $sdc

  # The analysis settings of sign-off, which are no part of an SDC
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # TIMING
  set_cmd_units -time ns -capacitance fF -resistance kohm
  set work [file rootname $report_file]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 4 > ${work}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 4 > ${work}_hold.rpt

  # COMPARISON
  set failed 0
  set report [open $report_file w]
  foreach {check side} {setup max hold min} {
    set handoff [worst_slack ${work}_$check.rpt]
    set signoff [worst_slack $signoff_dir/$check.rpt]
    set difference [expr {$handoff - $signoff}]
    set verdict [expr {abs($difference) <= $tolerance_ns + 1e-9 ? "same" : "DIFFERENT"}]
    if {$verdict ne "same"} {
      incr failed
    }
    set line [format "%-11s %-5s %-2s %-5s hand-off %9.1f ps  sign-off %9.1f ps  difference %6.1f ps  %s" \
      $level $mode $tag $check [expr {$handoff * 1e3}] [expr {$signoff * 1e3}] [expr {$difference * 1e3}] $verdict]
    puts $report $line
    puts $line
  }
  close $report
  if {$failed} {
    error "$failed worst slacks differ from sign-off by more than [expr {$tolerance_ns * 1e3}] ps"
  }
} message]} {
  puts "Error: $message"
  exit 1
}
