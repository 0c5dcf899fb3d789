# Spare cells for metal-only changes: groups, free sites, ties and the distance rule

# Kind, master, count and the tie of the inputs, in the order of a group's names
set spare_kinds {
  inv   INVx2_ASAP7_75t_L   2 low
  buf   BUFx2_ASAP7_75t_L   1 low
  nand  NAND2x1_ASAP7_75t_L 2 high
  nor   NOR2x1_ASAP7_75t_L  2 low
  aoi   AOI22x1_ASAP7_75t_L 1 low
  oai   OAI22x1_ASAP7_75t_L 1 high
  xor   XOR2x1_ASAP7_75t_L  1 low
  sdf   SDFHx1_ASAP7_75t_L  2 low
  tiehi TIEHIx1_ASAP7_75t_L 1 {}
  tielo TIELOx1_ASAP7_75t_L 1 {}
}

proc spare_name {group kind index} {
  return spare_${group}_$kind$index
}

# Group, kind and index of a spare's name, or an empty list
proc spare_parts {name} {
  if {[regexp {^spare_([a-z][0-9]+)_([a-z]+)([0-9]+)$} $name -> group kind index]} {
    return [list $group $kind $index]
  }
  return {}
}

proc is_physical_cell {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------

# Every row with its free runs of sites, after the placed cells, the placement
# blockages and the given keep-out boxes {x0 y0 x1 y1} (database units).
# A row is {y x step count orient height free}, free being start and end
# sites of each run.
proc spare_free_rows {keepouts} {
  set block [ord::get_db_block]
  set rows {}
  set rows_at {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows_at $y [llength $rows]
    lappend rows [list $y $x [$row getSpacing] [$row getSiteCount] [$row getOrient] \
      [[$row getSite] getHeight] {}]
  }
  if {![llength $rows]} {
    error "spares: the block has no rows"
  }
  set height [lindex $rows 0 5]
  set base [tcl::mathfunc::min {*}[dict keys $rows_at]]

  set boxes $keepouts
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set taken {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set y [expr {$base + max(0, ($y0 - $base) / $height) * $height}]
    for {} {$y < $y1} {incr y $height} {
      if {![dict exists $rows_at $y]} continue
      foreach index [dict get $rows_at $y] {
        lassign [lindex $rows $index] row_y row_x step count
        set first [expr {max(0, ($x0 - $row_x) / $step)}]
        set last [expr {min($count, ($x1 - $row_x + $step - 1) / $step)}]
        if {$first < $last} {
          dict lappend taken $index [list $first $last]
        }
      }
    }
  }

  for {set index 0} {$index < [llength $rows]} {incr index} {
    set free {}
    set start 0
    set runs [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
    foreach run [lsort -integer -index 0 $runs] {
      lassign $run first last
      if {$first > $start} {
        lappend free $start $first
      }
      set start [expr {max($start, $last)}]
    }
    set count [lindex $rows $index 3]
    if {$start < $count} {
      lappend free $start $count
    }
    lset rows $index 6 $free
  }
  return $rows
}

# Nearest free place of a cell of the given width to a point, inside a window
# {x0 y0 x1 y1}, by the distance of the cell's centre (database units).
# Returns {row start sites distance}, or an empty list.
proc spare_nearest_spot {rows width x y window} {
  lassign $window wx0 wy0 wx1 wy1
  set order {}
  set index 0
  foreach row $rows {
    lassign $row row_y row_x step count orient height
    if {$row_y >= $wy0 && $row_y + $height <= $wy1} {
      lappend order [list [expr {abs($row_y + $height / 2.0 - $y)}] $index]
    }
    incr index
  }
  set best {}
  set best_distance Inf
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry dy index
    if {$dy >= $best_distance} break
    lassign [lindex $rows $index] row_y row_x step count orient height free
    set sites [expr {($width + $step - 1) / $step}]
    set low [expr {max(0, ($wx0 - $row_x + $step - 1) / $step)}]
    set high [expr {min($count, ($wx1 - $row_x) / $step)}]
    set ideal [expr {round(($x - $row_x) / double($step) - $sites / 2.0)}]
    foreach {first last} $free {
      set first [expr {max($first, $low)}]
      set last [expr {min($last, $high)}]
      if {$last - $first < $sites} continue
      set start [expr {min(max($ideal, $first), $last - $sites)}]
      set distance [expr {abs($row_x + ($start + $sites / 2.0) * $step - $x) + $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $index $start $sites $distance]
      }
    }
  }
  return $best
}

# Marks the sites of a placed spare as taken
proc spare_take {rows_var index start sites} {
  upvar $rows_var rows
  set free {}
  foreach {first last} [lindex $rows $index 6] {
    if {$start >= $first && $start + $sites <= $last} {
      if {$start > $first} {
        lappend free $first $start
      }
      if {$start + $sites < $last} {
        lappend free [expr {$start + $sites}] $last
      }
    } else {
      lappend free $first $last
    }
  }
  lset rows $index 6 $free
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# A group's cells in the free sites nearest its planned place, FIRM, with the
# inputs on the group's tie nets. One of each kind goes first, widest first, so
# that every kind has a member close to the place; then the second members.
# Returns the rows of the place list: group kind name master x_um y_um orient.
proc spare_place_group {rows_var group x y window} {
  upvar $rows_var rows
  global spare_kinds
  set db [ord::get_db]
  set block [ord::get_db_block]

  set cells {}
  foreach {kind master_name count tie} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $index [$master getWidth] $kind $master $tie]
    }
  }
  set cells [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $cells]]

  set ties [dict create high [odb::dbNet_create $block spare_${group}_high] \
    low [odb::dbNet_create $block spare_${group}_low]]
  set places {}
  set farthest 0.0
  foreach cell $cells {
    lassign $cell index width kind master tie
    set spot [spare_nearest_spot $rows $width $x $y $window]
    if {![llength $spot]} {
      error "spares: group $group has no free place for its $kind$index ([$master getName]) in\
        [format {%.3f %.3f %.3f %.3f} {*}[lmap value $window {microns $value}]] um"
    }
    lassign $spot row start sites distance
    set farthest [expr {max($farthest, $distance)}]
    spare_take rows $row $start $sites
    lassign [lindex $rows $row] row_y row_x step count orient

    set name [spare_name $group $kind $index]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [expr {$row_x + $start * $step}] $row_y
    $inst setPlacementStatus FIRM

    if {$kind eq "tiehi"} {
      [$inst findITerm H] connect [dict get $ties high]
    } elseif {$kind eq "tielo"} {
      [$inst findITerm L] connect [dict get $ties low]
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          [$inst findITerm [$mterm getName]] connect [dict get $ties $tie]
        }
      }
    }
    spare_join_region $inst
    lassign [$inst getLocation] place_x place_y
    lappend places [list $group $kind $name [$master getName] \
      [format %.3f [microns $place_x]] [format %.3f [microns $place_y]] $orient]
  }
  puts [format "group %s planned at %.3f %.3f um, its cells' centres up to %.2f um from there" $group \
    [microns [expr {round($x)}]] [microns [expr {round($y)}]] [microns [expr {round($farthest)}]]]
  return $places
}

