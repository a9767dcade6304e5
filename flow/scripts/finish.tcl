source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/backend.tcl

read_db $out_dir/5_route.odb
read_corners
read_built_constraints
set_platform_rc
set block [ord::get_db_block]

# FILL
# Every row is filled, so that each n-well reaches a tap. Decap cells are left out, since
# cells added after routing can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/6_final.v

# EXTRACTION
# The kit has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
dict for {corner tag} $corners {
  read_spef -corner $corner $out_dir/6_final.spef
}

# CHECKS
check_antennas -report_file $out_dir/6_final_antennas.rpt
report_stage 6_final
set route_report [open $out_dir/5_route.rpt]
set markers [string trim [read $route_report]]
close $route_report
set report [open $out_dir/6_final.rpt a]
puts $report $markers
puts $report "fill_cells [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^FILLER}]]"
close $report

# GDS
# The run-time technology file names its LEFs relative to this folder, where the DEF is.
# The fakeram macros ship no layout and stay empty cells, which the merge is told to allow.
set lefs [list $tech_lef {*}$cell_lefs {*}$sram_lefs]
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
if {$level eq "efex_top"} {
  lappend lefs $partition_lef
  lappend gds_files $partition_gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $out_dir/6_final.lyt --lef-files {*}$lefs --reference-dir $out_dir
# The DEF's folder also holds the partition's views, which KLayout would read as a second copy
# of the same macro, so only the listed LEFs are read.
set lyt_file [open $out_dir/6_final.lyt]
set lyt [read $lyt_file]
close $lyt_file
set lyt_file [open $out_dir/6_final.lyt w]
puts -nonewline $lyt_file [string map {<lefdef> <lefdef><read-lef-with-def>false</read-lef-with-def>} $lyt]
close $lyt_file
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$top_module -rd in_def=$out_dir/6_final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$out_dir/6_final.gds \
  -rd tech_file=$out_dir/6_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PICTURE
set extra_lefs [expr {$level eq "efex_top" ? $partition_lef : ""}]
exec klayout -zz -r $flow_dir/scripts/picture.py -rd layout_file=$out_dir/6_final.def \
  -rd image=$out_dir/6_final.png -rd lefs=$platform_dir/lef -rd extra_lefs=$extra_lefs >@ stdout 2>@ stderr
