source [file dirname [info script]]/common.tcl
# The hand-off runs beside place and route, so it keeps to four threads at either level.
set_thread_count 4

# Each corner is written in a session of its own, with only its own Liberty loaded. With
# several corners, every view got the slow corner's clock-to-output.
set corner $::env(CORNER)
set tag [string toupper $corner]
set view_dir $::env(HANDOFF_VIEWS)
set partition_views $::env(HANDOFF_PARTITION)

read_db $::env(HANDOFF_DB)
source $platform_dir/liberty_suppressions.tcl
set libs [concat [liberty_files $tag] $sram_libs]
if {$level eq "efex_top"} {
  lappend libs $partition_views/efex_scorer_$corner.lib
}
foreach lib $libs {
  read_liberty $lib
}

# The model is written without input drivers, as the partition's views are: write_timing_model
# would count the driver on clk into every arc.
set ::TIMING_MODEL 1
set ::env(TIMING_MODEL) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_platform_rc
read_spef $view_dir/${top_module}_$corner.spef

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $view_dir/${top_module}_$corner.lib
