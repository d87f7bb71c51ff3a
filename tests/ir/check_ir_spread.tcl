# Static drop of the top's grid with each tile's power spread over the cuts onto its pins.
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

proc read_text {path} {
  set file [open [need_file $path]]
  set text [read $file]
  close $file
  return $text
}

set odb [need_file $::env(IR_ODB)]
set power_file [need_file $::env(IR_POWER)]
set sources_text [read_text $::env(IR_SOURCES)]
set limits_text [read_text $::env(IR_LIMITS)]
set tile_text [read_text $::env(IR_TILE_REPORT)]
set rc_text [read_text $::env(IR_PLATFORM)/setRC.tcl]
set lef_text [read_text $::env(IR_TECH_LEF)]
set volts $::env(IR_VOLTS)
set nets $::env(IR_NETS)
set out $::env(IR_OUT)
file mkdir $out

if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} $limits_text -> limit_pct]} {
  fail "no ir_drop_pct in $::env(IR_LIMITS)"
}
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $tile_text -> tile_mw]} {
  fail "no power_mw figure in $::env(IR_TILE_REPORT)"
}

read_db $odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SHEET RESISTANCES
# The platform gives each metal in kilohms a micron at its minimum width and
# each cut in kilohms. M8, M9 and Pad have no entry there, so they take M7's.
set widths [dict create]
set layer ""
foreach line [split $lef_text "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*WIDTH ([0-9.]+) ;} $line -> width] && $layer ne "" && ![dict exists $widths $layer]} {
    dict set widths $layer $width
  }
}
set ohms [dict create]
foreach line [split $rc_text "\n"] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $line -> layer kilohms]} {
    if {![dict exists $widths $layer]} {
      fail "no width for $layer in $::env(IR_TECH_LEF)"
    }
    dict set ohms $layer [expr {$kilohms * 1000.0 * [dict get $widths $layer]}]
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $line -> layer kilohms]} {
    dict set ohms $layer [expr {$kilohms * 1000.0}]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $ohms $layer]} {
    fail "no resistance for $layer in $::env(IR_PLATFORM)/setRC.tcl"
  }
}
foreach layer {M8 M9 Pad} {
  dict set ohms $layer [dict get $ohms M7]
}
dict set ohms V9 [dict get $ohms V8]
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# SUPPLIES
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# CELL POWER
# The power report names instances without the netlist's escapes.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set file [open $power_file]
if {[gets $file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in $power_file"
}
set cells 0
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "unparsed line in $power_file: $line"
  }
  if {![dict exists $by_name [lindex $fields 0]]} {
    fail "[lindex $fields 0] of $power_file is not in $odb"
  }
  set inst [dict get $by_name [lindex $fields 0]]
  if {![[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] [lindex $fields 5]
    incr cells
  }
}
close $file
puts "ir: $cells cells with power from $power_file"

# TILE POWER
# Sign-off puts a hardened tile's current at the centre of each pin shape, so
# all of it enters the grid on the tile's centre line and runs along its
# 0.16 um M6 pin stripes to the nearest strap. The tile draws it over the full
# length of those stripes, so here each tile's power is shared equally by the
# top's V6 cuts onto its M6 pins, each taken by a sink cell on the cut.
read_liberty $::env(IR_SINK_LIB)
read_lef -library $::env(IR_SINK_LEF)
set sink [$db findMaster ir_sink]
if {$sink eq "NULL"} {
  fail "no ir_sink cell in $::env(IR_SINK_LEF)"
}
set tile_w [expr {$tile_mw / 1000.0}]
set cuts [dict create]
foreach net_name {VSS VDD_VEC} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M6"} {
        dict lappend cuts $net_name [$box getViaXY]
      }
    }
  }
}
set tiles 0
foreach tile [$block getInsts] {
  if {![[$tile getMaster] isBlock]} {
    continue
  }
  set bbox [$tile getBBox]
  foreach net_name {VSS VDD_VEC} pin {VSS VDD} {
    set mine {}
    foreach point [dict get $cuts $net_name] {
      lassign $point x y
      if {$x > [$bbox xMin] && $x < [$bbox xMax] && $y > [$bbox yMin] && $y < [$bbox yMax]} {
        lappend mine $point
      }
    }
    if {[llength $mine] == 0} {
      fail "no $net_name cut onto [$tile getName]"
    }
    set share [expr {$tile_w / [llength $mine]}]
    set index 0
    foreach point $mine {
      lassign $point x y
      set inst [odb::dbInst_create $block $sink ir_sink_[$tile getName]_${pin}_$index]
      $inst setLocation [expr {$x - [$sink getWidth] / 2}] [expr {$y - [$sink getHeight] / 2}]
      $inst setPlacementStatus FIRM
      [$inst findITerm $pin] connect [$block findNet $net_name]
      psm::set_inst_power $inst [sta::cmd_scene] $share
      incr index
    }
    puts "ir: [$tile getName] $net_name over $index cuts"
  }
  psm::set_inst_power $tile [sta::cmd_scene] 0.0
  incr tiles
}
if {$tiles != 8} {
  fail "$tiles tiles in $odb, 8 expected"
}

# FEED POINTS AND DROP
# The bumps' feed points become the net's only pins, and its own pins plain
# wires.
set report [open $out/ir_spread.txt w]
set failed 0
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  if {![regexp -line "^$net_name = \\\[(.*)\\\]\$" $sources_text -> listed]} {
    fail "no feed points for $net_name in $::env(IR_SOURCES)"
  }
  set points [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $listed]
  if {[llength $points] == 0} {
    fail "unparsed feed points for $net_name"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_source]
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {round(0.8 * $dbu)}]
  foreach {- layer x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

  set csv [open $out/$net_name.voltage.csv]
  gets $csv
  set nominal [expr {[$net getSigType] eq "GROUND" ? 0.0 : $volts}]
  set worst 0.0
  set where ""
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst - - x y volt
    if {![string is double -strict $volt]} {
      fail "unparsed line in $out/$net_name.voltage.csv: $line"
    }
    set drop [expr {abs($volt - $nominal)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $csv
  if {$where eq ""} {
    fail "no voltages for $net_name"
  }
  set pct [expr {100.0 * $worst / $volts}]
  set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set line [format "ir %s: %s, %.2f mV (%.2f%%, limit %.2f%%) at %s, %d feed points" \
    $net_name $verdict [expr {1000.0 * $worst}] $pct $limit_pct $where [expr {[llength $points] / 4}]]
  puts $line
  puts $report $line
}
close $report
if {$failed > 0} {
  puts "ERROR ir: $failed nets over the limit"
  exit 1
}
puts "ir: every net within $limit_pct%"
