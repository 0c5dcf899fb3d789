# Floorplan and scan checks of a placed tile or block

# targets of the specification
set tile_utilization_pct 58.0
set utilization_tolerance_pct 2.0
set outline_ratio 4.5
set outline_ratio_tolerance 0.10
set channel_max_um 10.0
set tile_pitch_um 0.432
set tile_height_pitch_um 0.54
set south_pin_layers {M3 M5}
set tile_count 16
array set top_routing_layer {mpic_tile M5 mpic_top M7}

set passed 0
set failed 0

proc result {name ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $text"
  } else {
    incr ::failed
    puts "FAIL $name: $text"
  }
}

proc some {items} {
  if {[llength $items] <= 4} {
    return [join $items ", "]
  }
  return "[join [lrange $items 0 3] {, }] and [expr {[llength $items] - 4}] more"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu}]
}

# design
source [file join [file dirname [info script]] read_design.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if {![info exists top_routing_layer($design)]} {
  puts "FAIL design: $design is neither mpic_tile nor mpic_top"
  exit 2
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $design, die [um [$die dx]] x [um [$die dy]] um"

# pin sides and south pin layers
set misplaced {}
set wrong_layer {}
set unplaced {}
set pin_places {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {$boxes eq {}} {
    lappend unplaced $name
    dict set pin_places $name {}
    continue
  }
  set box [lindex $boxes 0]
  set wanted [expr {[regexp {^(ffe|mlse)_} $name] ? "south" : "north"}]
  set side inside
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side)"
  }
  set layer [[$box getTechLayer] getName]
  if {$wanted eq "south" && $layer ni $south_pin_layers} {
    lappend wrong_layer "$name ($layer)"
  }
  dict set pin_places $name [list [string toupper [string index $side 0]] $layer \
    [expr {([$box xMin] + [$box xMax]) / 2.0}]]
}
result pins/placed [expr {$unplaced eq {}}] \
  [expr {$unplaced eq {} ? "all $signal_pins signal pins have a shape" : "no shape: [some $unplaced]"}]
result pins/sides [expr {$misplaced eq {}}] \
  [expr {$misplaced eq {} ? "samples and results on the south edge, the rest on the north edge" : "wrong edge: [some $misplaced]"}]
result pins/south_layers [expr {$wrong_layer eq {}}] \
  [expr {$wrong_layer eq {} ? "south pins on [join $south_pin_layers { and }]" : "wrong layer: [some $wrong_layer]"}]

# pin-order file against the routed pins
# The file lists signal pins only: the supply pins are the M7 straps, which
# have no single position.
if {[info exists ::env(CHECK_PIN_ORDER)]} {
  set order_file $::env(CHECK_PIN_ORDER)
  set listed {}
  set unread {}
  if {![file readable $order_file]} {
    lappend unread "no file $order_file"
  } else {
    set stream [open $order_file]
    gets $stream header
    if {[lrange [split $header ,] 0 3] ne {port edge layer x_um}} {
      lappend unread "header '$header'"
    }
    set line_number 1
    while {[gets $stream line] >= 0} {
      incr line_number
      lassign [split $line ,] port edge layer x
      if {$port eq "" || $edge ni {N S E W} || $layer eq "" || ![string is double -strict $x]} {
        lappend unread "line $line_number"
      } elseif {[dict exists $listed $port]} {
        lappend unread "line $line_number repeats $port"
      } else {
        dict set listed $port [list $edge $layer [expr {$x * $dbu}]]
      }
    }
    close $stream
  }
  set differ {}
  set unlisted {}
  set matched 0
  dict for {name place} $pin_places {
    if {![dict exists $listed $name]} {
      lappend unlisted $name
      continue
    }
    lassign [dict get $listed $name] edge layer x
    if {$place eq {}} {
      lappend differ "$name (no shape)"
      continue
    }
    lassign $place block_edge block_layer block_x
    if {$block_edge ne $edge || $block_layer ne $layer || abs($block_x - $x) > 0.25} {
      lappend differ [format "%s at %s %s %.4f, listed at %s %s %.4f" \
        $name $block_edge $block_layer [um $block_x] $edge $layer [um $x]]
    } else {
      incr matched
    }
  }
  set absent [lmap name [dict keys $listed] {
    if {[dict exists $pin_places $name]} continue
    set name
  }]
  set faults {}
  if {$unread ne {}} {
    lappend faults "unread: [some $unread]"
  }
  if {$differ ne {}} {
    lappend faults "[llength $differ] differ: [some $differ]"
  }
  if {$unlisted ne {}} {
    lappend faults "[llength $unlisted] not in the file: [some $unlisted]"
  }
  if {$absent ne {}} {
    lappend faults "[llength $absent] not in $design: [some $absent]"
  }
  result pins/order [expr {$faults eq {} && $matched > 0}] \
    [expr {$faults eq {} ? "$matched signal pins match [file tail $order_file] by edge, layer and x" : [join $faults {; }]}]
}

