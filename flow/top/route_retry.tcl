# INCREMENTAL ROUTE AND PIN ACCESS
# On a routed database the router can stop on a pin of an untouched net that
# it finds without an access point (DRT-1231; the tile's leaf stage met it on a
# scan-enable leaf's SE pin). Such a net is noted, the stage stops, and make
# runs it again, freeing the noted nets' wires before the route. A second
# route in the same session kept the first one's markers to the end (the
# tile's leaf stage: 273).
proc free_noted_nets {label} {
  global build
  set block [ord::get_db_block]
  set list $build/reports/${label}_free_nets.txt
  set freed {}
  if {[file exists $list]} {
    set file [open $list]
    foreach name [split [string trim [read $file]] "\n"] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "$label: noted net $name has no wires to free"
      }
      odb::dbWire_destroy [$net getWire]
      lappend freed $name
    }
    close $file
  }
  return $freed
}

proc route_or_note {label drc_report} {
  global build
  set block [ord::get_db_block]
  set log [file rootname $drc_report]_log.txt
  file delete -force $drc_report
  set command [list detailed_route -output_drc $drc_report -droute_end_iter $::env(TOP_DETAIL_ROUTE_ITERATIONS) -verbose 1]
  if {![catch {tee -file $log $command} message]} {
    return
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    error "$label: the router stopped: $message"
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  set file [open $build/reports/${label}_free_nets.txt a]
  puts $file [$net getName]
  close $file
  puts "$label: pin access, the stage runs again: no access point on $inst_name/$pin_name, [$net getName] noted"
  error "$label: DRT-1231 on $inst_name/$pin_name"
}
