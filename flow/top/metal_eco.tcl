# Top metal-only ECO on the routed, filled block, in three steps that the make rules chain:
#   connect  the table's connections on the start database; touched nets listed with their M5 to M7 shapes
#   route    in a scratch copy read from DEF, only the new branches are routed, on M2 to M4
#   finish   the spliced DEF read back: database, netlist, extraction and the changed nets' timing
# Wire trimming and splicing are done on DEF text by flow/top/eco_wires.py between the steps.

set corners {SS FF}
source flow/top/setup.tcl
source flow/top/report.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "metal_eco: $name is not set"
  }
  return $default
}

set step [setting METAL_ECO_STEP]
set table_file [setting METAL_ECO_TABLE]
set result [setting METAL_ECO_RESULT $build_dir/metal_eco]

# The table: instance, master, pin, net, function
proc read_table {file} {
  set rows {}
  set handle [open $file]
  set header ""
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      if {[lrange $header 0 3] ne {instance master pin net}} {
        error "metal_eco: $file has the header '$line'"
      }
      continue
    }
    if {[llength $fields] < 4} {
      error "metal_eco: short line in $file: $line"
    }
    lappend rows [lrange $fields 0 4]
  }
  close $handle
  return $rows
}
set rows [read_table $table_file]
set block ""

