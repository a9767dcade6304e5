source [file dirname [info script]]/common.tcl

read_db $out_dir/4_place.odb
read_libraries

# The timing model is written without input drivers and with the slow corner alone.
set ::TIMING_MODEL 1
set ::env(TIMING_MODEL) 1
read_constraints
set_platform_rc
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out_dir/${top_module}_place.lef
write_timing_model -library_name ${top_module}_SS -cell_name $top_module $out_dir/${top_module}_place_SS.lib
