upf_version 2.1

# SUPPLY PORTS AND NETS
create_supply_port VDD_SC -direction in
create_supply_port VSS -direction in

create_supply_net VDD_SC
create_supply_net VSS

connect_supply_net VDD_SC -ports VDD_SC
connect_supply_net VSS -ports VSS

# POWER DOMAIN
# Every output is isolated in the parent, which clamps it to 0 while VDD_SC is off, so the
# partition holds no isolation of its own.
create_power_domain PD_SC -include_scope
set_domain_supply_net PD_SC -primary_power_net VDD_SC -primary_ground_net VSS

# POWER STATES
add_port_state VDD_SC -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst scorer_pst -supplies {VDD_SC VSS}
add_pst_state scorer_on -pst scorer_pst -state {ON GND}
add_pst_state scorer_off -pst scorer_pst -state {OFF GND}
