source [file dirname [info script]]/setup.tcl

read_db $build/4_pins.odb
set block [ord::get_db_block]

# SUPPLY NETS
# Each tile's VDD pin is on VDD_VEC, as are the lane band's cells. The first
# rule that matches a pin wins, so the tiles' rule comes first.
add_global_connection -net VDD_VEC -inst_pattern {u_tile_\d} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# add_global_connection -region leaves a region's cells on the first rule's
# supply, so the band's cells are moved to VDD_VEC here and counted.
set band_top [[lindex [[$block findRegion lane_band] getBoundaries] 0] yMax]
set vdd_vec [$block findNet VDD_VEC]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [lindex [$inst getLocation] 1] >= $band_top} {
    continue
  }
  [$inst findITerm VDD] connect $vdd_vec
  incr moved
}
puts "pdn: $moved lane band cells on VDD_VEC"

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_VEC
set_voltage_domain -name LANE -region lane_band -power VDD_VEC -ground VSS

# STRIP AND CHANNELS
# M7 straps stand over the tiles' own M5 strap columns, where the tiles leave
# no memory pin, and alternate VDD and VSS.
set dbu [$block getDbUnitsPerMicron]
set tile_x [expr {[lindex [[$block findInst u_tile_0] getLocation] 0] / double($dbu)}]
set file [open $::env(TOP_TILE_STRAPS)]
set straps [read $file]
close $file
set column [dict get $straps centre_um]
set m7_pitch [dict get $straps pitch_um]
set m7_width $::env(TOP_M7_WIDTH)
set m7_offset [expr {fmod($tile_x + $column, 2 * $m7_pitch) - $m7_width / 2.0}]

set m8_pitch [expr {2 * ($::env(TOP_M8_WIDTH) + $::env(TOP_M8_SPACING))}]
set m9_pitch [expr {2 * ($::env(TOP_M9_WIDTH) + $::env(TOP_M9_SPACING))}]

define_pdn_grid -name strip -voltage_domains CORE
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch [expr {2 * $m7_pitch}] -offset $m7_offset -nets {VDD VSS}
add_pdn_stripe -grid strip -layer M8 -width $::env(TOP_M8_WIDTH) -spacing $::env(TOP_M8_SPACING) \
  -pitch $m8_pitch -offset 0 -nets {VDD VSS}
add_pdn_stripe -grid strip -layer M9 -width $::env(TOP_M9_WIDTH) -spacing $::env(TOP_M9_SPACING) \
  -pitch $m9_pitch -offset 0 -nets {VDD VSS}
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M7}
add_pdn_connect -grid strip -layers {M7 M8}
# The kit's V8 spacing fails at pdngen's own cut pitch.
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# TILE ROW
# The tiles' grid reaches down to the lane band, whose M7 straps meet its own,
# and across the empty channels, which joins VDD_VEC into one piece.
set tile_y [expr {[lindex [[$block findInst u_tile_0] getLocation] 1] / double($dbu)}]
set tile_pitch [expr {([lindex [[$block findInst u_tile_1] getLocation] 0] \
  - [lindex [[$block findInst u_tile_0] getLocation] 0]) / double($dbu)}]
set half_channel [expr {($tile_pitch - [[[$block findInst u_tile_0] getMaster] getWidth] / double($dbu)) / 2.0}]
# Neighbouring tile grids overlap by 2 um in each channel, as abutting straps
# do not count as connected.
set reach [expr {$half_channel + 1.0}]
set m7_tile_pitch $::env(TOP_M7_TILE_PITCH)
set m7_tile_width $::env(TOP_M7_TILE_WIDTH)
set m7_tile_spacing [expr {$m7_tile_pitch / 2.0 - $m7_tile_width}]
# One grid a tile, so that each tile's M9 straps stand in line with the
# strip's and VSS joins across, whatever the tile pitch.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getName]
  }
}
# The end tiles' grids reach the die's sides, under the end bumps.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set tile_width [expr {[[[$block findInst u_tile_0] getMaster] getWidth] / double($dbu)}]
set tiles [lsort $tiles]
foreach tile $tiles {
  set x [expr {[lindex [[$block findInst $tile] getLocation] 0] / double($dbu)}]
  set m9_offset [expr {fmod($m9_pitch - fmod($x, $m9_pitch), $m9_pitch)}]
  set left [expr {$tile eq [lindex $tiles 0] ? $x : $reach}]
  set right [expr {$tile eq [lindex $tiles end] ? $die_width - $x - $tile_width : $reach}]
  define_pdn_grid -name $tile -macro -instances $tile -voltage_domains CORE -grid_over_boundary \
    -halo [list $left [expr {$tile_y - $band_top / double($dbu)}] $right 0]
  add_pdn_stripe -grid $tile -layer M7 -width $m7_tile_width -spacing $m7_tile_spacing \
    -pitch $m7_tile_pitch -offset 0 -nets {VDD_VEC VSS}
  add_pdn_stripe -grid $tile -layer M8 -width $::env(TOP_M8_WIDTH) -spacing $::env(TOP_M8_SPACING) \
    -pitch $m8_pitch -offset 0 -nets {VDD_VEC VSS}
  add_pdn_stripe -grid $tile -layer M9 -width $::env(TOP_M9_WIDTH) -spacing $::env(TOP_M9_SPACING) \
    -pitch $m9_pitch -offset $m9_offset -nets {VDD_VEC VSS}
  # The kit's V6 spacing fails at pdngen's own cut pitch.
  add_pdn_connect -grid $tile -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $tile -layers {M7 M8}
  add_pdn_connect -grid $tile -layers {M8 M9} -cut_pitch 0.114
}

