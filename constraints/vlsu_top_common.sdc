# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# A neighbour's port buffer drives each input, and each output drives one about 25 um away.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival $ring_clock]

proc budget {clock direction delay ports} {
  set_${direction}_delay {*}$clock -max $delay $ports
  set_${direction}_delay {*}$clock -min 0 $ports
}

# access port
budget $core input 380 [get_ports {acc_valid acc_store acc_width[*] acc_addr[*] acc_vl[*]}]
budget $core output 380 [get_ports acc_ready]

# memory links
budget $core input 425 [get_ports {mem_req_credit[*] mem_ld_valid[*] mem_ld_data[*] mem_st_credit[*]}]
budget $core output 425 [get_ports {mem_req_valid[*] mem_req_store[*] mem_req_line[*] mem_req_beats[*]}]
budget $core output 425 [get_ports {mem_ld_credit[*] mem_st_valid[*] mem_st_data[*] mem_st_mask[*] mem_link_up[*]}]

# lane ports
budget $core input 380 [get_ports {lane_ld_ready[*] lane_st_valid[*] lane_st_data[*]}]
budget $core output 380 [get_ports {lane_ld_valid[*] lane_ld_data[*] lane_st_ready[*]}]

# configuration ring
budget $ring input 2500 [get_ports {ring_in_valid ring_in_data[*]}]
budget $ring output 2500 [get_ports {ring_out_valid ring_out_data[*]}]

# power control outputs
# no figure is given for these, so they take the memory edge's 425 ps beside them
budget $core output 425 [get_ports {pwr_iso_ack pwr_vec_idle}]

# test
# Chain 33 runs through the ring's registers, so its pins count from the ring's clock.
set ring_chain 33
set core_chains {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_chains $chain
}
budget $core input $test_budget [get_ports [concat test_mode scan_en [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
budget $core output $test_budget [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
budget $ring input $test_budget [get_ports scan_in\[$ring_chain\]]
budget $ring output $test_budget [get_ports scan_out\[$ring_chain\]]
