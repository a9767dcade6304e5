set platform_dir $::env(FLOW_HOME)/platforms/asap7
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
set limit_pct $::env(SKEW_LIMIT_PCT)

# DATABASE AND LIBRARIES
read_db $::env(ODB)
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set name $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_[dict get $lib_dates $group].lib
    if {![file exists $name]} {
      set name $name.gz
    }
    read_liberty $name
  }
}
foreach memory {fakeram_256x128 fakeram7_64x256 fakeram_32x46} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
foreach view $::env(EXTRA_LIBS) {
  read_liberty $view
}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SKEW
# A partition's clock pin is not a sink: its flops sit behind the pin by the internal latency
# of the partition's timing view, which the skew counts.
report_clock_skew -setup -digits 1 -include_internal_latency
report_clock_skew -hold -digits 1 -include_internal_latency

# INSERTION DELAY
# Flops and macros are kept apart, since a macro's pin latency comes from its own view.
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  foreach kind {flops macros} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set cell_name [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
      set is_macro [regexp {^(fakeram|efex_scorer)} $cell_name]
      if {$is_macro != ($kind eq "macros")} {
        continue
      }
      set minimum [get_property $pin arrival_min_rise]
      set maximum [get_property $pin arrival_max_rise]
      if {![string is double -strict $minimum] || ![string is double -strict $maximum]} {
        puts "UNTIMED $name [get_full_name $pin]"
        set failed 1
        continue
      }
      lappend early $minimum
      lappend late $maximum
    }
    if {[llength $late] == 0} {
      continue
    }
    set early [lsort -real $early]
    set late [lsort -real $late]
    puts [format "LATENCY %s %s %d %.1f %.1f %.1f %.1f" $name $kind [llength $late] \
      [lindex $early 0] [lindex $late 0] [lindex $late end] $period]
  }
}
puts "CLOCK REPORT DONE $failed"
