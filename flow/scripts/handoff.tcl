source [file dirname [info script]]/common.tcl
# The hand-off runs beside place and route, so it keeps to four threads at either level.
set_thread_count 4

set view_dir $::env(HANDOFF_VIEWS)
set partition_views $::env(HANDOFF_PARTITION)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# NETLISTS
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $view_dir/$top_module.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $view_dir/$top_module.pg.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef

# GDS
# As in the finish stage, the DEF is streamed with the kit's cell layouts, and the top takes the
# partition's hand-off GDS. The fakeram macros ship no layout and stay empty cells.
write_def $out_dir/$top_module.def
set lefs [list $tech_lef {*}$cell_lefs {*}$sram_lefs]
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
if {$level eq "efex_top"} {
  lappend lefs $partition_views/efex_scorer.lef
  lappend gds_files $partition_views/efex_scorer.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $out_dir/$top_module.lyt --lef-files {*}$lefs --reference-dir $out_dir
set lyt_file [open $out_dir/$top_module.lyt]
set lyt [read $lyt_file]
close $lyt_file
set lyt_file [open $out_dir/$top_module.lyt w]
puts -nonewline $lyt_file [string map {<lefdef> <lefdef><read-lef-with-def>false</read-lef-with-def>} $lyt]
close $lyt_file
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$top_module -rd in_def=$out_dir/$top_module.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$view_dir/$top_module.gds \
  -rd tech_file=$out_dir/$top_module.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PARASITICS
# The kit has one set of extraction rules, so the three corners carry the same parasitics.
# Nothing is written to a database after the extraction.
read_libraries
set_platform_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${top_module}_ss.spef
file copy -force $view_dir/${top_module}_ss.spef $view_dir/${top_module}_tt.spef
file copy -force $view_dir/${top_module}_ss.spef $view_dir/${top_module}_ff.spef

# UPF
# The project's UPF names the RTL hierarchy, which the flat netlist keeps with dots in its names
# (boundary[0]/clamp[0]/u_iso_and/u_clamp is boundary[0].clamp[0].u_iso_and.u_clamp, and iso_q[k]
# is the net boundary[k].iso_copy_q). The objects that it names must be in the database, which
# escapes the brackets of such names.
file copy -force $root_dir/upf/$level.upf $view_dir/$level.upf
set missing {}
if {$level eq "efex_top"} {
  foreach k {0 1 2 3} {
    set partition [$block findInst u_scorer$k]
    if {$partition eq "NULL" || [[$partition getMaster] getName] ne "efex_scorer"} {
      lappend missing "instance u_scorer$k of efex_scorer"
    } elseif {[[[$partition findITerm VDD] getNet] getName] ne "VDD_SC"} {
      lappend missing "u_scorer$k/VDD on VDD_SC"
    }
    set iso_net [format {boundary\[%d\].iso_copy_q} $k]
    if {[$block findNet $iso_net] eq "NULL"} {
      lappend missing "net $iso_net"
    }
    for {set index 0} {$index < 22} {incr index} {
      set clamp [format {boundary\[%d\].clamp\[%d\].u_iso_and.u_clamp} $k $index]
      if {[$block findInst $clamp] eq "NULL"} {
        lappend missing "instance $clamp"
      }
    }
  }
  set supplies {VDD_AO VDD_SC VSS}
} else {
  # The partition's supply pin VDD is the UPF's port VDD_SC.
  set supplies {VDD VSS}
}
foreach supply $supplies {
  if {[$block findBTerm $supply] eq "NULL"} {
    lappend missing "supply port $supply"
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 90 "the UPF names objects that the database lacks: [join $missing {, }]"
}
