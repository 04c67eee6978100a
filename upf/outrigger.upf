# Outrigger-LDPC power intent

upf_version 2.1
set_design_top outrigger
set_scope .

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_DEC
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_DEC
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_DEC -ports VDD_DEC
connect_supply_net VSS -ports VSS

create_supply_set ss_top -function {power VDD} -function {ground VSS}
create_supply_set ss_engine -function {power VDD_DEC} -function {ground VSS}

# Power domains
create_power_domain PD_TOP -include_scope -supply {primary ss_top}
create_power_domain PD_ENGINE -elements {u_engine0 u_engine1 u_engine2 u_engine3} -supply {primary ss_engine}

# Isolation of every engine output, on the always-on side
# The clamps are the iso_clamp instances in the RTL, one AND gate per bit: u_clampE for the
# functional outputs of u_engineE under isolate[E], and u_scan_clampE for its scan outputs
# under scan_isolate. Implementation must map each strategy onto them and insert no cell of its own.
set_isolation iso_engine0_outputs \
  -domain PD_ENGINE \
  -elements {u_engine0} \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal isolate[0] \
  -isolation_sense high \
  -isolation_supply ss_top \
  -location parent

set_isolation iso_engine0_scan \
  -domain PD_ENGINE \
  -elements {u_engine0/scan_out} \
  -clamp_value 0 \
  -isolation_signal scan_isolate \
  -isolation_sense high \
  -isolation_supply ss_top \
  -location parent

use_interface_cell iso_engine0_clamps \
  -strategy {iso_engine0_outputs iso_engine0_scan} \
  -domain PD_ENGINE \
  -lib_cells {AND2x2_ASAP7_75t_R}

set_isolation iso_engine1_outputs \
  -domain PD_ENGINE \
  -elements {u_engine1} \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal isolate[1] \
  -isolation_sense high \
  -isolation_supply ss_top \
  -location parent

set_isolation iso_engine1_scan \
  -domain PD_ENGINE \
  -elements {u_engine1/scan_out} \
  -clamp_value 0 \
  -isolation_signal scan_isolate \
  -isolation_sense high \
  -isolation_supply ss_top \
  -location parent

use_interface_cell iso_engine1_clamps \
  -strategy {iso_engine1_outputs iso_engine1_scan} \
  -domain PD_ENGINE \
  -lib_cells {AND2x2_ASAP7_75t_R}

set_isolation iso_engine2_outputs \
  -domain PD_ENGINE \
  -elements {u_engine2} \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal isolate[2] \
  -isolation_sense high \
  -isolation_supply ss_top \
  -location parent

set_isolation iso_engine2_scan \
  -domain PD_ENGINE \
  -elements {u_engine2/scan_out} \
  -clamp_value 0 \
  -isolation_signal scan_isolate \
  -isolation_sense high \
  -isolation_supply ss_top \
  -location parent

use_interface_cell iso_engine2_clamps \
  -strategy {iso_engine2_outputs iso_engine2_scan} \
  -domain PD_ENGINE \
  -lib_cells {AND2x2_ASAP7_75t_R}

set_isolation iso_engine3_outputs \
  -domain PD_ENGINE \
  -elements {u_engine3} \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal isolate[3] \
  -isolation_sense high \
  -isolation_supply ss_top \
  -location parent

set_isolation iso_engine3_scan \
  -domain PD_ENGINE \
  -elements {u_engine3/scan_out} \
  -clamp_value 0 \
  -isolation_signal scan_isolate \
  -isolation_sense high \
  -isolation_supply ss_top \
  -location parent

use_interface_cell iso_engine3_clamps \
  -strategy {iso_engine3_outputs iso_engine3_scan} \
  -domain PD_ENGINE \
  -lib_cells {AND2x2_ASAP7_75t_R}

# Power states; both rails are at the same voltage, so no level shifter is needed
add_power_state ss_top \
  -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}

add_power_state ss_engine \
  -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}} \
  -state OFF {-supply_expr {power == OFF && ground == FULL_ON}}
