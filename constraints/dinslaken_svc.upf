upf_version 2.1

# SUPPLY PORTS AND NETS
create_supply_port VDD_AON -direction in
create_supply_port VDD_TRL -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AON
create_supply_net VDD_TRL
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_TRL -ports VDD_TRL
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_TRL -function {power VDD_TRL} -function {ground VSS}

# POWER DOMAINS
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_TRL -elements {u_trl} -supply {primary SS_TRL}

# POWER STATES
add_port_state VDD_AON -state {ON 1.2}
add_port_state VDD_TRL -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0}

create_pst svc_states -supplies {VDD_AON VDD_TRL VSS}
add_pst_state all_on -pst svc_states -state {ON ON GND}
add_pst_state trailer_off -pst svc_states -state {ON OFF GND}

# ISOLATION
# The clamps already stand in the RTL as plain AND and OR gates on VDD_AON (svc_clamp,
# u_clamp_* in the top). These strategies describe them, and no flow step may add cells for them.
set_isolation trl_clamp_low -domain PD_TRL -applies_to outputs \
    -clamp_value 0 -isolation_signal clamp_en -isolation_sense high \
    -location parent -isolation_supply_set SS_AON

set_isolation trl_clamp_idle -domain PD_TRL -elements {u_trl/port_idle} \
    -clamp_value 1 -isolation_signal clamp_en -isolation_sense high \
    -location parent -isolation_supply_set SS_AON

# The AXI outputs have an always-on enable of their own, so a core reset does not withdraw an address handshake.
set_isolation trl_axi_address -domain PD_TRL \
    -elements {u_trl/axi_araddr u_trl/axi_arlen u_trl/axi_arvalid} \
    -clamp_value 0 -isolation_signal clamp_axi -isolation_sense high \
    -location parent -isolation_supply_set SS_AON

set_isolation trl_axi_ready -domain PD_TRL -elements {u_trl/axi_rready} \
    -clamp_value 1 -isolation_signal clamp_axi -isolation_sense high \
    -location parent -isolation_supply_set SS_AON

set_isolation trl_scan -domain PD_TRL -elements {u_trl/scan_out_trl} \
    -clamp_value 0 -isolation_signal clamp_scan -isolation_sense high \
    -location parent -isolation_supply_set SS_AON
