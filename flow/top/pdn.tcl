# Top power grid: rails in the top's rows, M6 straps over the tiles' M5 straps, M7 supply pins in the channels

source flow/top/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster mpic_tile]
set tile_height [microns [$tile_master getHeight]]

# tile row, as the floorplan placed it
set tile_x {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  lassign [$inst getLocation] x y
  lappend tile_x [microns $x]
  set tile_bottom [microns $y]
}
set tile_x [lsort -real $tile_x]
set tile_pitch [expr {[lindex $tile_x 1] - [lindex $tile_x 0]}]
set channel [expr {$tile_pitch - [microns [$tile_master getWidth]]}]
set end_margin [lindex $tile_x 0]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps where the tile expects them
# The tile's crossing plan lists, in tile coordinates, the points where its M5 straps meet the top's
# M6 straps. Each net's straps repeat at the pitch of those points, centred on them. A VSS strap
# lies 0.384 um above its VDD strap, so the straps are 0.16 um wide, a width the layer allows. At
# 0.288 um the gap fell under the wide-metal spacing and the grid generator dropped all but two
# VSS straps. They run only at the tiles' height: in the band and the strip they would cover the
# rails' drops to M7.
set m6_width 0.16
set plan [open $tile_build/pdn_crossings.csv]
gets $plan
while {[gets $plan line] >= 0} {
  lassign [split $line ,] net layer x y
  dict set crossing_y $net $y 1
}
close $plan

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach net {VDD VSS} {
  set ys [lsort -real [dict keys [dict get $crossing_y $net]]]
  if {[lindex $ys end] > $tile_height} {
    error "pdn: the tile's crossing plan reaches [lindex $ys end] um, above the tile's height of $tile_height um"
  }
  set first [lindex $ys 0]
  set pitch [expr {[lindex $ys 1] - $first}]
  add_pdn_stripe -grid top -layer M6 -nets $net -width $m6_width -pitch $pitch \
    -offset [expr {$tile_bottom + $first}] -number_of_straps [llength $ys] -extend_to_boundary
  puts "pdn: $net M6 straps from [format %.3f [expr {$tile_bottom + $first}]] um every [format %.3f $pitch] um, [llength $ys] of them"
}

# M7 straps
# Two pairs stand in each channel and end margin. Over each tile three more pairs follow, at a
# quarter, a half and three quarters of the tile pitch from the channel's centre, so that an M7
# pair comes every 10.26 um. Fed only from the channels, the rails of the band and the strip
# dropped 3.2% and 3.5% of VDD at the middle of a tile (run G03, with the tiles drawing nothing),
# and each tile's M6 straps carried its current 17.5 um from the channel. The rails reach every
# pair by stacked vias, except in the band under the quarter pairs, where the stacks would stand
# on the stubs of the tile pins. The middle pair passes the band in the gap that the tile leaves
# in its south pins.
set m7_width 0.544
set m7_spacing 0.32
set pair_width [expr {2 * $m7_width + $m7_spacing}]
set first_channel_centre [expr {$end_margin - $channel / 2}]
set pair_centres {}
foreach shift {-1 1} {
  lappend pair_centres [expr {$first_channel_centre + $shift * ($pair_width + $m7_spacing) / 2}]
}
foreach quarter {1 2 3} {
  lappend pair_centres [expr {$first_channel_centre + $quarter * $tile_pitch / 4}]
}
foreach centre $pair_centres {
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $tile_pitch \
    -offset [expr {$centre - $pair_width / 2}] -starts_with POWER -extend_to_boundary -snap_to_grid
}
set band_top [expr {$tile_bottom - $row_height}]
set quarter_centres [list [expr {$first_channel_centre + $tile_pitch / 4}] \
  [expr {$first_channel_centre + 3 * $tile_pitch / 4}]]

add_pdn_connect -grid top -layers {M1 M2}
# The DRC deck wants 45 nm between V6 cuts, which the default via arrays break: run G03 found
# 9,625 such faults in the rails' stacks to M7, which had no cut pitch.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# tiles
# The tiles' M5 straps are their supply pins; the top's M6 straps drop onto them.
define_pdn_grid -macro -name tile_grid -cells mpic_tile -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid tile_grid -layers {M5 M6}

pdngen