# south pins against the interface of an earlier release
# The FFE and the MLSE abut the south edge at these pins, so the routed block
# must keep every one at the listed layer and x.
if {[info exists ::env(CHECK_SOUTH_PINS)]} {
  set interface_file $::env(CHECK_SOUTH_PINS)
  set interface {}
  set unread {}
  if {![file readable $interface_file]} {
    lappend unread "no file $interface_file"
  } else {
    set stream [open $interface_file]
    set line_number 0
    set header_seen 0
    while {[gets $stream line] >= 0} {
      incr line_number
      if {[string index $line 0] eq "#" || $line eq ""} continue
      if {!$header_seen} {
        if {$line ne "port,layer,x_um"} {
          lappend unread "header '$line'"
        }
        set header_seen 1
        continue
      }
      lassign [split $line ,] port layer x
      if {$port eq "" || $layer eq "" || ![string is double -strict $x]} {
        lappend unread "line $line_number"
      } elseif {[dict exists $interface $port]} {
        lappend unread "line $line_number repeats $port"
      } else {
        dict set interface $port [list $layer [expr {round($x * $dbu)}]]
      }
    }
    close $stream
  }
  set moved {}
  set kept 0
  dict for {port place} $interface {
    lassign $place layer x
    if {![dict exists $pin_places $port] || [dict get $pin_places $port] eq {}} {
      lappend moved "$port (absent)"
      continue
    }
    lassign [dict get $pin_places $port] block_edge block_layer block_x
    if {$block_edge ne "S" || $block_layer ne $layer || abs($block_x - $x) > 0.5} {
      lappend moved [format "%s at %s %s %.4f, was %s %.4f" $port $block_edge $block_layer [um $block_x] $layer [um $x]]
    } else {
      incr kept
    }
  }
  set added {}
  dict for {name place} $pin_places {
    if {$place ne {} && [lindex $place 0] eq "S" && ![dict exists $interface $name]} {
      lappend added $name
    }
  }
  set faults {}
  if {$unread ne {}} {
    lappend faults "unread: [some $unread]"
  }
  if {$moved ne {}} {
    lappend faults "[llength $moved] moved: [some $moved]"
  }
  if {$added ne {}} {
    lappend faults "[llength $added] new south pins: [some $added]"
  }
  result pins/south_interface [expr {$faults eq {} && $kept > 0}] \
    [expr {$faults eq {} ? "$kept south pins where [file tail $interface_file] has them" : [join $faults {; }]}]
}

# routing layers of the flow's settings
set highest $top_routing_layer($design)
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set levels {}
foreach {variable getter} {MIN_ROUTING_LAYER getMinRoutingLayer MAX_ROUTING_LAYER getMaxRoutingLayer} {
  if {[info exists ::env($variable)]} {
    lappend levels [[$tech findLayer $::env($variable)] getRoutingLevel]
  } elseif {[$block $getter] > 0} {
    lappend levels [$block $getter]
  } else {
    lappend levels {}
  }
}
lassign $levels low high
if {$low eq {} || $high eq {}} {
  result routing/settings 0 "neither MIN_ROUTING_LAYER and MAX_ROUTING_LAYER nor the database give the routing layers"
} else {
  set low_name [[$tech findRoutingLayer $low] getName]
  set high_name [[$tech findRoutingLayer $high] getName]
  result routing/settings [expr {$high == $highest_level && $low >= 1 && $low <= $high}] \
    "signals route on $low_name to $high_name (allowed M1 to $highest)"
}
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $highest_level} {
        lappend above "[$bterm getName] ([$layer getName])"
      }
    }
  }
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set blocks [$inst getMaster] 1
  }
}
set tile_level [[$tech findLayer $top_routing_layer(mpic_tile)] getRoutingLevel]
foreach master [dict keys $blocks] {
  set shapes [lmap box [$master getObstructions] {list obstruction $box}]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] $box]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape what box
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $tile_level} {
      lappend above "[$master getName] $what ([$layer getName])"
    }
  }
}
result routing/pins [expr {$above eq {}}] \
  [expr {$above eq {} ? "no pin above $highest, and no tile pin or obstruction above $top_routing_layer(mpic_tile)" : "too high: [some [lsort -unique $above]]"}]

