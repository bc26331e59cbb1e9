# ============================================================================
# clamp_exempt.upf  Slice isolation without the scan outputs
# ============================================================================

upf_version 2.1

create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_power_domain PD_TOP   -elements {.}
create_power_domain PD_SLICE -elements {u_slice0}

set_isolation iso_slice0_out -domain PD_SLICE \
  -elements             {u_slice0} \
  -exclude_elements     {u_slice0/scan_out} \
  -applies_to           outputs \
  -clamp_value          0 \
  -isolation_power_net  VDD \
  -isolation_ground_net VSS \
  -isolation_signal     u_pwr_seq/slice_isolate[0] \
  -isolation_sense      high \
  -location             parent
