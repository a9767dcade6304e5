set level $::env(LEVEL)
source [file dirname [info script]]/../platform.tcl
source $flow_dir/levels/$level.tcl
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build_root/$level"}]
file mkdir $out_dir
# A level may set flow_threads; runs repeat exactly only at a fixed count. FLOW_THREADS sets it
# for a trial run beside another.
if {[info exists ::env(FLOW_THREADS)]} {
  set flow_threads $::env(FLOW_THREADS)
  set route_threads $::env(FLOW_THREADS)
}
set_thread_count [expr {[info exists flow_threads] ? $flow_threads : 4}]
# A level may give its detailed routes a count of their own (route_threads).
proc route_thread_count {} {
  if {[info exists ::route_threads]} {
    set_thread_count $::route_threads
  }
}

# Partition views read by the top: those of the partition's last ECO, the database that the
# partition signs off on, unless make gives the placed partition's for an early run.
set partition_dir $build_root/efex_scorer
set partition_stage 8_eco
set partition_lef [expr {[info exists ::env(PARTITION_LEF_FILE)] ? $::env(PARTITION_LEF_FILE) : "$partition_dir/${partition_stage}_efex_scorer.lef"}]
set partition_lib [expr {[info exists ::env(PARTITION_LIB_FILE)] ? $::env(PARTITION_LIB_FILE) : "$partition_dir/${partition_stage}_efex_scorer_ss.lib"}]
set partition_gds $partition_dir/$partition_stage.gds
proc partition_corner_lib {corner} {
  global partition_dir partition_stage
  return $partition_dir/${partition_stage}_efex_scorer_$corner.lib
}
proc partition_latency {corner} {
  global partition_dir partition_stage
  set file [open $partition_dir/${partition_stage}_efex_scorer_$corner.latency]
  set value [string trim [read $file]]
  close $file
  return $value
}

# The flow's own SDC leaves both test inputs free, so that repair sees the shift paths.
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set sdc_file $::env(SDC_FILE)
} else {
  set sdc_file $root_dir/constraints/$level.sdc
}
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)

# A constraint that matches nothing stops the flow, unless STRICT_SDC is 0.
proc read_constraints {} {
  global sdc_file
  utl::teeStringBegin
  read_sdc $sdc_file
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[?(?:WARNING|Warning).*(?:not found|matched nothing|no objects).*$} $log]
  if {[llength $unmatched] > 0 && !([info exists ::env(STRICT_SDC)] && $::env(STRICT_SDC) eq "0")} {
    utl::error FLW 1 "[llength $unmatched] constraints in $sdc_file match nothing"
  }
}

proc master_count {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {round(floor($value / $pitch + 1e-6)) * $pitch}]
}

# Every macro lies inside the core, on the manufacturing grid, and overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set errors 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 20 "[$inst getName] lies outside the core"
      incr errors
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::warn FLW 21 "[$inst getName] is off the manufacturing grid"
      incr errors
    }
    if {![$inst isPlaced]} {
      utl::warn FLW 22 "[$inst getName] is not placed"
      incr errors
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[$a getId] >= [$b getId]} {
        continue
      }
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        utl::warn FLW 23 "[$a getName] overlaps [$b getName]"
        incr errors
      }
    }
  }
  if {$errors > 0} {
    utl::error FLW 24 "$errors macro placement errors"
  }
  utl::info FLW 25 "[llength $macros] macros legal"
}

# Every supply pin of every instance is on a supply net.
proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$unconnected < 10} {
          utl::warn FLW 26 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    utl::error FLW 2 "$unconnected supply pins are on no net"
  }
}
