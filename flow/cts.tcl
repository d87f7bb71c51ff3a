source [file dirname [info script]]/tile_setup.tcl
source [file dirname [info script]]/tile_report.tcl

read_db $build/5_place.odb
tile_timing_setup
set reports $build/reports

# CLOCK TREE
# Clock wires are estimated on M5 (19 ohm/um), where the tree's upper levels
# run, and not at the platform's 51 ohm/um mean, which doubles the insertion.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(TILE_CLOCK_BUFFER) -buf_list $::env(TILE_CLOCK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(TILE_CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TILE_CLOCK_CLUSTER_DIAMETER) -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# PORT BUDGETS ON THE TREE
# The SDC is read again so that every port delay counts from the mean arrival
# at the registers, which now includes the tree.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner ss > $reports/cts_skew.txt
report_clock_skew -hold -corner ff >> $reports/cts_skew.txt

# TIMING REPAIR
# Setup is repaired at SS and hold at FF in one pass over both corners. The hold
# margin covers the difference between these estimates and the extraction.
repair_design -slew_margin $::env(TILE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100
# The flow-control inputs' hold is left to the edge stage, which delays their
# hold branches alone. A repair buffer at such a port sits on its clock-gate
# enables too (run r20: 42 ps at SS into u_ld_deal's gates).
set_false_path -hold -from [get_ports $::env(TILE_EDGE_PORTS)]
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -setup_margin $::env(TILE_SETUP_MARGIN) \
  -max_buffer_percent $::env(TILE_HOLD_BUFFER_PCT)
unset_path_exceptions -hold -from [get_ports $::env(TILE_EDGE_PORTS)]
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $reports/cts_setup_paths.txt
report_checks -scenes ff -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  > $reports/cts_hold_paths.txt
tile_summary $reports/cts_summary.txt

write_db $build/6_cts.odb
tile_check_slvt
