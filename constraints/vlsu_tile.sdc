if {![info exists clock_period]} {
  set clock_period 943
}
if {![info exists scan_budget]} {
  # top's 377 ps (40% of the period) for its scan pins, plus 100 ps of strip and clamp
  set scan_budget 477
}

# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# A port buffer or strip repeater of the top drives each tile input. Each output
# drives a clamp or a port buffer of the top within about 15 um.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc budget {direction delay ports} {
  global core
  set_${direction}_delay {*}$core -max $delay $ports
  set_${direction}_delay {*}$core -min 0 $ports
}

# memory load link
# top's 425 ps plus 50 ps for the 46 um run down the strip
budget input 475 [get_ports {mem_ld_data[*]}]
# The top's clock derates take about 72 ps of mem_ld_valid's setup at SS against
# this frame (run r19), and the valid has no buffer to spare at the top.
budget input 550 [get_ports mem_ld_valid]
# top's 425 ps plus 65 ps for the clamp and 46 um of strip
budget output 490 [get_ports mem_ld_credit]

# memory store link
# top's 425 ps plus 65 ps for the clamp and 46 um of strip
budget output 490 [get_ports {mem_st_valid mem_st_data[*] mem_st_mask[*]}]
# top's 425 ps plus 50 ps for the 46 um run down the strip
budget input 475 [get_ports mem_st_credit]

# lane ports
# top's 380 ps plus 10 ps, as the top's lane pins sit right under the tile's
budget input 390 [get_ports {lane_st_valid[*] lane_st_data[*]}]
# The top's clock derates take about 56 ps of lane_ld_ready's setup into the
# clock gates at SS against this frame (run r19).
budget input 450 [get_ports {lane_ld_ready[*]}]
budget output 390 [get_ports {lane_ld_valid[*] lane_ld_data[*] lane_st_ready[*]}]

# tile command and status
# the slice drives the command from a register about 30 um away: 250 ps covers clock-to-Q and the strip
budget input 250 [get_ports {cmd_ld_valid cmd_ld_offset[*] cmd_ld_width[*] cmd_ld_bytes[*]}]
budget input 250 [get_ports {cmd_st_valid cmd_st_offset[*] cmd_st_width[*] cmd_st_bytes[*]}]
# ready and status pass a clamp and the strip into the slice's and pwr_ctrl's logic: 450 ps
budget output 450 [get_ports {cmd_ld_ready cmd_st_ready sts_idle sts_error}]

# reset and link from pwr_tile
# top keeps 377 ps (40%) for one register and a short wire, the tile fans rst_n out to every flop
budget input 377 [get_ports {rst_n link_up}]

# test
# The flow reads this file alone, with test_mode and scan_en free, so that shift
# paths get hold repair too. The sign-off modes hold them by case analysis first.
budget input $scan_budget [get_ports {test_mode scan_en scan_in[*]}]
budget output $scan_budget [get_ports {scan_out[*]}]
