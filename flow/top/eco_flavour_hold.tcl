source [file dirname [info script]]/setup.tcl

# HOLD AT FF, ONE CORNER
# A faster cell takes hold slack from every path through it. A swapped cell on
# a path under the hold margin at FF goes back to its own flavour. Hold is
# read on the flow's constraints, with test_mode and scan_en free, so that
# shift paths count too.
read_db $build/8_5_flavour_ss.odb
define_corners ff
foreach lib [concat $::env(TOP_LIBS_FF) $::env(TOP_ECO_LIBS_FF) $::env(TOP_TILE_LIB_FF)] {
  read_liberty -corner ff $lib
}
read_spef -corner ff $build/8_5_flavour.spef
set ::clock_tree_built 1
top_timing_setup $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports test_mode]
set block [ord::get_db_block]
set reports $build/reports

set originals [dict create]
set file [open $build/8_5_flavour.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line ne ""} {
    lassign $line name master twin
    dict set originals $name $master
  }
}
close $file

set db [ord::get_db]
set restored 0
for {set pass 1} {$pass <= $::env(TOP_ECO_PASSES)} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(TOP_ECO_HOLD_MARGIN)]
  set count 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      if {[dict exists $originals $name]} {
        $inst swapMaster [$db findMaster [dict get $originals $name]]
        dict unset originals $name
        incr count
      }
    }
  }
  incr restored $count
  puts [format "flavour: hold pass %d, %d endpoints under %s ps, %d cells back to their own flavour" \
    $pass [llength $ends] $::env(TOP_ECO_HOLD_MARGIN) $count]
  if {$count == 0} {
    break
  }
}
set hold [sta::worst_slack -min]
puts [format "flavour: hold WNS %.1f ps (FF, flow constraints), %d cells kept in SLVT, %d restored" \
  $hold [dict size $originals] $restored]
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/flavour_hold.rpt
if {$hold < 0} {
  error [format "flavour: hold at FF is %.1f ps after the swap" $hold]
}

set file [open $build/8_5_flavour.txt w]
dict for {name master} $originals {
  puts $file "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $file
set summary [open $reports/flavour_summary.txt a]
puts $summary [format "hold: WNS %.1f ps (FF, flow constraints), %d cells kept in SLVT, %d restored" \
  $hold [dict size $originals] $restored]
close $summary
write_db $build/8_5_flavour.tmp.odb
