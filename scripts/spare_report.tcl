# Spare cells of a level's database against the spare stage's list of places

source [file join [file dirname [info script]] .. flow common spares.tcl]
source [file join [file dirname [info script]] eco_table.tcl]

set faults {}
set lines {}

proc fault {text} {
  lappend ::faults $text
  lappend ::lines "FAIL $text"
}

proc some {items} {
  if {[llength $items] <= 3} {
    return [join $items ", "]
  }
  return "[join [lrange $items 0 2] {, }] and [expr {[llength $items] - 3}] more"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# An instance or net by its name with or without escapes
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Checks each pin that the table lists for the net that it names, and the other
# pins of a used spare for the state that the spare stage left. Returns the
# spares that the table uses.
proc check_eco_table {path spares} {
  set rows [read_eco_table $path]
  set used [eco_used_spares $rows]
  set pins {}
  foreach row $rows {
    lassign $row number instance
    dict lappend pins $instance $row
  }

  set absent {}
  set wrong {}
  set idle {}
  set other_pins 0
  dict for {instance entries} $pins {
    set spare [dict exists $used $instance]
    set inst [expr {$spare ? ([dict exists $spares $instance] ? [dict get $spares $instance] : "NULL") \
      : [find_object Inst $instance]}]
    if {$inst eq "NULL"} {
      lappend absent $instance
      continue
    }
    set master [[$inst getMaster] getName]
    set listed {}
    foreach row $entries {
      lassign $row number - master_name pin net function
      set iterm [$inst findITerm $pin]
      if {$master_name ne $master} {
        lappend wrong "$instance is $master, not $master_name (line $number)"
      } elseif {!$spare && $function ne "moved"} {
        lappend wrong "$instance is no spare, so its function is moved, not '$function' (line $number)"
      } elseif {$iterm eq "NULL"} {
        lappend wrong "$instance has no pin $pin (line $number)"
      } else {
        dict set listed $pin 1
        set actual [$iterm getNet]
        set actual [expr {$actual eq "NULL" ? "no net" : [plain [$actual getName]]}]
        if {$actual ne $net} {
          lappend wrong "$instance/$pin on $actual, not $net (line $number)"
        }
        incr other_pins [expr {!$spare}]
      }
    }
    if {!$spare} continue

    set group [lindex [spare_parts $instance] 0]
    set drives 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
      set output [expr {[$mterm getIoType] eq "OUTPUT"}]
      if {$output && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set drives 1
      }
      if {![dict exists $listed [$mterm getName]]
          && ($output || ![regexp "^spare_${group}_(high|low)\$" [$net getName]])} {
        lappend wrong "$instance/[$mterm getName] on [plain [$net getName]], which the table does not list"
      }
    }
    if {!$drives} {
      lappend idle $instance
    }
  }

  lappend ::lines "[file tail $path]: [llength $rows] rows, [dict size $used] spares in use\
    ([expr {[dict size $used] ? [join [lsort [dict keys $used]] {, }] : "none"}]), $other_pins pins of other cells moved" ""
  if {[llength $absent]} {
    fault "[llength $absent] cells of the table missing from the database: [some $absent]"
  }
  if {[llength $wrong]} {
    fault "[llength $wrong] pins not connected as the table says: [some $wrong]"
  }
  if {[llength $idle]} {
    fault "[llength $idle] spares of the table drive nothing: [some $idle]"
  }
  return $used
}

