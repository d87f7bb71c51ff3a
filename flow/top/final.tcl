source [file dirname [info script]]/setup.tcl

read_db $build/8_5_flavour.odb
read_corners
foreach corner {SS FF} {
  foreach lib $::env(TOP_ECO_LIBS_$corner) {
    read_liberty -corner [string tolower $corner] $lib
  }
}
set ::clock_tree_built 1
top_timing_setup $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

# FILL
# Fill and decaps take every gap in the strip and the lane band. The band's
# fill is on VDD_VEC with the band's cells, so fill is connected by place
# rather than by global_connect, which would put the band back on VDD.
filler_placement $::env(TOP_FILL_CELLS)
set band_top [[lindex [[$block findRegion lane_band] getBoundaries] 0] yMax]
set vdd [$block findNet VDD]
set vdd_vec [$block findNet VDD_VEC]
set vss [$block findNet VSS]
set filled 0
set band_fill 0
foreach inst [$block getInsts] {
  set power [$inst findITerm VDD]
  if {[[$inst getMaster] isBlock] || $power eq "NULL" || [$power getNet] ne "NULL"} {
    continue
  }
  if {[lindex [$inst getLocation] 1] < $band_top} {
    $power connect $vdd_vec
    incr band_fill
  } else {
    $power connect $vdd
  }
  [$inst findITerm VSS] connect $vss
  incr filled
}
puts "final: $filled fill cells connected, $band_fill of them in the lane band on VDD_VEC"

# SUPPLY CHECK
# Every cell below the band's top is on VDD_VEC, every other on VDD.
set wrong 0
foreach inst [$block getInsts] {
  set power [$inst findITerm VDD]
  if {[[$inst getMaster] isBlock] || $power eq "NULL"} {
    continue
  }
  set want [expr {[lindex [$inst getLocation] 1] < $band_top ? "VDD_VEC" : "VDD"}]
  if {[$power getNet] eq "NULL" || [[$power getNet] getName] ne $want} {
    incr wrong
  }
}
if {$wrong > 0} {
  error "final: $wrong cells on the wrong supply"
}

# FENCES
# The fences served placement alone. check_placement stops with a vector range
# check while they exist (run r10), so the final database goes without them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# DATABASE
# Both are written ahead of extraction, which drops the router's patches.
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
write_spef $build/9_final.spef
file delete -force vlsu_top.totCap
read_spef -corner ss $build/9_final.spef
read_spef -corner ff $build/9_final.spef

# REPORTS
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/final_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -setup -corner ss > $reports/final_skew.txt
report_clock_skew -hold -corner ff >> $reports/final_skew.txt
set summary [open $reports/final_summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (SS, extracted, func)" \
  [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps (FF, extracted, func)" \
  [sta::worst_slack -corner ff -min] [sta::total_negative_slack -corner ff -min]]
foreach corner {ss ff} {
  set mean [mean_clock_arrival clk $corner]
  for {set g 0} {$g < 8} {incr g} {
    set vertex [lindex [[get_pins u_tile_$g/clk] vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
    puts $summary [format "%s: u_tile_%d/clk %.1f ps ahead of the registers' mean %.1f ps" $corner $g \
      [expr {$mean - $arrival}] $mean]
  }
}
close $summary
