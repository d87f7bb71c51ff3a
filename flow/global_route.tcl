source [file dirname [info script]]/tile_setup.tcl
source [file dirname [info script]]/tile_report.tcl

read_db $build/6_cts.odb
set ::clock_tree_built 1
tile_timing_setup
set_wire_rc -clock -layer M5
set reports $build/reports

# GLOBAL ROUTE
file delete -force $reports/route_congestion.rpt
global_route -verbose -congestion_iterations $::env(TILE_ROUTE_ITERATIONS) \
  -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
tile_summary $reports/global_route_before_repair.txt

# REPAIR ON ROUTED PARASITICS
repair_design -slew_margin $::env(TILE_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100
# The flow-control inputs' hold is left to the edge stage, which delays their
# hold branches alone. A repair buffer at such a port sits on its clock-gate
# enables too (run r20: 42 ps at SS into u_ld_deal's gates).
set_false_path -hold -from [get_ports $::env(TILE_EDGE_PORTS)]
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -setup_margin $::env(TILE_SETUP_MARGIN) \
  -max_buffer_percent $::env(TILE_HOLD_BUFFER_PCT)
unset_path_exceptions -hold -from [get_ports $::env(TILE_EDGE_PORTS)]
# Timing repair can leave a slew miss behind: a flop's QN on a 127 um wire to
# its output buffer read 329 ps here and 324.6 ps at sign-off (run r09).
repair_design -slew_margin $::env(TILE_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
check_placement -verbose

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so both commands find
# nothing today. They stay so that a rule added to the LEF is repaired here.
repair_antennas
check_antennas -report_file $reports/global_route_antennas.txt

# REPORTS
estimate_parasitics -global_routing
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $reports/global_route_setup_paths.txt
report_checks -scenes ff -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $reports/global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
tile_summary $reports/global_route_summary.txt

write_db $build/7_1_global_route.odb
tile_check_slvt