# A spare inside an exclusive region joins its group, as the region's own cells
# do, so that no later check takes it for an intruder.
proc spare_join_region {inst} {
  lassign [box_centre [$inst getBBox]] x y
  foreach region [[ord::get_db_block] getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex $groups 0] addInst $inst
        return
      }
    }
  }
}

proc write_spare_places {file places} {
  set out [open $file w]
  puts $out "group,kind,name,master,x_um,y_um,orient"
  foreach place $places {
    puts $out [join $place ,]
  }
  close $out
}

# ------------------------------------------------------------------
# Checks of the stage
# ------------------------------------------------------------------

# Place, orientation and status of every cell but the spares
proc held_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Cells of an earlier held_places that moved, changed, went or came
proc moved_cells {before} {
  set after [held_places]
  set moved {}
  dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
      lappend moved $name
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend moved $name
    }
  }
  return $moved
}

# Markers in the router's report; a missing report fails
proc drc_violations {report} {
  if {![file exists $report]} {
    error "spares: the router wrote no report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Worst setup and hold slack of the functional scenes, in ps
proc functional_slacks {} {
  set slacks {}
  foreach scene {func_ss func_ff} {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $slacks
}

proc slack_table {before after} {
  set lines [list [format "%-10s %12s %12s %8s %12s %12s %8s" scene setup_before setup_after change \
    hold_before hold_after change]]
  dict for {scene pair} $before {
    lassign $pair setup hold
    lassign [dict get $after $scene] setup_after hold_after
    lappend lines [format "%-10s %12.1f %12.1f %8.1f %12.1f %12.1f %8.1f" $scene $setup $setup_after \
      [expr {$setup_after - $setup}] $hold $hold_after [expr {$hold_after - $hold}]]
  }
  return [join $lines "\n"]
}

# ------------------------------------------------------------------
# Distance rule
# ------------------------------------------------------------------

# Centres of the spares by group and kind: {group {kind {{x y} ...}}}
proc spare_members {} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set parts [spare_parts [$inst getName]]
    if {![llength $parts] || ![$inst isPlaced]} continue
    lassign $parts group kind
    if {![dict exists $members $group $kind]} {
      dict set members $group $kind {}
    }
    dict set members $group $kind [linsert [dict get $members $group $kind] end [box_centre [$inst getBBox]]]
  }
  return $members
}

# Logic cells with their centre at or above a height: every standard cell but
# taps, fill and spares
proc logic_cell_centres {y_min} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_cell $master] || [string match spare_* [$inst getName]]
        || ![$inst isPlaced]} continue
    set centre [box_centre [$inst getBBox]]
    if {[lindex $centre 1] >= $y_min} {
      lappend centres [list [$inst getName] {*}$centre]
    }
  }
  return $centres
}

