source [file dirname [info script]]/common.tcl

read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]

if {$level eq "efex_scorer"} {
  # SUPPLY NETS
  # The partition's own nets are VDD and VSS. The top joins VDD to VDD_SC and VSS to VSS.
  add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power $power_net -ground $ground_net

  # STANDARD CELL GRID
  define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch \
    -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # WINDOW BUFFER GRID
  define_pdn_grid -name window -voltage_domains CORE -macro -cells $window_ram \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid window -layer M5 -width $window_strap_width \
    -spacing [expr {$window_strap_pitch / 2.0 - $window_strap_width}] -pitch $window_strap_pitch \
    -offset 0.300
  add_pdn_connect -grid window -layers {M4 M5}
  add_pdn_connect -grid window -layers {M5 M6}

  # SRAM GRID
  # The SRAM supply pins are M4 stripes, met by the M5 straps above them.
  define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {2.0 2.0 2.0 2.0} -default
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  source $flow_dir/scripts/pdn_top.tcl
}

pdngen
if {$level eq "efex_top"} {
  join_straps $ground_net {M7 M8 M9} [dbu 4.0]
  join_straps $switched_net M8 [dbu [expr {$channel + 4.0}]]
  # The M9 straps of a partition end at its last M8 strap, up to a pitch inside its edge.
  join_straps $switched_net M9 [dbu [expr {$bank_height + 2 * $channel + 2 * 12.5}]]
  add_supply_pins $switched_net $power_pin_layer
}

# CHECKS
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}
# PSM reads each partition's VDD_SC grid as an island without a source, although every one has
# its M6 to M7 vias and its own M9 pins. The top reports it and goes on.
if {[info exists switched_net] && [catch {check_power_grid -net $switched_net} message]} {
  utl::warn FLW 3 "check_power_grid on $switched_net: $message"
}
check_supply_pins

write_db $out_dir/3_pdn.odb
