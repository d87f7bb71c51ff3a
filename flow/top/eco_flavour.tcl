source [file dirname [info script]]/setup.tcl

# PARASITICS
# Extraction drops the router's patches, so it runs in a session of its own.
set script [open $build/8_5_extract.tcl w]
puts $script "read_db $build/8_hold.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules"
puts $script "write_spef $build/8_5_flavour.spef"
close $script
exec openroad -no_init -no_splash -exit -threads $::env(TOP_THREADS) $build/8_5_extract.tcl >@ stdout 2>@ stderr
file delete -force vlsu_top.totCap

# SESSION AS SIGN-OFF TIMES A CORNER
# The port budgets start at the register whose clock arrival lies nearest the
# mean of the corners loaded, chosen when the SDC is read. Sign-off loads one
# corner and its SPEF first; run r28's flow stages, with SS and FF and the SDC
# read ahead of the SPEF, took a register 12.9 ps later at SS, so its port
# paths read 12.9 ps kinder than sign-off's.
read_db $build/8_hold.odb
foreach lef $::env(TOP_ECO_LEFS) {
  read_lef -library $lef
}
define_corners ss
foreach lib [concat $::env(TOP_LIBS_SS) $::env(TOP_ECO_LIBS_SS) $::env(TOP_TILE_LIB_SS)] {
  read_liberty -corner ss $lib
}
read_spef -corner ss $build/8_5_flavour.spef
set ::clock_tree_built 1
top_timing_setup $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
set reports $build/reports
set setup_before [sta::worst_slack -max]
puts [format "flavour: before, setup WNS %.1f ps (SS, func, extracted, one corner)" $setup_before]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/flavour_setup_before.rpt

# SLVT ON THE LAST SETUP MISSES
# An SLVT twin has the footprint and pins of its LVT and RVT twins, so the
# routed wires serve as they are. The clamps keep the cell that the power
# intent names, and clock gates, flops and the tiles stay.
set db [ord::get_db]
set block [ord::get_db_block]
set clamps [dict create]
foreach cell [get_cells $::env(TOP_CLAMP_CELLS)] {
  dict set clamps [get_full_name $cell] 1
}
set originals [dict create]
for {set pass 1} {$pass <= $::env(TOP_ECO_PASSES)} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(TOP_FLAVOUR_MARGIN)]
  set cells [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
        continue
      }
      set inst [$pin instance]
      if {[dict exists $clamps [get_full_name $inst]]} {
        continue
      }
      dict set cells [sta::sta_to_db_inst $inst] 1
    }
  }
  set count 0
  foreach inst [dict keys $cells] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t)_(L|R)$} [$master getName] -> stem]} {
      continue
    }
    set twin [$db findMaster ${stem}_$::env(TOP_ECO_TAG)]
    if {$twin eq "NULL"} {
      continue
    }
    dict set originals [$inst getName] [$master getName]
    $inst swapMaster $twin
    incr count
  }
  puts [format "flavour: pass %d, %d endpoints under %s ps, %d cells to SLVT, setup WNS %.1f ps" \
    $pass [llength $ends] $::env(TOP_FLAVOUR_MARGIN) $count [sta::worst_slack -max]]
  if {$count == 0} {
    break
  }
}
set setup_after [sta::worst_slack -max]
puts [format "flavour: after, setup WNS %.1f ps (SS, func), %d cells to SLVT" $setup_after [dict size $originals]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/flavour_setup.rpt

set file [open $build/8_5_flavour.txt w]
dict for {name master} $originals {
  puts $file "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $file
set summary [open $reports/flavour_summary.txt w]
puts $summary [format "before: setup WNS %.1f ps (SS, func, extracted, one corner)" $setup_before]
puts $summary [format "after: setup WNS %.1f ps (SS, func), %d cells to SLVT" $setup_after [dict size $originals]]
close $summary
write_db $build/8_5_flavour_ss.odb
