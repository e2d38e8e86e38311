upf_version 2.1
set_design_top paisley_mvr
set_scope .

create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_SW -elements {g_engine[1].u_engine} -supply {primary SS_SW}

set_isolation iso_sw_status -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_supply SS_AON -isolation_signal {clamp_pass[0]} -isolation_sense low -location parent \
    -instance {{g_engine[1].g_clamp.u_clamp_status data_out}}

set_isolation iso_sw_rec -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_supply SS_AON -isolation_signal {clamp_pass[1]} -isolation_sense low -location parent \
    -instance {{g_engine[1].g_clamp.u_clamp_rec data_out}}

set_isolation iso_sw_col_req -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_supply SS_AON -isolation_signal {clamp_pass[2]} -isolation_sense low -location parent \
    -instance {{g_engine[1].g_clamp.u_clamp_col_req data_out}}

set_isolation iso_sw_reg -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_supply SS_AON -isolation_signal {clamp_pass[3]} -isolation_sense low -location parent \
    -instance {{g_engine[1].g_clamp.u_clamp_reg data_out}}
