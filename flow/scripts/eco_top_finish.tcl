# END OF A TOP ECO STAGE
# Sourced by the top's ECO stages once their route is done, with eco_stage, markers,
# changed_cell_count and rerouted_net_count set: fill, the database and netlist, extraction and
# reports, the GDS and the picture.
# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# DATABASE
# Written before extraction, as in the finish stage.
write_db $out_dir/$eco_stage.odb
write_def $out_dir/$eco_stage.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/$eco_stage.v

# EXTRACTION AND REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$eco_stage.spef
dict for {corner tag} $corners {
  read_spef -corner $corner $out_dir/$eco_stage.spef
}
print_slacks $eco_stage
check_antennas -report_file $out_dir/${eco_stage}_antennas.rpt
report_stage $eco_stage
set report [open $out_dir/$eco_stage.rpt a]
puts $report "drc_markers $markers"
puts $report "changed_cells $changed_cell_count"
puts $report "rerouted_nets $rerouted_net_count"
if {[info exists hold_cap_reached]} {
  puts $report "hold_buffer_cap_reached $hold_cap_reached"
}
puts $report "fill_cells [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^FILLER}]]"
close $report

# GDS
# As in the finish stage: the partition's GDS is streamed in, and only the listed LEFs are read.
set lefs [list $tech_lef {*}$cell_lefs {*}$sram_lefs $partition_lef]
set gds_files [concat [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds] [list $partition_gds]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $out_dir/$eco_stage.lyt --lef-files {*}$lefs --reference-dir $out_dir
set lyt_file [open $out_dir/$eco_stage.lyt]
set lyt [read $lyt_file]
close $lyt_file
set lyt_file [open $out_dir/$eco_stage.lyt w]
puts -nonewline $lyt_file [string map {<lefdef> <lefdef><read-lef-with-def>false</read-lef-with-def>} $lyt]
close $lyt_file
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$top_module -rd in_def=$out_dir/$eco_stage.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$out_dir/$eco_stage.gds \
  -rd tech_file=$out_dir/$eco_stage.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PICTURE
exec klayout -zz -r $flow_dir/scripts/picture.py -rd layout_file=$out_dir/$eco_stage.def \
  -rd image=$out_dir/$eco_stage.png -rd lefs=$platform_dir/lef -rd extra_lefs=$partition_lef >@ stdout 2>@ stderr