# Stacked vias of the band under the quarter pairs, with their landing shapes
proc in_quarter_pair {x} {
  global quarter_centres tile_pitch pair_width
  foreach centre $quarter_centres {
    set offset [expr {fmod($x - $centre + 100 * $tile_pitch, $tile_pitch)}]
    if {$offset <= $pair_width / 2 + 0.1 || $offset >= $tile_pitch - $pair_width / 2 - 0.1} {
      return 1
    }
  }
  return 0
}
# Stacked vias of the rail below the strip's top rail beside a block pin of the north edge, with
# their landing shapes: the pins reach 0.216 um into the die, and these stacks left their wires no
# room (run T05: 39 router faults between such pins and VSS). The top rail keeps its stacks, its
# only way to M7.
set die_top [[$block getDieArea] yMax]
set north_pins {}
foreach bterm [$block getBTerms] {
  if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} continue
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[$pin_box yMax] >= $die_top - [dbu 0.3]} {
        lappend north_pins [list [microns [$pin_box xMin]] [microns [$pin_box xMax]]]
      }
    }
  }
}
proc beside_north_pin {x0 x1} {
  global north_pins
  foreach pin $north_pins {
    lassign $pin p0 p1
    if {$x0 < $p1 + 0.35 && $x1 > $p0 - 0.35} {
      return 1
    }
  }
  return 0
}

set removed 0
set removed_north 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      # a stack is its vias from M2 up and its landing shapes on M3 to M6; the rails' own M1 to
      # M2 via arrays run the whole width and stay
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M1"} continue
      } elseif {[lsearch {M3 M4 M5 M6} [[$box getTechLayer] getName]] < 0} {
        continue
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$y < $band_top + 0.05 && [in_quarter_pair $x]} {
        odb::dbSBox_destroy $box
        incr removed
      } elseif {[$box yMax] >= $die_top - [dbu 0.3] && [$box yMax] < $die_top - [dbu 0.1]
                && [beside_north_pin [microns [$box xMin]] [microns [$box xMax]]]} {
        odb::dbSBox_destroy $box
        incr removed_north
      }
    }
  }
}
puts "pdn: $removed shapes of the band's stacks under the quarter pairs removed"
puts "pdn: $removed_north shapes of stacks beside north pins removed"

# Stacks on the rails that lie on the outline
# The band's bottom VSS rail lies on y = 0 and the strip's top VDD rail on the die's top edge. The
# grid centres their stacks on the rail, so each stack, and the M7 strap and pin over its top via,
# reached 0.027 um past the outline (release 1.0: 129 straps). Each such stack moves inward as a
# whole, by its largest overhang, so that its layers keep the rectangles that the grid drew, and
# the M7 straps and pins end on the outline. The first via's M2 shape then stands beside the rail,
# so the rail's M2 widens inward to take it over the whole die width: M2 allows rectangles alone,
# and a landing under each via made a T with the rail (423 router faults in run T13).
proc via_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}
proc via_layer_box {via layer_name} {
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  error "pdn: via [$via getName] has no $layer_name shape"
}
proc stack_shape {box} {
  if {[$box isVia]} {
    return [expr {[[[via_of $box] getBottomLayer] getName] ne "M1"}]
  }
  return [expr {[[$box getTechLayer] getName] in {M3 M4 M5 M6}}]
}
set die_bottom [[$block getDieArea] yMin]
set tech [ord::get_db_tech]
set moved 0
set cut_straps 0
set widened_rails 0
foreach {edge net_name} {bottom VSS top VDD} {
  set net [$block findNet $net_name]
  set shift 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![stack_shape $box]} continue
      if {$edge eq "bottom" && [$box yMin] < $die_bottom} {
        set shift [expr {max($shift, $die_bottom - [$box yMin])}]
      } elseif {$edge eq "top" && [$box yMax] > $die_top} {
        set shift [expr {min($shift, $die_top - [$box yMax])}]
      }
    }
  }
  if {$shift == 0} {
    error "pdn: no stack reaches past the $edge edge on $net_name"
  }
  # a stack's shapes lie within its overhang of the edge
  set reach [expr {2 * abs($shift) + [dbu 0.01]}]
  set rail_edge {}
  foreach wire [$net getSWires] {
    set stack {}
    set rail {}
    foreach box [$wire getWires] {
      set near [expr {$edge eq "bottom" ? [$box yMin] < $die_bottom + $reach : [$box yMax] > $die_top - $reach}]
      if {[stack_shape $box] && $near} {
        lappend stack $box
      } elseif {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && ([$box yMin] < $die_bottom || [$box yMax] > $die_top)} {
        lappend stack $box
      } elseif {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && $near && [$box getDX] > [dbu 100]} {
        lappend rail $box
      }
    }
    foreach box $stack {
      set type [$box getWireShapeType]
      if {[$box isVia]} {
        set via [via_of $box]
        lassign [$box getViaXY] x y
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $via $x [expr {$y + $shift}] $type
        incr moved
        if {[[$via getBottomLayer] getName] eq "M2"} {
          lassign [via_layer_box $via M2] bx0 by0 bx1 by1
          lappend rail_edge [expr {$edge eq "bottom" ? $y + $shift + $by1 : $y + $shift + $by0}]
        }
      } else {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        odb::dbSBox_destroy $box
        if {[$layer getName] eq "M7"} {
          odb::dbSBox_create $wire $layer $x0 [expr {max($y0, $die_bottom)}] $x1 [expr {min($y1, $die_top)}] $type
          incr cut_straps
        } else {
          odb::dbSBox_create $wire $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}] $type
          incr moved
        }
      }
    }
    dict lappend rails_on_edge $edge {*}[lmap box $rail { list $wire $box }]
  }
  # the rail's M2, widened inward to the first vias' M2 shapes
  if {![llength $rail_edge]} {
    error "pdn: no M2 via moved on the $edge edge"
  }
  set inner [expr {$edge eq "bottom" ? [tcl::mathfunc::max {*}$rail_edge] : [tcl::mathfunc::min {*}$rail_edge]}]
  foreach pair [dict get $rails_on_edge $edge] {
    lassign $pair wire box
    set type [$box getWireShapeType]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbSBox_destroy $box
    if {$edge eq "bottom"} {
      odb::dbSBox_create $wire [$tech findLayer M2] $x0 $y0 $x1 [expr {max($y1, $inner)}] $type
    } else {
      odb::dbSBox_create $wire [$tech findLayer M2] $x0 [expr {min($y0, $inner)}] $x1 $y1 $type
    }
    incr widened_rails
  }
  puts "pdn: $edge edge, $net_name stacks moved [format %.3f [microns $shift]] um inward, rail M2 widened to\
    [format %.3f [microns $inner]] um"
}