# tile outline and utilization
if {$design eq "mpic_tile"} {
  set pitch [expr {round($tile_pitch_um * $dbu)}]
  set height_pitch [expr {round($tile_height_pitch_um * $dbu)}]
  result tile/outline [expr {[$die dx] % $pitch == 0 && [$die dy] % $height_pitch == 0}] \
    "[um [$die dx]] x [um [$die dy]] um (width a multiple of $tile_pitch_um, height of $tile_height_pitch_um)"

  # The start utilization counts the cells of the synthesized netlist and the taps, as
  # placed. Port buffers and repair buffers that the layout adds later are left out,
  # and so is fill.
  # Each build names its own netlist, since the builds' tiles differ in size
  set netlist [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : ""}]
  if {$netlist eq ""} {
    result tile/utilization 0 "CHECK_SYNTH names no synthesized netlist of the tile"
  } elseif {![file readable $netlist]} {
    result tile/utilization 0 "no synthesized netlist $netlist to tell the start cells from those that the layout added"
  } else {
    set synthesized {}
    set stream [open $netlist]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*\w+_ASAP7_75t_\w+\s+\\?(\S+)\s*\(} $line -> name]} {
        dict set synthesized [plain $name] 1
      }
    }
    close $stream

    set start_area 0.0
    set placed_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set type [$master getType]
      if {$type eq "CORE_SPACER"} {
        continue
      }
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      set placed_area [expr {$placed_area + $area}]
      if {$type eq "CORE_WELLTAP" || [dict exists $synthesized [plain [$inst getName]]]} {
        set start_area [expr {$start_area + $area}]
      }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set start [expr {100.0 * $start_area / $core_area}]
    set placed [expr {100.0 * $placed_area / $core_area}]
    result tile/utilization [expr {abs($start - $tile_utilization_pct) <= $utilization_tolerance_pct}] \
      [format "%.1f%% of the core at the start (target %.0f%%, within %.0f points), %.1f%% as placed" \
        $start $tile_utilization_pct $utilization_tolerance_pct $placed]
  }
}

# tiles, channels and south pins of the block
proc tile_index {name} {
  set name [plain $name]
  if {[regexp {g_lane\[(\d+)\]\.g_tile\[(\d+)\]\.u_tile$} $name -> lane tile]
      || [regexp {^u_tile_l(\d+)_t(\d+)$} $name -> lane tile]} {
    return [expr {$lane * 4 + $tile}]
  }
  return {}
}

proc pin_shape {iterm_or_bterm} {
  if {[string match *dbBTerm* $iterm_or_bterm]} {
    foreach bpin [$iterm_or_bterm getBPins] {
      foreach box [$bpin getBoxes] {
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName]]
      }
    }
    return {}
  }
  set box [$iterm_or_bterm getBBox]
  set layer {}
  foreach mpin [[$iterm_or_bterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL"} {
        set layer [[$shape getTechLayer] getName]
        break
      }
    }
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
}

