upf_version 2.1
set_design_top paisley_mvr
set_scope .

# SUPPLIES
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# POWER DOMAINS
# Everything but the high engine pair (engines 2 and 3, with their SRAMs) is always on:
# the syntax skid buffers, the clamps, the shared section, the register ring and power
# control. The pair is a hardened block whose own UPF has one domain.
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_SW -elements {u_pair_high} -supply {primary SS_SW}

# POWER STATES
add_port_state VDD -state {ON 0.63} -state {OFF off}
add_port_state VDD_SW -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {ON 0.0}
create_pst pst_paisley -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst pst_paisley -state {ON ON ON}
add_pst_state sw_off -pst pst_paisley -state {ON OFF ON}

# ISOLATION
# Every output of the switchable domain is forced to 0 in the always-on parent while its
# clamp group's bit of clamp_pass is low. That is while isolation is on with scan_en low, and
# in every mode, scan shift and capture included, while power control's unscanned rail_off
# register says that the rail may be off. Each group has its own copy of iso_on behind its
# bit, to keep the fanout of any one register small, so each group has its own strategy.
# The RTL instantiates the clamps (mvr_clamp, kit AND2 cells), since the kit has no
# isolation cells, so the strategies name them rather than asking for new ones. The high
# pair's scan outputs pass the flag group's clamps too.
set_isolation iso_sw_flags -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_supply SS_AON -isolation_signal {clamp_pass[0]} -isolation_sense low -location parent \
    -instance {
        {u_clamp_flags data_out}
        {u_clamp_scan data_out}
    }

set_isolation iso_sw_rec_first -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_supply SS_AON -isolation_signal {clamp_pass[1]} -isolation_sense low -location parent \
    -instance {
        {u_clamp_rec_first data_out}
    }

set_isolation iso_sw_rec_second -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_supply SS_AON -isolation_signal {clamp_pass[2]} -isolation_sense low -location parent \
    -instance {
        {u_clamp_rec_second data_out}
    }

set_isolation iso_sw_col_req -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_supply SS_AON -isolation_signal {clamp_pass[3]} -isolation_sense low -location parent \
    -instance {
        {u_clamp_col_req data_out}
    }

set_isolation iso_sw_handover_out -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_supply SS_AON -isolation_signal {clamp_pass[4]} -isolation_sense low -location parent \
    -instance {
        {u_clamp_handover_out data_out}
    }

set_isolation iso_sw_reg -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_supply SS_AON -isolation_signal {clamp_pass[5]} -isolation_sense low -location parent \
    -instance {
        {u_clamp_reg data_out}
    }

# Inputs of the switchable domain need no isolation: they come from VDD, which is on
# whenever VDD_SW is.
