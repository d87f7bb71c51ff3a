source [file dirname [info script]]/setup.tcl

read_db $build/7_cts.tmp.odb
read_corners
set ::clock_tree_built 1
top_timing_setup $::env(TOP_SDC_SHIFT)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set reports $build/reports

# SHIFT HOLD
# The flow's own constraints keep rst_n and ring_rst_n asynchronous and the
# ring on ring_clk. In shift the tester drives both resets on clk and the
# ring's registers take clk through the ring clock mux, so removal on
# ring_rst_n and hold from scan_in[33] missed by 120 ps there (run r10). Hold
# is repaired again on the shift mode's own constraints. This runs in a
# session of its own, as read_sdc adds to the constraints already read.
report_checks -corner ff -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/shift_hold_before.rpt
set before [sta::worst_slack -corner ff -min]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
puts "shift: [join_fences] repair buffers joined their fences"
puts "shift: [connect_supplies] repair buffers connected to their supplies"
detailed_placement
optimize_mirroring

# REPORTS
estimate_parasitics -placement
report_checks -corner ff -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/shift_hold.rpt
puts [format "shift: hold WNS %.1f ps before, %.1f ps after (FF, placement estimate, shift)" \
  $before [sta::worst_slack -corner ff -min]]

write_db $build/7_cts.tmp.odb