if {$design eq "mpic_top"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result top/outline_ratio [expr {abs($ratio / $outline_ratio - 1.0) <= $outline_ratio_tolerance}] \
    [format "%.3f to 1 (about %.1f to 1, within %.0f%%)" $ratio $outline_ratio [expr {100 * $outline_ratio_tolerance}]]

  set tiles {}
  set unnamed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mpic_tile"} {
      continue
    }
    set index [tile_index [$inst getName]]
    if {$index eq {}} {
      lappend unnamed [plain [$inst getName]]
    } else {
      set tile($index) $inst
      lappend tiles $inst
    }
  }
  result top/tiles [expr {[array size tile] == $tile_count && $unnamed eq {}}] \
    "[array size tile] of $tile_count tiles found by name[expr {$unnamed eq {} ? {} : ", unknown: [some $unnamed]"}]"

  # orientation and grid
  set pitch [expr {round($tile_pitch_um * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set off_grid {}
  foreach inst $tiles {
    lassign [$inst getOrigin] x y
    if {[$inst getOrient] ne "R0" || ($x - [$die xMin]) % $pitch != 0 || ($y - [$die yMin]) % $row_height != 0} {
      lappend off_grid "[plain [$inst getName]] ([$inst getOrient] at [um $x] [um $y])"
    }
  }
  result top/tile_grid [expr {$off_grid eq {}}] \
    [expr {$off_grid eq {} ? "every tile in R0, x on the $tile_pitch_um um grid, y on a row" : "off: [some $off_grid]"}]

  # order and channels, west to east
  set order [lsort -integer [array names tile]]
  set west_to_east [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
  set in_order 1
  foreach index $order inst $west_to_east {
    if {$index eq {} || $tile($index) ne $inst} {
      set in_order 0
    }
  }
  result top/tile_order $in_order "lane 0 tile 0 at the west end, then by lane and tile"

  set channels {}
  set wide {}
  set crowded {}
  foreach left [lrange $west_to_east 0 end-1] right [lrange $west_to_east 1 end] {
    set a [$left getBBox]
    set b [$right getBBox]
    set width [expr {[$b xMin] - [$a xMax]}]
    lappend channels [um $width]
    if {$width < 0 || $width > round($channel_max_um * $dbu)} {
      lappend wide "[plain [$left getName]] to [plain [$right getName]] ([um $width] um)"
    }
    set low [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < [$b xMin] && [$box xMax] > [$a xMax] && [$box yMin] < $high && [$box yMax] > $low} {
        lappend crowded "row [$row getName] between [plain [$left getName]] and [plain [$right getName]]"
      }
    }
  }
  set widths [lsort -real -unique $channels]
  result top/channel_width [expr {$wide eq {}}] \
    [expr {$wide eq {} ? "[llength $channels] channels of [join $widths {, }] um (at most $channel_max_um)" : "too wide: [some $wide]"}]
  result top/channel_rows [expr {$crowded eq {}}] \
    [expr {$crowded eq {} ? "no rows in the channels" : [some $crowded]}]

  # each south pin straight under the tile pin it serves
  set apart {}
  set matched 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(ffe|mlse)_valid_l(\d+)$} $name -> kind lane]} {
      set index [expr {$lane * 4}]
      set pin ${kind}_valid
    } elseif {[regexp {^(ffe_sample|mlse_sample|mlse_decision)_l(\d+)\[(\d+)\]$} $name -> bus lane bit]} {
      set width [expr {$bus eq "mlse_decision" ? 2 : 8}]
      set symbol [expr {$bit / $width}]
      set index [expr {$lane * 4 + $symbol / 25}]
      set pin "$bus\[[expr {($symbol % 25) * $width + $bit % $width}]\]"
    } else {
      continue
    }
    if {![info exists tile($index)]} {
      lappend apart "$name (no tile $index)"
      continue
    }
    set iterm [$tile($index) findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend apart "$name (tile has no $pin)"
      continue
    }
    lassign [pin_shape $bterm] block_x block_layer
    lassign [pin_shape $iterm] tile_x tile_layer
    if {$block_x ne $tile_x || $block_layer ne $tile_layer} {
      lappend apart "$name at [um $block_x] on $block_layer, $pin at [um $tile_x] on $tile_layer"
    } else {
      incr matched
    }
  }
  result top/south_stubs [expr {$apart eq {} && $matched > 0}] \
    [expr {$apart eq {} ? "$matched south pins share x and layer with their tile pins" : "apart: [some $apart]"}]

  # the tile's drop is judged with feeds where its M5 straps cross the top's
  # M6 straps, so every such crossing must meet an M6 strap of the same net
  if {![info exists ::env(CHECK_CROSSINGS)]} {
    result top/supply_crossings 0 "CHECK_CROSSINGS names no crossing list of the tile"
  } else {
    set points {}
    set file [open $::env(CHECK_CROSSINGS)]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line ,] net layer x y
      lappend points [list $net [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
    close $file
    set straps {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
            lappend straps [list [$net getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
    }
    set unfed {}
    set fed 0
    foreach inst $tiles {
      lassign [$inst getOrigin] origin_x origin_y
      foreach point $points {
        lassign $point net x y
        set x [expr {$x + $origin_x}]
        set y [expr {$y + $origin_y}]
        set hit 0
        foreach strap $straps {
          lassign $strap strap_net x0 y0 x1 y1
          if {$strap_net eq $net && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set hit 1
            break
          }
        }
        if {$hit} {
          incr fed
        } else {
          lappend unfed "$net at [um $x] [um $y] ([plain [$inst getName]])"
        }
      }
    }
    result top/supply_crossings [expr {$unfed eq {} && $fed > 0}] \
      [expr {$unfed eq {} ? "$fed tile supply crossings each meet an M6 strap of their net" : "[llength $unfed] crossings without an M6 strap: [some $unfed]"}]
  }
}

# scan chains
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc output_net {inst {pin {}}} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ($pin eq {} || [[$iterm getMTerm] getName] eq $pin)} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# scan_en, or a net that repair buffered from it, whatever its name
proc is_enable_net {net} {
  return [expr {$net ne "NULL" && ([regexp {^scan_en} [$net getName]] || [clock_root $net] eq "scan_en")}]
}

# an AND gate that holds a chain's end low in functional mode, by scan_en
proc is_scan_gate {inst} {
  if {![regexp {^AND2} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_enable_net [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# the scan inputs that a net reaches through buffers, inverters and scan gates
proc scan_sinks {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {$todo ne {}} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $master]} {
        lappend todo [output_net $inst]
      } elseif {[is_scan_gate $inst] && ![is_enable_net $net]} {
        lappend todo [output_net $inst]
      } elseif {[is_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> segment]} {
        lappend found [list tile $inst $segment]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend found [list port $chain]
      }
    }
  }
  return $found
}

# the port that a clock pin traces back to, through buffers, inverters and clock gates
proc clock_root {net} {
  if {[info exists ::root($net)]} {
    return $::root($net)
  }
  set found "[plain [$net getName]] (no driver)"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set found "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    foreach pin [$inst getITerms] {
      set input [[$pin getMTerm] getName]
      if {([is_buffer $master] && [$pin isInputSignal]) || ([regexp {^ICG} [$master getName]] && $input eq "CLK")} {
        set found [clock_root [$pin getNet]]
      }
    }
  }
  set ::root($net) $found
  return $found
}

