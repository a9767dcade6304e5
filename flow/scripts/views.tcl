source [file dirname [info script]]/common.tcl

# Each corner is written in a session of its own. With several corners loaded, every view got
# the slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
set tag [string toupper $corner]

read_db $out_dir/6_final.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [liberty_files $tag] $sram_libs] {
  read_liberty $lib
}

# The SDC drops set_driving_cell with TIMING_MODEL at 1. write_timing_model would otherwise
# count the clock port's driver into every arc, and the top would read hold about 25 ps too well.
set ::TIMING_MODEL 1
set ::env(TIMING_MODEL) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_platform_rc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final_$corner.spef
read_spef $out_dir/6_final_$corner.spef

# VIEWS
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $out_dir/${top_module}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top_module.lef
}

# The top's tree starts each partition early by this mean register latency.
set latency [open $out_dir/${top_module}_$corner.latency w]
puts $latency [format "%.1f" [mean_clock_arrival clk]]
close $latency
report_clock_latency -digits 1 > $out_dir/${top_module}_${corner}_latency.rpt
