proc fail {message} {
  puts "ERROR $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}

# FILES
set corner $::env(VIEWS_CORNER)
set view [need_file $::env(VIEWS_LIB)]
set odb [need_file $::env(VIEWS_ODB)]
set spef [need_file $::env(VIEWS_SPEF)]
set sdc [need_file $::env(VIEWS_SDC)]
set libs $::env(VIEWS_LIBS)
foreach lib $libs {
  need_file $lib
}
set out $::env(VIEWS_OUT)
file mkdir [file dirname $out]

# TOP ALONE, READ AS THE HAND-OFF READS IT
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
source $::env(VIEWS_PLATFORM)/setRC.tcl
read_spef $spef
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ARCS OF THE VIEW
# The view decides only how each input is measured. An input with setup and
# hold on the rising edge of one clock is read from its slacks. Every other
# input is measured against every clock and edge, so that an arc the view
# lacks is found.
set file [open $view]
set arcs {}
set pin ""
set related ""
while {[gets $file line] >= 0} {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  if {[regexp {timing_type : ((setup|hold)_(rising|falling));} $line -> type]} {
    dict lappend arcs $pin [list $related $type]
  }
}
close $file

foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
set single {}
set multiple {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set pairs [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  set clocks [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
  set types [lsort [lmap pair $pairs {lindex $pair 1}]]
  if {[llength $clocks] == 1 && $types eq {hold_rising setup_rising}} {
    dict lappend single [lindex $clocks 0] $port
  } else {
    lappend multiple $port
  }
}

# INPUT DELAYS
# A budget with a reference pin can be replaced on its own clock but never
# removed, because OpenSTA crashes later. The budgets of the other inputs are
# moved out of reach, and those inputs start from the input port clock, as in
# write_timing_model.
dict for {clock ports} $single {
  if {[catch {set_input_delay 0 -clock $clock $ports} message]} {
    fail "no input delay on $clock: $message"
  }
}
set input_clock [sta::default_arrival_clock]
foreach port $multiple {
  foreach clock [all_clocks] {
    if {[catch {set_input_delay -max -1e6 -clock $clock $port} message]} {
      if {![string match "*reference pin*" $message]} {
        fail $message
      }
      continue
    }
    set_input_delay -min 1e6 -clock $clock $port
    break
  }
  sta::set_input_delay_cmd [sta::get_port_pin_error port $port] rise_fall $input_clock rise NULL 0 0 all 1 0.0
}
puts "views $corner: [llength [concat {*}[dict values $single]]] inputs read from slacks, [llength $multiple] from path ends"

# Worst setup and hold of one input edge against one clock edge: data arrival
# less clock latency plus the check's margin, without output ends.
proc path_checks {port edge clock clock_edge} {
  set worst {max none min none}
  set ends [find_timing_paths -${edge}_from $port -${clock_edge}_to $clock -path_delay min_max \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_output_delay] || [get_property $end startpoint_clock] ne $::input_clock} {
      continue
    }
    set side [$end min_max]
    set data [$end data_arrival_time]
    set latency [$end target_clk_delay]
    if {$side eq "max"} {
      set value [sta::time_sta_ui [expr {$data - $latency + [$end margin]}]]
    } elseif {$side eq "min"} {
      set value [sta::time_sta_ui [expr {$latency - $data + [$end margin]}]]
    } else {
      fail "path end of [get_full_name $port] is neither min nor max: $side"
    }
    if {[dict get $worst $side] eq "none" || $value > [dict get $worst $side]} {
      dict set worst $side $value
    }
  }
  return [list [dict get $worst max] [dict get $worst min]]
}

proc figure {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.4f $value]
}

# CHECKS AT EACH DATA SLEW
# A port without paths reads a slack of 0, not INF, at its first query, so
# every port is read once at a slew outside the list and the figures dropped.
set inputs [all_inputs -no_clocks]
set_input_transition 1000 $inputs
foreach port $inputs {
  get_property $port slack_max_rise
}
set file [open $out.tmp w]
puts $file [join {port clock clock_edge slew setup_rise setup_fall hold_rise hold_fall} \t]
foreach slew $::env(VIEWS_SLEWS) {
  set_input_transition $slew $inputs
  dict for {clock ports} $single {
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
      set row [list [get_full_name $port] $clock rise $slew]
      foreach {side edge} {max rise max fall min rise min fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {![string is double -strict $slack]} {
          fail "slack_${side}_$edge of [get_full_name $port] is '$slack'"
        }
        if {abs($slack) > 1e6} {
          lappend row none
        } elseif {$side eq "max"} {
          lappend row [format %.4f [expr {$period - $slack}]]
        } else {
          lappend row [format %.4f [expr {-$slack}]]
        }
      }
      puts $file [join $row \t]
    }
  }
  foreach port $multiple {
    foreach clock [all_clocks] {
      foreach clock_edge {rise fall} {
        lassign [path_checks $port rise $clock $clock_edge] setup_rise hold_rise
        lassign [path_checks $port fall $clock $clock_edge] setup_fall hold_fall
        set row [list [get_full_name $port] [get_name $clock] $clock_edge $slew]
        foreach value [list $setup_rise $setup_fall $hold_rise $hold_fall] {
          lappend row [figure $value]
        }
        puts $file [join $row \t]
      }
    }
  }
}
close $file
file rename -force $out.tmp $out
puts "views $corner: [llength $inputs] inputs at slews $::env(VIEWS_SLEWS) ps into $out"