# Wire shapes of a net: layer or via name, and the box, in DBU
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $via]
    } else {
      lappend shapes [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc upper_shape {shape} {
  lassign $shape kind name
  if {$kind eq "wire"} {
    return [regexp {^M[5-9]$} $name]
  }
  return [regexp -nocase {^via?([4-9])_?([5-9])} $name]
}

proc pin_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    lappend boxes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $boxes
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

if {$step eq "connect"} {
  read_db [setting METAL_ECO_START]
  set block [ord::get_db_block]

  # Every spare that the table names must still be unused: output open, inputs on its group's ties
  set spares {}
  foreach row $rows {
    lassign $row instance master pin net
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      error "metal_eco: no cell $instance"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "metal_eco: $instance is a [[$inst getMaster] getName], the table says $master"
    }
    if {[$inst findITerm $pin] eq "NULL"} {
      error "metal_eco: $instance has no pin $pin"
    }
    if {[string match spare_* $instance] && $instance ni $spares} {
      lappend spares $instance
    }
    if {![string match eco_* $net] && [$block findNet $net] eq "NULL"} {
      error "metal_eco: no net $net in the start database"
    }
  }
  foreach instance $spares {
    regexp {^spare_([a-z0-9]+)_} $instance -> group
    foreach iterm [[$block findInst $instance] getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        error "metal_eco: [pin_name $iterm] already drives [$net getName]"
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${group}_* [$net getName]])} {
        error "metal_eco: [pin_name $iterm] is not on its group's tie net"
      }
    }
  }

  # Connections, and for each net the pins that it loses, keeps and gains
  set touched {}
  foreach row $rows {
    lassign $row instance master pin net_name
    set iterm [[$block findInst $instance] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict lappend lost [$old getName] $iterm
      if {[$old getName] ni $touched} {
        lappend touched [$old getName]
      }
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    dict lappend gained $net_name $iterm
    if {$net_name ni $touched} {
      lappend touched $net_name
    }
  }

  # Shapes on the held layers before the change
  set upper {}
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $net] {
      if {[upper_shape $shape]} {
        lappend upper [list $name {*}[lrange $shape 1 5]]
      }
    }
  }

  foreach row $rows {
    lassign $row instance master pin net_name
    set iterm [[$block findInst $instance] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
  }

  set out [open $result.changes w]
  puts $out "# kind net instance/pin (layer box)..., in DBU: pins lost, kept and gained by each touched net"
  foreach name $touched {
    set net [$block findNet $name]
    set gained_pins [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
    if {[dict exists $lost $name]} {
      foreach iterm [dict get $lost $name] {
        puts $out "lost $name [pin_name $iterm] - [pin_boxes $iterm]"
      }
    }
    foreach iterm [$net getITerms] {
      set kind [expr {$iterm in $gained_pins ? "gained" : "kept"}]
      puts $out "$kind $name [pin_name $iterm] - [pin_boxes $iterm]"
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $out "kept $name [$bterm getName] - [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  close $out

  # Nets that the router takes: those that gain pins
  set out [open $result.route_nets w]
  puts $out "# nets that gain pins; only their new branches are routed"
  foreach name $touched {
    if {[dict exists $gained $name]} {
      puts $out $name
    }
  }
  close $out

  set out [open $result.upper.rpt w]
  puts $out "Shapes of the touched nets on M5 to M7 and the vias to them in the start database"
  puts $out "(the change keeps every one; the frozen check holds those layers)"
  puts $out ""
  puts $out [format "%-28s %-18s %s" net "layer or via" "box (DBU)"]
  foreach shape $upper {
    puts $out [format "%-28s %-18s %s" [lindex $shape 0] [lindex $shape 1] [lrange $shape 2 5]]
  }
  if {[llength $upper] == 0} {
    puts $out "none"
  }
  puts $out ""
  puts $out "[llength $touched] nets touched, [llength $spares] spares used: [join $spares {, }]"
  close $out

  write_def $result.connected.def
  puts "metal_eco: [llength $rows] connections, [llength $touched] nets touched, [llength $upper] upper shapes on them"
  exit
}

if {$step eq "route"} {
  read_def [setting METAL_ECO_TRIMMED]
  set block [ord::get_db_block]
  set route_nets {}
  set handle [open $result.route_nets]
  while {[gets $handle line] >= 0} {
    if {$line ne "" && ![string match "#*" $line]} {
      lappend route_nets $line
    }
  }
  close $handle
  set gained {}
  set handle [open $result.changes]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "gained"} {
      dict lappend gained [lindex $line 1] [lindex $line 2]
    }
  }
  close $handle

  # A net's wire becomes special shapes of the same net, which the router keeps and routes around.
  proc hold_wire {net} {
    set shapes [wire_shapes $net]
    if {[llength $shapes] == 0} {
      return $shapes
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      lassign $shape kind name x0 y0 x1 y1 via
      if {$kind eq "via"} {
        odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] NONE
      } else {
        set layer [[[ord::get_db] getTech] findLayer $name]
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
    return $shapes
  }

  # Track positions of a layer along one axis
  proc crossing_tracks {layer axis} {
    global track_cache
    if {![info exists track_cache($layer,$axis)]} {
      set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
      set track_cache($layer,$axis) [lsort -integer [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
    }
    return $track_cache($layer,$axis)
  }
  proc nearest_track {tracks low high target} {
    set best ""
    foreach track $tracks {
      if {$track < $low || $track > $high} {
        continue
      }
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    return $best
  }

  # Each net that keeps wire gets an anchor pin on the piece of its wire on M2 to M4 nearest to
  # its new pins, and its old pins go to a held net of their own, so that only the branch is routed.
  set anchors {}
  foreach name $route_nets {
    set net [$block findNet $name]
    set new_pins [dict get $gained $name]
    set shapes [hold_wire $net]
    if {[llength $shapes] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach pin $new_pins {
      set iterm [$block findITerm $pin]
      lassign [$iterm getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $new_pins]}]
    set y [expr {$sum_y / [llength $new_pins]}]
    set best ""
    foreach shape $shapes {
      lassign $shape kind layer x0 y0 x1 y1
      # The router reached no anchor on M4 in the trial (an open at the pin), so M4 is the last choice.
      if {$kind ne "wire" || ![regexp {^M[234]$} $layer]} {
        continue
      }
      set penalty [expr {$layer eq "M4" ? 1000000 : 0}]
      # The anchor sits on the piece's centre line where a track of the crossing layer meets it,
      # at the track nearest to the new pins, so that the router can reach it from either side.
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set half [expr {$width / 2}]
      set number [string range $layer 1 end]
      if {$x1 - $x0 > $y1 - $y0} {
        set tracks [crossing_tracks M[expr {$number + 1}] x]
        set py [expr {$y0 + $half}]
        set px [nearest_track $tracks [expr {$x0 + $half}] [expr {$x1 - $half}] $x]
      } else {
        set tracks [crossing_tracks M[expr {$number - 1}] y]
        set px [expr {$x0 + $half}]
        set py [nearest_track $tracks [expr {$y0 + $half}] [expr {$y1 - $half}] $y]
      }
      if {$px eq "" || $py eq ""} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance + $penalty < [lindex $best 0] + [lindex $best 5]} {
        set best [list $distance $layer $px $py $half $penalty]
      }
    }
    if {$best eq ""} {
      error "metal_eco: $name keeps no wire on M2 to M4 to branch from"
    }
    lassign $best distance layer px py half penalty
    set held [odb::dbNet_create $block ${name}__held]
    foreach iterm [$net getITerms] {
      if {[pin_name $iterm] ni $new_pins} {
        $iterm disconnect
        $iterm connect $held
      }
    }
    $held setSpecial
    set ax0 [expr {$px - $half}]
    set ax1 [expr {$px + $half}]
    set ay0 [expr {$py - $half}]
    set ay1 [expr {$py + $half}]
    set bterm [odb::dbBTerm_create $net ${name}__anchor]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $ax0 $ay0 $ax1 $ay1
    $bpin setPlacementStatus FIRM
    lappend anchors [list $name $layer $ax0 $ay0 $ax1 $ay1 $distance]
  }

  # Every other net is held as special shapes.
  set held_count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $route_nets} {
      continue
    }
    hold_wire $net
    $net setSpecial
    incr held_count
  }

  set out [open $result.anchors.rpt w]
  puts $out [format "%-28s %-6s %-34s %s" net layer "anchor box (DBU)" "distance to new pins (DBU)"]
  foreach anchor $anchors {
    lassign $anchor name layer ax0 ay0 ax1 ay1 distance
    puts $out [format "%-28s %-6s %-34s %d" $name $layer "$ax0 $ay0 $ax1 $ay1" $distance]
  }
  puts $out ""
  puts $out "$held_count nets held as special shapes, [llength $route_nets] routed"
  close $out

  set_routing_layers -signal M2-M4 -clock M2-M4
  global_route -congestion_report_file $result.congestion.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $result.route_drc.rpt -verbose 1
  # Markers between a kept wire and its own old pins, which the copy holds as two nets, are the
  # copy's own; the splice step keeps only those on the new wires and fails on any of them.
  write_def $result.routed.def
  exit
}

if {$step ne "finish"} {
  error "metal_eco: unknown step $step"
}

# The spliced DEF, timed as the finish step times the block. In shift mode the router's timer
# passes no clock edge through a clock gate whose test enable is held at 1, so the bank's
# registers go untimed there; a third mode holds the flops' SE pins at 1 instead of scan_en.
set shift_se_sdc $result.shift_se.sdc
set input [open $shift_sdc]
set text [read $input]
close $input
set held_line {set_case_analysis 1 [get_ports scan_en]}
if {[string first $held_line $text] < 0} {
  error "metal_eco: $shift_sdc holds scan_en otherwise than the ECO's timing expects"
}
set text [string map [list $held_line \
  {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input && name == SE"]}] $text]
set output [open $shift_se_sdc w]
puts -nonewline $output $text
close $output
lappend modes shift_se $shift_se_sdc

read_def [setting METAL_ECO_SPLICED]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_top_scenes
set_propagated_clock [all_clocks]
foretell_extraction $rcx_rules
set_routing_layers -signal M2-M7 -clock M4-M7
aim_at_signoff_by_tables

write_db $result.odb
set physical_cells [list $tap_cell]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $filler_cells {
      if {[string match $pattern [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $result.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $result.spef
read_spef $result.spef
reread_constraints $modes

# Setup and hold of the worst path through each changed cell's output and each moved pin
set points {}
foreach row $rows {
  lassign $row instance master pin net function
  set iterm [[$block findInst $instance] findITerm $pin]
  if {[$iterm isOutputSignal] || $function eq "moved" || $pin in {D SI}} {
    lappend points "$instance/$pin"
  }
}
set lines {}
lappend lines "mpic_top revision 1: worst paths through the changed cells and moved pins, extracted wires (ps)"
lappend lines "shift_se is shift mode with every flop's SE pin held at 1 in place of scan_en"
lappend lines ""
set scenes {}
foreach {mode sdc} $modes {
  foreach corner $corners {
    lappend scenes [string tolower ${mode}_$corner]
  }
}
lappend lines [format "%-44s %s" pin [join [lmap scene $scenes {format "%17s" $scene}] ""]]
lappend lines [format "%-44s %s" "" [join [lmap scene $scenes {format "%8s %8s" setup hold}] " "]]
set worst_hold {}
foreach point $points {
  set pin [sta::find_pin $point]
  if {$pin eq "NULL" || $pin eq ""} {
    error "metal_eco: no pin $point in the timing graph"
  }
  set cells {}
  foreach scene $scenes {
    foreach delay {max min} {
      set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene]
      if {[llength $paths] == 0} {
        lappend cells [format "%8s" -]
        continue
      }
      set slack [expr {[get_property [lindex $paths 0] slack]}]
      lappend cells [format "%8.1f" $slack]
      if {$delay eq "min" && [string match *_ff $scene] && ($worst_hold eq "" || $slack < [lindex $worst_hold 0])} {
        set worst_hold [list $slack $point $scene]
      }
    }
  }
  lappend lines [format "%-44s %s" $point [join $cells " "]]
}
lappend lines ""
lappend lines "worst hold at FF through the change: [lindex $worst_hold 0] ps at [lindex $worst_hold 1] in [lindex $worst_hold 2]"
set out [open $result.timing.rpt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
