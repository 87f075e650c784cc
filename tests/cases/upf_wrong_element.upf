# umbrine_rce power intent with a wrong element

set_design_top umbrine_rce

# Supplies
create_supply_port VDD_AON
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Domains
create_power_domain PD_AON -include_scope
# Planted fault: the domain clock gate, an always-on cell, in the switched domain
create_power_domain PD_SW -elements {u_core u_domain_clock_gate}
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Supply states
add_port_state VDD_AON -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst umbrine_rce_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state RUN -pst umbrine_rce_pst -state {ON ON GND}
add_pst_state SLEEP -pst umbrine_rce_pst -state {ON OFF GND}

# Isolation
# The kit has no isolation cells. The clamps (rce_clamp, one AND2 per bit) are
# instantiated in the top on VDD_AON and driven by dom_clamp_n, so the strategy
# describes them and asks for no inserted cells.
set_isolation iso_sw_outputs -domain PD_SW -applies_to outputs -clamp_value 0 -isolation_supply_set PD_AON.primary -isolation_signal dom_clamp_n -isolation_sense low
set_isolation_control iso_sw_outputs -domain PD_SW -isolation_signal dom_clamp_n -isolation_sense low -location parent
