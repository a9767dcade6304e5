yosys -import
set level $::env(LEVEL)
source [file dirname [info script]]/../platform.tcl
source $flow_dir/levels/$level.tcl
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build_root/$level"}]
set lib_dir $build_root/lib
file mkdir $out_dir

# LIBRARIES
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach lib [liberty_files SS $lib_dir] {
  read_liberty -lib -ignore_miss_func $lib
}
foreach lib $sram_libs {
  read_liberty -lib $lib
}

# RTL
# A hardened partition is read as its port list alone, a black box for the top.
set sources {}
foreach dir $rtl_dirs {
  foreach file [lsort [glob -nocomplain $rtl_root/$dir/*.v]] {
    if {[file rootname [file tail $file]] in $black_boxes} {
      read_verilog -sv -lib $file
    } else {
      lappend sources $file
    }
  }
}
set slang_args [list --top $top_module --ignore-timing]
if {[info exists ::env(MAC_LANES)] && $::env(MAC_LANES) ne "" && $level eq "efex_scorer"} {
  lappend slang_args -G MAC_LANES=$::env(MAC_LANES)
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top_module
foreach module $black_boxes {
  setattr -mod -set keep_hierarchy 1 $module
}

# Kit cells in the RTL (clock gates, isolation clamps) are kept as they are.
setattr -set keep 1 t:ICG*_ASAP7_75t_* t:AND2x*_ASAP7_75t_*

# The isolation copies hold the same value, and each must stay beside its own partition. So do
# the banks' copies of their write enables (*_dup_q), each beside its own queue.
yosys proc
setattr -set keep 1 w:*iso_copy_q %ci1
setattr -set keep 1 w:*_dup_q %ci1

# GENERIC SYNTHESIS
synth -top $top_module -flatten -noabc
opt -purge

# Flops take the name of the register they hold, so that equivalence can match them.
splitnets
yosys rename -wire t:*DFF*
setattr -set keep 1 c:*iso_copy_q* c:*_dup_q*

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
setattr -set keep 1 c:*iso_copy_q* c:*_dup_q*
opt

set abc_args {}
foreach lib [liberty_files SS $lib_dir] {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use_args -D 941
opt_clean -purge

# CLEAN-UP
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
setundef -zero
insbuf -buf {*}$min_buffer
opt_clean -purge
check

# OUTPUT
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
set stat_args {}
foreach lib [concat [liberty_files SS $lib_dir] $sram_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/1_synth_cells.rpt stat {*}$stat_args

# THRESHOLD VOLTAGE SHARE
set counts [dict create L 0 R 0 SL 0]
set total 0
set report [open $out_dir/1_synth_cells.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s+(\d+)\s+[\d.E+-]*\s*\S*_ASAP7_75t_(L|R|SL)$} $line -> count vt]} {
    dict incr counts $vt $count
    incr total $count
  }
}
close $report
set summary [open $out_dir/1_synth_vt.rpt w]
puts $summary "standard cells $total"
dict for {vt count} $counts {
  puts $summary [format "%-3s %6d %5.1f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
close $summary
