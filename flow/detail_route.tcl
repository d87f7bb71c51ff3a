source [file dirname [info script]]/tile_setup.tcl

read_db $build/7_fix.odb
set reports $build/reports
if {![grt::have_routes]} {
  error "detail route: 7_fix.odb holds no global routes"
}

# DETAILED ROUTE
set_routing_layers -signal $::env(TILE_SIGNAL_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(TILE_DETAIL_ROUTE_ITERATIONS) \
  -verbose 1

# CHECKS
check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
  error "detail route: some nets are not routed"
}

write_db $build/7_route.odb
