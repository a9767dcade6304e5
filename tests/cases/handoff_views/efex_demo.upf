upf_version 2.1
create_supply_port VDD -direction in
create_supply_net VDD
create_power_domain PD_DEMO -include_scope
