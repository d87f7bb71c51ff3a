set corner $::env(HANDOFF_CORNER)
set source $::env(HANDOFF_ODB)
set lib $::env(HANDOFF_LIB)
set_thread_count $::env(HANDOFF_THREADS)

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output.
read_db $source
foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty $liberty
}
source $::env(TOP_PLATFORM)/setRC.tcl

set block [ord::get_db_block]
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set signal 1
    }
  }
  if {$signal && [get_lib_cells -quiet */[$master getName]] eq ""} {
    lappend missing [$master getName]
  }
}
if {[llength $missing] > 0} {
  error "[llength [lsort -unique $missing]] cells have no $corner Liberty, first [lindex $missing 0]"
}

# PARASITICS
# Read ahead of the constraints, so that the port budgets count from the
# registers' mean arrival on extracted wires.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built $::env(HANDOFF_PROPAGATED)

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model would count the driving cell into every input arc, which
# the chip's own driver then counts again. The common SDC sets it, so the
# command is dropped while the constraints are read.
rename set_driving_cell handoff_set_driving_cell
set dropped 0
proc set_driving_cell {args} {
  incr ::dropped
}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name vlsu_top_$corner -cell_name vlsu_top $::env(HANDOFF_MODEL)
puts [format "views: %s, %d set_driving_cell commands left out, clock insertion %.1f ps" \
  $corner $dropped [mean_clock_arrival clk]]

# ARCS OF THE MODEL
# {port {{clock type} ...}}, with type setup_rising, hold_falling and so on
set model [open $::env(HANDOFF_MODEL)]
set arcs {}
set pin ""
set related ""
while {[gets $model line] >= 0} {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  if {[regexp {timing_type : ((setup|hold)_(rising|falling));} $line -> type]} {
    dict lappend arcs $pin [list $related $type]
  }
}
close $model

# DERATED CHECKS AT THE INPUTS
# write_timing_model sets the 5% derates aside, so its setup and hold values miss
# them on the top's clock trees and first stages. Each input's checks are
# measured again with the derates, against the clock that each arc names, at a
# range of input slews, and go into the view as tables over the pin's
# transition. The chip derates the view's clock-to-output arcs itself, so those
# stay as written.
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
set ports {}
foreach port [all_inputs -no_clocks] {
  dict set ports [get_full_name $port] $port
}

# An input whose arcs are setup and hold on the rising edge of one clock is
# launched by that clock with an input delay of 0 and read from its slacks, as
# in the tile's views. Its budget is on the same clock, so the delay replaces it.
set single {}
set multiple {}
dict for {name pairs} $arcs {
  if {![dict exists $ports $name]} {
    error "the model has checks on $name, which the design lacks"
  }
  set clocks [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
  set types [lsort [lmap pair $pairs {lindex $pair 1}]]
  if {[llength $clocks] == 1 && $types eq {hold_rising setup_rising}} {
    dict lappend single [lindex $clocks 0] $name
  } else {
    lappend multiple $name
  }
}
dict for {clock names} $single {
  set_input_delay 0 -clock $clock [lmap name $names {dict get $ports $name}]
}

# The other inputs reach both clocks or a falling edge, or have setup without
# hold (the asynchronous inputs, whose setup is a path delay exception), so their
# slacks mix checks that the model keeps apart. Each is launched from the input
# port clock, as write_timing_model does, and its checks are taken from the path
# ends. A budget with a reference pin can't be removed (sdc.tcl stops at the
# attempt), so its delays are moved out of reach instead.
set input_clock [sta::default_arrival_clock]
foreach name $multiple {
  set port [dict get $ports $name]
  foreach clock [all_clocks] {
    if {[catch {set_input_delay -max -1e6 -clock $clock $port} message]} {
      if {![string match "*reference pin*" $message]} {
        error $message
      }
      continue
    }
    set_input_delay -min 1e6 -clock $clock $port
    break
  }
  sta::set_input_delay_cmd [sta::get_port_pin_error port $port] rise_fall $input_clock rise NULL 0 0 all 1 0.0
}

# Worst setup and hold of one input edge against one clock edge, as
# write_timing_model takes them: data arrival less clock latency plus the
# check's own margin. Output ends are left out, because the model has no
# output delays.
proc path_checks {port edge clock clock_edge} {
  set worst {max {} min {}}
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
    } else {
      set value [sta::time_sta_ui [expr {$latency - $data + [$end margin]}]]
    }
    if {[dict get $worst $side] eq "" || $value > [dict get $worst $side]} {
      dict set worst $side $value
    }
  }
  return $worst
}

set inputs [lmap name [dict keys $arcs] {dict get $ports $name}]
set slews {0 10 20 40 80 160} ;# ps, as in the tile's views
set checks {}
foreach slew $slews {
  set_input_transition $slew $inputs
  dict for {clock names} $single {
    set period [get_property [get_clocks $clock] period]
    foreach name $names {
      set port [dict get $ports $name]
      foreach edge {rise fall} {
        dict lappend checks $name,$clock,setup_rising,$edge [expr {$period - [get_property $port slack_max_$edge]}]
        dict lappend checks $name,$clock,hold_rising,$edge [expr {-[get_property $port slack_min_$edge]}]
      }
    }
  }
  foreach name $multiple {
    set port [dict get $ports $name]
    set targets {}
    foreach pair [dict get $arcs $name] {
      lassign $pair clock type
      dict set targets [list $clock [lindex [split $type _] 1]] 1
    }
    foreach target [dict keys $targets] {
      lassign $target clock sense
      foreach edge {rise fall} {
        set worst [path_checks $port $edge [get_clocks $clock] [string map {rising rise falling fall} $sense]]
        dict lappend checks $name,$clock,setup_$sense,$edge [dict get $worst max]
        dict lappend checks $name,$clock,hold_$sense,$edge [dict get $worst min]
      }
    }
  }
}

# VIEW WITH THE DERATED CHECKS
set model [open $::env(HANDOFF_MODEL)]
set view [open $lib.tmp w]
puts $view "/* Written by flow/handoff/top_lib.tcl from $source at $corner. */"
set template 0
set pin ""
set related ""
set type ""
set shifts {}
while {[gets $model line] >= 0} {
  if {!$template && [regexp {^\s*cell \(} $line]} {
    puts $view "  lu_table_template(input_transition) \{"
    puts $view "    variable_1 : constrained_pin_transition;"
    puts $view "    index_1(\"[join $slews {, }]\");"
    puts $view "  \}"
    set template 1
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  }
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {timing_type : ((setup|hold)_(rising|falling));} $line -> type
  if {$type ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    gets $model line
    regexp {values\("([^"]+)"\)} $line -> scalar
    set values [dict get $checks $pin,$related,$type,$edge]
    if {"" in $values} {
      error "$type of $pin $edge against $related has no path at some slews: $values"
    }
    dict lappend shifts "[lindex [split $type _] 0] against $related" [expr {[lindex $values 0] - $scalar}]
    puts $view "$indent${edge}_constraint(input_transition) \{"
    puts $view "$indent  index_1(\"[join $slews {, }]\");"
    puts $view "$indent  values(\"[join [lmap value $values {format %.5f $value}] {, }]\");"
    continue
  }
  puts $view $line
}
close $model
close $view
file rename -force $lib.tmp $lib

dict for {label values} $shifts {
  set values [lsort -real $values]
  puts [format "views: %s %s, %d checks, derates add %.1f to %.1f ps (median %.1f) at slew 0" $corner $label \
    [llength $values] [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
}
