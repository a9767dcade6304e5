set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1

# LIBRARIES
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set name $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $lib_dates $group].lib
    if {![file exists $name]} {
      set name $name.gz
    }
    read_liberty $name
  }
}
foreach memory {fakeram_256x128 fakeram7_64x256 fakeram_32x46} {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# NETLISTS AND PARASITICS
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design efex_top
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  for {set k 0} {$k < 4} {incr k} {
    read_spef -path u_scorer$k $::env(PARTITION_SPEF)
  }
}

# CONSTRAINTS
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# RESULTS
foreach path_delay {max min} {
  report_checks -path_delay $path_delay -group_path_count 3 -digits 1
}
foreach path_delay {max min} {
  puts "RESULT $path_delay"
  report_worst_slack -$path_delay -digits 2
  report_tns -$path_delay -digits 2
}
