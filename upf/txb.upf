# Transmit buffer power intent

upf_version 2.0

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Domains
create_power_domain PD_TOP -elements {.}
create_power_domain PD_UPPER -elements {u_upper_bank}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_UPPER -primary_power_net VDD_SW -primary_ground_net VSS

# Power states
add_port_state VDD -state {on 1.2}
add_port_state VDD_SW -state {on 1.2} -state {off off}
add_port_state VSS -state {ground 0}
create_pst txb_states -supplies {VDD VDD_SW VSS}
add_pst_state bank_on -pst txb_states -state {on on ground}
add_pst_state bank_off -pst txb_states -state {on off ground}

# Clamp the upper bank's outputs to 0 on the always-on side. The clamps are already in the RTL
# as AND cells behind the isolation register, so this strategy names their cells and no tool
# needs to insert any. Timing repair may take a clamp to the stronger AND.
set_isolation upper_outputs -domain PD_UPPER -applies_to outputs -clamp_value 0 \
    -isolation_signal u_bank_isolation/isolate -isolation_sense high -location parent
use_interface_cell upper_clamps -domain PD_UPPER -strategy upper_outputs -lib_cells {sg13g2_and2_1 sg13g2_and2_2}
