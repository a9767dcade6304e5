upf_version 2.1

# SUPPLY PORTS AND NETS
create_supply_port VDD_AO -direction in
create_supply_port VDD_SC -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AO
create_supply_net VDD_SC
create_supply_net VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_SC -ports VDD_SC
connect_supply_net VSS -ports VSS

# POWER DOMAINS
create_power_domain PD_AO -include_scope
create_power_domain PD_SC -elements {u_scorer0 u_scorer1 u_scorer2 u_scorer3}

set_domain_supply_net PD_AO -primary_power_net VDD_AO -primary_ground_net VSS
set_domain_supply_net PD_SC -primary_power_net VDD_SC -primary_ground_net VSS

# POWER STATES
# The board switches VDD_SC, so the design has no switch cell and the supply port itself
# carries the off state.
add_port_state VDD_AO -state {ON 0.63 0.70 0.77}
add_port_state VDD_SC -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst efex_pst -supplies {VDD_AO VDD_SC VSS}
add_pst_state scorers_on -pst efex_pst -state {ON ON GND}
add_pst_state scorers_off -pst efex_pst -state {ON OFF GND}

# ISOLATION
# The kit has no isolation cells. Each partition output is clamped to 0 in the top by an
# AND2x2 in an efex_iso_and instance, opened by ~iso_q[k] | test_mode. The strategies name
# those cells as the existing isolation, so no tool inserts more. test_mode is 0 outside scan
# test, so iso_q[k] alone is given as the isolation signal.
set partition_outputs {res_valid}
foreach bus {res_score0 res_score1} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend partition_outputs "$bus\[$bit\]"
  }
}
lappend partition_outputs buf_release
for {set bit 0} {$bit < 4} {incr bit} {
  lappend partition_outputs "scan_out\[$bit\]"
}

foreach k {0 1 2 3} {
  set clamps {}
  set index 0
  foreach port $partition_outputs {
    lappend clamps [list "boundary\[$k\]/clamp\[$index\]/u_iso_and/u_clamp" "u_scorer$k/$port"]
    incr index
  }
  set_isolation iso_scorer$k \
    -domain PD_SC \
    -elements [list u_scorer$k] \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_power_net VDD_AO \
    -isolation_ground_net VSS \
    -isolation_signal "iso_q\[$k\]" \
    -isolation_sense high \
    -location parent \
    -instance $clamps
}