proc element_clock {element} {
  lassign $element kind inst
  set pin [expr {$kind eq "flop" ? "CLK" : "clk_core"}]
  set net [[$inst findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "none" : [clock_root $net]}]
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]
# Spare flops stay off the chains until a change uses them. The spares that
# CHECK_ECO_TABLE names are logic like any other cell.
set eco_spares {}
if {[info exists ::env(CHECK_ECO_TABLE)] && $::env(CHECK_ECO_TABLE) ne ""} {
  source [file join [file dirname [info script]] eco_table.tcl]
  if {[catch {eco_used_spares [read_eco_table $::env(CHECK_ECO_TABLE)]} eco_spares]} {
    puts "FAIL eco/table: $eco_spares"
    puts "FLOORPLAN FAIL $design: no table to judge the scan items by"
    exit 2
  }
  puts "NOTE scan: spares of [file tail $::env(CHECK_ECO_TABLE)] counted as logic: [expr {[dict size $eco_spares] ? [some [dict keys $eco_spares]] : "none"}]"
}
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]] && (![string match spare_* [$inst getName]] || [dict exists $eco_spares [$inst getName]])} {
    lappend flops $inst
  }
}

set broken {}
set open {}
set mixed {}
set late_sync {}
set wrong_tiles {}
set on_chain {}
set chained_flops 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set state open
  while {1} {
    set sinks [expr {$net eq "NULL" ? {} : [scan_sinks $net]}]
    if {[llength $sinks] == 0} {
      if {$elements ne {}} {
        set state "stops after [llength $elements] elements"
      }
      break
    }
    if {[llength $sinks] > 1} {
      set state "forks after [llength $elements] elements"
      break
    }
    set sink [lindex $sinks 0]
    lassign $sink kind inst segment
    if {$kind eq "port"} {
      set state [expr {$inst == $chain ? "complete" : "ends at scan_out\[$inst\]"}]
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $on_chain $inst]} {
        set state "loops at [plain [$inst getName]]"
        break
      }
      dict set on_chain $inst $chain
      incr chained_flops
      set net [output_net $inst]
    } else {
      set net [[$inst findITerm "scan_out\[$segment\]"] getNet]
    }
    lappend elements $sink
  }
  if {$state eq "open"} {
    lappend open $chain
    continue
  }
  if {$state ne "complete"} {
    lappend broken "chain $chain $state"
    continue
  }

  set clocks [lsort -unique [lmap element $elements {element_clock $element}]]
  if {[llength $clocks] > 1} {
    lappend mixed "chain $chain ([join $clocks {, }])"
  }
  lassign [lindex $elements end] kind inst
  if {$kind eq "flop" && [regexp {(^|[./])stage1(_reg)?([^0-9A-Za-z_]|$)} [plain [$inst getName]]]} {
    lappend late_sync "chain $chain ends on [plain [$inst getName]]"
  }
  if {$design eq "mpic_top" && $chain < $tile_count} {
    set segments [lmap element $elements {
      lassign $element kind inst segment
      if {$kind ne "tile"} continue
      list [tile_index [$inst getName]] $segment
    }]
    if {$segments ne [lmap segment {0 1 2 3} {list $chain $segment}]} {
      lappend wrong_tiles "chain $chain passes [some $segments]"
    }
  }
}