# The supply pins follow the straps, cut back to the outline.
set cut_pins 0
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set past 0
    foreach box [$bpin getBoxes] {
      if {[$box yMin] < $die_bottom || [$box yMax] > $die_top} {
        incr past
      }
      lappend shapes [list [$box getTechLayer] [$box xMin] [expr {max([$box yMin], $die_bottom)}] \
        [$box xMax] [expr {min([$box yMax], $die_top)}]]
    }
    if {!$past} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
    incr cut_pins $past
  }
}
puts "pdn: $moved shapes of the outline rails' stacks moved inward, $widened_rails rails widened,\
  $cut_straps M7 straps and $cut_pins pin shapes cut back to the outline"

# Nothing of the grid above the rails may lie past the outline.
set outside 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box yMin] >= $die_bottom && [$box yMax] <= $die_top} continue
      if {[$box isVia]} {
        if {[[[via_of $box] getBottomLayer] getName] eq "M1"} continue
      } elseif {[[$box getTechLayer] getName] in {M1 M2}} {
        if {[$box yMin] >= $die_bottom - [dbu 0.009] && [$box yMax] <= $die_top + [dbu 0.009]} continue
      }
      incr outside
    }
  }
}
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] < $die_bottom || [$box yMax] > $die_top} {
        incr outside
      }
    }
  }
}
if {$outside} {
  error "pdn: $outside supply shapes lie past the outline"
}

# Stacks kept on each rail
# A rail's stack is its via from M2 up to M3 at an M7 strap of its net. Every rail of the strip and
# the tiles' edges keeps one at each strap of its net; the band's rails keep one at each strap but
# under the quarter pairs.
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      dict lappend straps $net_name [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
}
set rails {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [[[via_of $box] getBottomLayer] getName] ne "M2"} continue
      set y [microns [expr {round(([$box yMin] + [$box yMax]) / 2.0 / [dbu $row_height]) * [dbu $row_height]}]]
      dict lappend rails "$net_name [format %.3f $y]" [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}
set short_rails 0
set rail_lines {}
set rail_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rail_y [$box yMin] 1
  dict set rail_y [$box yMax] 1
}
foreach y_dbu [lsort -integer [dict keys $rail_y]] {
  set y [microns $y_dbu]
  set index [expr {round($y / $row_height)}]
  set net_name [expr {$index % 2 ? "VDD" : "VSS"}]
  set key "$net_name [format %.3f $y]"
  set stacks [expr {[dict exists $rails $key] ? [llength [dict get $rails $key]] : 0}]
  set expected 0
  foreach strap [dict get $straps $net_name] {
    lassign $strap x0 x1
    if {$y < $band_top + 0.05 && [in_quarter_pair [expr {($x0 + $x1) / 2}]]} continue
    incr expected
  }
  set where [expr {$y < $band_top + 0.05 ? "band" : "strip"}]
  lappend rail_lines [format "pdn: rail %-6s %-3s y = %8.3f um: %3d stacks of %3d" $where $net_name $y $stacks $expected]
  if {$stacks != $expected} {
    incr short_rails
  }
}
set report [open $build_dir/pdn_rails.rpt w]
puts $report "Stacks from M2 to M7 on each rail of the band and the strip"
foreach line $rail_lines {
  puts $line
  puts $report $line
}
close $report
if {$short_rails} {
  error "pdn: $short_rails rails lack stacks at M7 straps of their net"
}
puts "pdn: every rail of the band and the strip keeps its stacks ([llength $rail_lines] rails)"

save_stage 2_pdn