# LANE BAND
define_pdn_grid -name lane -voltage_domains LANE
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M7 -width $m7_tile_width -spacing $m7_tile_spacing \
  -pitch $m7_tile_pitch -offset [expr {fmod($tile_x, $m7_tile_pitch)}] -starts_with POWER
add_pdn_connect -grid lane -layers {M1 M2}
# The kit's V6 spacing fails at pdngen's own cut pitch, in the stacks too.
add_pdn_connect -grid lane -layers {M2 M7} -cut_pitch 0.078

pdngen

# The strip's grid also draws its M8 and M9 straps over the lane band, where
# VDD has nothing to feed. Those VDD pieces are removed.
set tile_bottom [lindex [[$block findInst u_tile_0] getLocation] 1]
set band_shapes {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box yMax] <= $tile_bottom} {
      lappend band_shapes $box
    }
  }
}
foreach box $band_shapes {
  odb::dbSBox_destroy $box
}
set band_pins {}
foreach pin [[$block findBTerm VDD] getBPins] {
  foreach box [$pin getBoxes] {
    if {[$box yMax] <= $tile_bottom} {
      lappend band_pins $box
    }
  }
}
foreach box $band_pins {
  odb::dbBox_destroy $box
}
puts "pdn: [llength $band_shapes] VDD shapes removed from the lane band"

# BRIDGES
# pdngen ends each tile's grid at the tile's own edges and trims the band's M7
# straps short of it. Straps of one net that stop in line with each other are
# joined here across the channels (M8), onto the band (M7) and up to the strip
# (M9), which makes VDD_VEC and VSS one piece each.
proc bridge_gaps {layer_name vertical max_gap} {
  global block dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set overlap [expr {int(0.1 * $dbu)}]
  set count 0
  foreach net_name {VDD_VEC VSS} {
    set lines [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$vertical} {
          dict lappend lines [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax] $swire]
        } else {
          dict lappend lines [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax] $swire]
        }
      }
    }
    dict for {across spans} $lines {
      lassign $across low high
      set spans [lsort -integer -index 0 $spans]
      for {set i 1} {$i < [llength $spans]} {incr i} {
        lassign [lindex $spans [expr {$i - 1}]] - end swire
        set start [lindex $spans $i 0]
        if {$start <= $end || $start - $end > $max_gap * $dbu} {
          continue
        }
        if {$vertical} {
          odb::dbSBox_create $swire $layer $low [expr {$end - $overlap}] $high [expr {$start + $overlap}] STRIPE
        } else {
          odb::dbSBox_create $swire $layer [expr {$end - $overlap}] $low [expr {$start + $overlap}] $high STRIPE
        }
        incr count
      }
    }
  }
  return $count
}

puts "pdn: [bridge_gaps M8 0 10.0] M8 bridges across the channels"
puts "pdn: [bridge_gaps M7 1 2.0] M7 bridges from the lane band to the tile row"
puts "pdn: [bridge_gaps M9 1 2.0] M9 bridges from the tile row to the strip"

write_db $build/5_pdn.odb.tmp

# Every supply net must be one piece from its bumps down to the rails.
foreach net {VDD VDD_VEC VSS} {
  file delete $build/reports/pdn_$net.rpt
  check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt
}
puts "pdn: VDD, VDD_VEC and VSS each in one piece"