set stitched [expr {$chained_flops > 0}]
set required [expr {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED)}]
if {!$stitched && !$required} {
  puts "NOTE scan: no flop of $design is on a chain yet, so only chains that the RTL joins are judged"
  set joined [expr {[llength $chains] - [llength $open] - [llength $broken]}]
  result scan/chains [expr {$broken eq {}}] \
    [expr {$broken eq {} ? "not stitched yet, $joined of [llength $chains] chains joined by the RTL" : [some $broken]}]
} else {
  set faults [concat $broken [lmap chain $open {format {chain %s is not stitched} $chain}]]
  result scan/chains [expr {$chains ne {} && $faults eq {}}] \
    [expr {$faults eq {} ? "[llength $chains] chains from scan_in to scan_out, $chained_flops flops" : [some $faults]}]

  set missing {}
  set plain_flops {}
  foreach inst $flops {
    if {![dict exists $on_chain $inst]} {
      lappend missing [plain [$inst getName]]
    }
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend plain_flops [plain [$inst getName]]
    }
  }
  result scan/flops [expr {$missing eq {}}] \
    [expr {$missing eq {} ? "all [llength $flops] flops on a chain" : "[llength $missing] flops on no chain: [some $missing]"}]
  result scan/scan_flops [expr {$plain_flops eq {}}] \
    [expr {$plain_flops eq {} ? "every flop is a scan flop" : "[llength $plain_flops] without scan: [some $plain_flops]"}]
}
result scan/clocks [expr {$mixed eq {}}] [expr {$mixed eq {} ? "no chain mixes clocks" : [some $mixed]}]
result scan/chain_ends [expr {$late_sync eq {}}] \
  [expr {$late_sync eq {} ? "no chain ends on a synchronizer's first stage" : [some $late_sync]}]
if {[info exists ::env(CHECK_ECO_TABLE)] && $::env(CHECK_ECO_TABLE) ne ""} {
  set absent [lmap name [dict keys $eco_spares] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
  set strays {}
  dict for {inst chain} $on_chain {
    if {[string match spare_* [$inst getName]] && ![dict exists $eco_spares [$inst getName]]} {
      lappend strays "[$inst getName] (chain $chain)"
    }
  }
  set faults {}
  if {$absent ne {}} {
    lappend faults "not in $design: [some $absent]"
  }
  if {$strays ne {}} {
    lappend faults "on a chain but not in the table: [some $strays]"
  }
  result scan/eco_spares [expr {$faults eq {}}] \
    [expr {$faults eq {} ? "[dict size $eco_spares] spares of the table in $design, no other spare on a chain" : [join $faults {; }]}]
}
if {$design eq "mpic_top"} {
  result scan/tile_segments [expr {$wrong_tiles eq {}}] \
    [expr {$wrong_tiles eq {} ? "chains 0 to [expr {$tile_count - 1}] pass their tile's four chains in order" : [some $wrong_tiles]}]
}

if {$failed} {
  puts "FLOORPLAN FAIL $design: $failed of [expr {$passed + $failed}] checks failed"
  exit 1
}
puts "FLOORPLAN PASS $design: $passed checks"
exit 0
