# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode ""
}
if {$sdc_mode ni {func iso shift flow}} {
  error "efex_scorer.sdc: SIGNOFF_MODE must be func, iso, shift or flow, not '$sdc_mode'"
}

# CLOCK
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 941
}

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The window buffers and the weight store have a typical Liberty view only, so their cell
# delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# TEST INPUTS
# The flow mode leaves both inputs free, so that repair sees the shift paths and the
# scan enable of every clock gate.
if {$sdc_mode in {func iso}} {
  # Mission modes never shift.
  set_case_analysis 0 [get_ports scan_en]
  # Mission modes keep test logic off, as the top does.
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
  # The top shifts with test_mode high. scan_en stays a timed input, which keeps the shift and
  # capture edges and the clock gates' SE pins checked.
  set_case_analysis 1 [get_ports test_mode]
}

if {$sdc_mode eq "flow"} {
  # The flow times scan_en at the core period only for hold repair of the shift paths. Shift
  # runs at 10 ns and the mission modes hold scan_en at 0, so its setup at 941 ps never occurs,
  # and repairing it would buffer every SE pin for nothing.
  set_false_path -setup -from [get_ports scan_en]
}

# ISOLATION
if {$sdc_mode eq "iso"} {
  # In iso the top holds this partition's isolation copy at 1, and flush follows it.
  set_case_analysis 1 [get_ports flush]
}

# DRIVERS AND LOADS
# With TIMING_MODEL set to 1 the inputs keep ideal transitions. write_timing_model would
# otherwise count the driving cell on clk into every arc of the partition's Liberty view, and
# the top would read its hold too optimistically.
if {[info exists ::TIMING_MODEL]} {
  set timing_model $::TIMING_MODEL
} elseif {[info exists ::env(TIMING_MODEL)]} {
  set timing_model $::env(TIMING_MODEL)
} else {
  set timing_model 0
}
if {!$timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every data port is registered on both sides of the boundary, so the top's part of a path is
# short. At SS with the 5% derate, an input leaves a top flop after about 65 ps, crosses the
# 12 um channel with a repeater in about 35 ps, and may see up to about 85 ps of skew between
# the top's tree and this one. An output passes the top's clamp (AND2x2, about 25 ps), the same
# wire and a top flop's setup (about 40 ps), with the same skew. Each comes to about 185 ps. We
# give each 35% of the period (329 ps at 941 ps), which leaves about 145 ps of margin for the
# top's repair and 584 ps inside the partition after uncertainty.
#
# scan_en, test_mode and the chains run straight from the top's pins, where they have half the
# period. Another 10% (94 ps at 941 ps) covers the top's buffer tree and wire to this edge.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set boundary_budget [expr {0.35 * $core_period}]
set test_budget [expr {0.60 * $core_period}]

# window, weight and control inputs
set data_inputs [get_ports {rst_n flush win_valid win_data* wt_valid wt_addr* wt_data*}]
set_input_delay {*}$core -max $boundary_budget $data_inputs
set_input_delay {*}$core -min 0 $data_inputs

# results
set data_outputs [get_ports {res_valid res_score0* res_score1* buf_release}]
set_output_delay {*}$core -max $boundary_budget $data_outputs
set_output_delay {*}$core -min 0 $data_outputs

# test inputs and chains
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