# Largest distance of a cell to its nearest group, a group's distance being
# that of its farthest kind, each kind by its nearest member. Manhattan
# distance between centres. Returns {um cell group}.
proc spare_distance {cells members groups} {
  global spare_kinds
  set kinds [lmap {kind master count tie} $spare_kinds {set kind}]
  set boxes {}
  foreach group $groups {
    set xs {}
    set ys {}
    foreach kind $kinds {
      if {![dict exists $members $group $kind]} continue
      foreach centre [dict get $members $group $kind] {
        lappend xs [lindex $centre 0]
        lappend ys [lindex $centre 1]
      }
    }
    if {[llength $xs]} {
      lappend boxes $group [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }

  set worst -1.0
  set worst_cell -
  set worst_group -
  foreach cell $cells {
    lassign $cell name x y
    set best Inf
    set best_group -
    foreach {group box} $boxes {
      # The distance to the members' box bounds the group's from below
      lassign $box x0 y0 x1 y1
      set bound [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
      if {$bound >= $best} continue
      set distance 0.0
      foreach kind $kinds {
        set nearest Inf
        if {[dict exists $members $group $kind]} {
          foreach centre [dict get $members $group $kind] {
            set d [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$d < $nearest} {
              set nearest $d
            }
          }
        }
        if {$nearest > $distance} {
          set distance $nearest
          if {$distance >= $best} break
        }
      }
      if {$distance < $best} {
        set best $distance
        set best_group $group
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $name
      set worst_group $best_group
    }
  }
  if {$worst < 0} {
    error "spares: no logic cell to measure"
  }
  return [list [expr {$worst / [[ord::get_db_block] getDbUnitsPerMicron]}] $worst_cell $worst_group]
}