proc check_spares {} {
  global spare_kinds lines
  set level [setting SPARE_LEVEL]
  if {$level ni {tile top}} {
    error "SPARE_LEVEL is '$level', not tile or top"
  }
  set ::design mpic_$level
  set limit [setting SPARE_LIMIT_UM]
  set group_count [setting SPARE_GROUPS]
  set places_file [setting SPARE_PLACES]
  set database [setting SPARE_DB]
  foreach file [list $database $places_file] {
    if {![file isfile $file]} {
      error "$file is missing"
    }
  }

  read_db $database
  set block [ord::get_db_block]
  if {[$block getName] ne $::design} {
    error "$database holds [$block getName], not $::design"
  }
  set dbu [$block getDbUnitsPerMicron]
  set planned {}
  set ties {}
  foreach {kind master count tie} $spare_kinds {
    dict set planned $kind [list $master $count]
    dict set ties $kind $tie
  }

  # List of places
  set rows {}
  set stream [open $places_file]
  set header [gets $stream]
  if {$header ne "group,kind,name,master,x_um,y_um,orient"} {
    fault "$places_file: unexpected header '$header'"
  }
  set number 1
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line ,]
    lassign $fields group kind name master x y orient
    set parts [spare_parts $name]
    if {[llength $fields] != 7 || ![llength $parts] || [lrange $parts 0 1] ne [list $group $kind]
        || ![dict exists $planned $kind] || $master ne [lindex [dict get $planned $kind] 0]
        || ![string is double -strict $x] || ![string is double -strict $y]
        || $orient ni {R0 MX MY R180}} {
      fault "$places_file line $number unparsed: $line"
      continue
    }
    if {[dict exists $rows $name]} {
      fault "$places_file line $number repeats $name"
      continue
    }
    dict set rows $name [list $group $kind $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
  }
  close $stream

  # Spares of the database
  set spares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![llength [spare_parts $name]]} {
      fault "$name is named like a spare but not as one"
      continue
    }
    dict set spares $name $inst
  }
  set missing [lmap name [dict keys $rows] {expr {[dict exists $spares $name] ? [continue] : $name}}]
  if {[llength $missing]} {
    fault "[llength $missing] spares of the list missing from the database: [some $missing]"
  }
  set unlisted [lmap name [dict keys $spares] {expr {[dict exists $rows $name] ? [continue] : $name}}]
  if {[llength $unlisted]} {
    fault "[llength $unlisted] spares of the database missing from the list: [some $unlisted]"
  }

  # Spares that a metal-only change uses, each connected as its table says
  set used {}
  if {[info exists ::env(SPARE_ECO_TABLE)] && $::env(SPARE_ECO_TABLE) ne ""} {
    set used [check_eco_table $::env(SPARE_ECO_TABLE) $spares]
  }

  # Places, connections and supplies
  set moved {}
  set unfixed {}
  set inputs {}
  set outputs {}
  set supplies {}
  set groups {}
  dict for {name inst} $spares {
    lassign [spare_parts $name] group kind
    set master [$inst getMaster]
    dict lappend groups $group $inst
    if {[dict exists $rows $name]} {
      lassign [dict get $rows $name] - - master_name x y orient
      if {[$master getName] ne $master_name || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        lappend moved $name
      }
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend unfixed "$name ([$inst getPlacementStatus])"
    }
    if {![dict exists $ties $kind]} continue
    set excused [dict exists $used $name]
    set tie [dict get $ties $kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      set pin $name/[$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        set rail [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $rail} {
          lappend supplies $pin
        }
      } elseif {$excused} {
        continue
      } elseif {$kind in {tiehi tielo}} {
        set expected spare_${group}_[expr {$kind eq "tiehi" ? "high" : "low"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
          lappend outputs $pin
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || [$net getName] ne "spare_${group}_$tie"} {
          lappend inputs $pin
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend outputs $pin
      }
    }
  }
  if {[llength $moved]} {
    fault "[llength $moved] spares not where the list places them: [some $moved]"
  }
  if {[llength $unfixed]} {
    fault "[llength $unfixed] spares not FIRM: [some $unfixed]"
  }
  set unnamed [expr {[info exists ::env(SPARE_ECO_TABLE)] && $::env(SPARE_ECO_TABLE) ne "" ? ", which the table does not name" : ""}]
  if {[llength $inputs]} {
    fault "[llength $inputs] spare inputs off their group's tie net$unnamed: [some $inputs]"
  }
  if {[llength $outputs]} {
    fault "[llength $outputs] spare outputs loaded, or ties off their net$unnamed: [some $outputs]"
  }
  if {[llength $supplies]} {
    fault "[llength $supplies] spare supply pins off VDD or VSS: [some $supplies]"
  }

  # Tie nets hold their own group's spares alone
  set strays {}
  foreach net [$block getNets] {
    if {![regexp {^spare_([a-z][0-9]+)_(high|low)$} [$net getName] -> group]} continue
    foreach iterm [$net getITerms] {
      set parts [spare_parts [[$iterm getInst] getName]]
      if {[lindex $parts 0] ne $group} {
        lappend strays [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend strays "[$net getName] port"
    }
  }
  if {[llength $strays]} {
    fault "[llength $strays] pins on tie nets that are no spares of the group: [some $strays]"
  }

  # Groups and kinds
  if {[dict size $groups] != $group_count} {
    fault "[dict size $groups] groups, $group_count planned"
  }
  lappend lines [format "%-6s %5s %10s %10s %21s  %s" group cells x_um y_um "extent_um (x by y)" kinds]
  foreach group [lsort [dict keys $groups]] {
    set counts {}
    set xs {}
    set ys {}
    foreach inst [dict get $groups $group] {
      dict incr counts [lindex [spare_parts [$inst getName]] 1]
      lassign [box_centre [$inst getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set short {}
    foreach {kind master count tie} $spare_kinds {
      set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      if {$found != $count} {
        lappend short "$kind $found of $count"
      }
    }
    dict for {kind found} $counts {
      if {![dict exists $planned $kind]} {
        lappend short "$kind $found of 0"
      }
    }
    if {[llength $short]} {
      fault "group $group: [join $short {, }]"
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    lappend lines [format "%-6s %5d %10.3f %10.3f %10.3f x %8.3f  %s" $group [llength [dict get $groups $group]] \
      [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / $dbu}] [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / $dbu}] \
      [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}] \
      [join [lmap {kind master count tie} $spare_kinds {
        expr {[dict exists $counts $kind] ? "$kind[dict get $counts $kind]" : [continue]}
      }]]]
  }

  # Distance rule: the tile's logic cells to any group, the strip's logic
  # cells of the top to the strip's groups
  set members [spare_members]
  if {$level eq "tile"} {
    set y_min [[$block getCoreArea] yMin]
    set measured [dict keys $members]
    set scope "logic cells of the tile"
  } else {
    set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    if {![llength $tiles]} {
      error "$database has no tiles"
    }
    set y_min [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] yMax}]]
    set measured [lsearch -all -inline [dict keys $members] s*]
    set scope "logic cells of the strip, to its groups"
  }
  # After a change, used spares are logic cells and their groups are no longer whole. The
  # limit binds the base layout, so the figure is given against it but not judged.
  set cells [logic_cell_centres $y_min]
  set in_use {}
  foreach name [dict keys $used] {
    if {![dict exists $spares $name]} continue
    set centre [box_centre [[dict get $spares $name] getBBox]]
    if {[lindex $centre 1] >= $y_min} {
      lappend cells [list $name {*}$centre]
    }
    dict set in_use [lindex [spare_parts $name] 0] 1
  }
  set measured [lmap group $measured {expr {[dict exists $in_use $group] ? [continue] : $group}}]
  if {[dict size $in_use]} {
    set scope "[lindex [split $scope ,] 0], to its whole unused groups"
  }
  if {![llength $measured]} {
    fault "no group to measure the distance rule"
  } else {
    lassign [spare_distance $cells $members $measured] distance cell group
    lappend lines ""
    set line [format "largest distance, %d %s: %.2f um (%s to %s), limit %.1f um" \
      [llength $cells] $scope $distance [string map {\\ {}} $cell] $group $limit]
    if {[dict size $in_use]} {
      append line [format ", %s after the change, not judged with groups in use (%s)" \
        [expr {$distance > $limit ? "over it" : "within it"}] [join [lsort [dict keys $in_use]] {, }]]
    }
    lappend lines $line
    if {$distance > $limit && ![dict size $in_use]} {
      fault [format "%s is %.2f um from a whole group, over %.1f um" [string map {\\ {}} $cell] $distance $limit]
    }
  }
  lappend lines [format "%d spares in %d groups, %d rows in the list" [dict size $spares] [dict size $groups] [dict size $rows]]
}

set design "mpic_[expr {[info exists env(SPARE_LEVEL)] ? $env(SPARE_LEVEL) : {?}}]"
if {[catch check_spares message]} {
  lappend faults "no check: $message"
  lappend lines "FAIL no check: $message"
  set status 2
} else {
  set status [expr {[llength $faults] ? 1 : 0}]
}
if {[llength $faults]} {
  set verdict "SPARES $design FAIL: [llength $faults] faults, first: [lindex $faults 0]"
} else {
  set verdict "SPARES $design PASS"
}
lappend lines "" $verdict
set text [join $lines "\n"]
puts $text
if {[info exists env(SPARE_OUT)] && $env(SPARE_OUT) ne ""} {
  file mkdir [file dirname $env(SPARE_OUT)]
  set out [open $env(SPARE_OUT) w]
  puts $out "Spare cells of $design: [expr {[info exists env(SPARE_DB)] ? $env(SPARE_DB) : {no database}}]"
  puts $out ""
  puts $out $text
  close $out
}
exit $status
