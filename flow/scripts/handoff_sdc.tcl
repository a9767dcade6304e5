source [file dirname [info script]]/common.tcl
# The hand-off runs beside place and route, so it keeps to four threads at either level.
set_thread_count 4

# The port budgets count from the register nearest the mean clock arrival at this corner, so
# each mode is written once for each corner, with that corner's Liberty and parasitics loaded
# ahead of the SDC, as sign-off reads them.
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
read_spef $view_dir/${top_module}_$corner.spef

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# STAND-ALONE SDC
# write_sdc gives no units, so the library's are stated after current_design.
set sdc_out $view_dir/${top_module}_${::SIGNOFF_MODE}_$corner.sdc
write_sdc -no_timestamp -digits 3 $sdc_out.tmp
set channel [open $sdc_out.tmp]
set text [read $channel]
close $channel
set channel [open $sdc_out w]
puts -nonewline $channel [regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF"]
close $channel
file delete $sdc_out.tmp
