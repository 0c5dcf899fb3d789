# Top reports: clock balance between the top's registers and the tiles

# Rising-edge arrival of a clock at a pin in one scene, midway between early
# and late, in ps; empty if the clock does not reach the pin
proc pin_clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

proc spread_line {label times} {
  if {![llength $times]} {
    return [format "%-32s %5s" $label 0]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%-32s %5d %8.1f %8.1f %8.1f %8.1f" $label [llength $times] $low $mean $high [expr {$high - $low}]]
}

# Clock arrival at the tiles' clock pins and at the top's registers, by
# scene: the registers of each hub and of the rest of the top apart
proc tree_balance {clock} {
  set lines {}
  set tile_pins {}
  foreach pin [get_pins -quiet */$clock] {
    if {[get_property [$pin instance] is_macro]} {
      lappend tile_pins $pin
    }
  }
  lappend lines [format "%-32s %5s %8s %8s %8s %8s" "$clock arrival (ps)" count min mean max spread]
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    lappend lines "  $scene"
    set groups {}
    dict for {pin time} $pins {
      set name [get_full_name [$pin instance]]
      set group top
      regexp {^g_lane\[\d+\]\.u_hub} $name group
      dict lappend groups $group $time
    }
    set times {}
    foreach pin $tile_pins {
      lappend times [pin_clock_arrival $pin $clock $scene]
    }
    lappend lines [spread_line "    tile clock pins" $times]
    foreach group [lsort [dict keys $groups]] {
      lappend lines [spread_line "    $group registers" [dict get $groups $group]]
    }
    lappend lines [spread_line "    all top registers" [dict values $pins]]
  }
  return [join $lines "\n"]
}

# South stubs in a routed DEF: each stub net must keep to its port's track on
# its port's layer. Off that track and layer, a wire may only lead into a
# buffer's pin: it must lie within the height of the buffer's row, between the
# track and the buffer. Any other vertical wire off the track or on another
# vertical layer, or horizontal wire above M2, is a jog.
proc south_stub_report {def_file} {
  set block [ord::get_db_block]
  set track {}
  dict for {layer nets} [south_stub_nets] {
    foreach name $nets {
      set net [$block findNet $name]
      set cells {}
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set box [$iterm getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          lappend cells [$iterm getInst]
        }
      }
      set access {}
      foreach cell $cells {
        set box [$cell getBBox]
        lappend access [list [expr {min($x, [$box xMin])}] [$box yMin] [expr {max($x, [$box xMax])}] [$box yMax]]
      }
      dict set track $name [list $layer $x $access]
    }
  }

  set stream [open $def_file]
  set in_nets 0
  set current {}
  set jogged {}
  set entered {}
  set longest_m2 0
  set checked {}
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [expr {[dict exists $track $name] ? $name : {}}]
      if {$current ne {}} {
        dict set checked $current 1
      }
      continue
    }
    if {$current eq {} || ![regexp {(?:ROUTED|NEW) (M\d) \( (\d+) (\d+) \S*\s*\) \( (\S+) (\S+)} $line -> layer x y x2 y2]} {
      continue
    }
    lassign [dict get $track $current] pin_layer pin_x access
    if {$x2 eq "*" && $y2 ne "*"} {
      if {$layer eq "M1" || ($layer eq $pin_layer && $x == $pin_x)} continue
      set box [list $x [expr {min($y, $y2)}] $x [expr {max($y, $y2)}]]
      set what "$layer x [microns $x]"
    } elseif {$x2 ne "*"} {
      if {$layer eq "M2"} {
        set longest_m2 [expr {max($longest_m2, abs($x2 - $x))}]
        continue
      }
      set box [list [expr {min($x, $x2)}] $y [expr {max($x, $x2)}] $y]
      set what "$layer horizontal"
    } else {
      continue
    }
    set into_pin 0
    foreach area $access {
      if {[lindex $box 0] >= [lindex $area 0] && [lindex $box 2] <= [lindex $area 2]
          && [lindex $box 1] >= [lindex $area 1] && [lindex $box 3] <= [lindex $area 3]} {
        set into_pin 1
      }
    }
    if {$into_pin} {
      dict set entered $current 1
    } else {
      dict set jogged $current $what
    }
  }
  close $stream

  set lines {}
  lappend lines [format "%-28s %10d" "south stub nets" [dict size $track]]
  lappend lines [format "%-28s %10d" "  routed" [dict size $checked]]
  lappend lines [format "%-28s %10d" "  with a jog" [dict size $jogged]]
  set jogs_by_layer {M3 0 M5 0}
  foreach name [dict keys $jogged] {
    dict incr jogs_by_layer [lindex [dict get $track $name] 0]
  }
  dict for {layer count} $jogs_by_layer {
    lappend lines [format "%-28s %10d" "    $layer stubs" $count]
  }
  lappend lines [format "%-28s %10d" "  leaving the track at a pin" [dict size [dict remove $entered {*}[dict keys $jogged]]]]
  lappend lines [format "%-28s %10.3f" "  longest M2 (um)" [microns $longest_m2]]
  foreach name [lrange [dict keys $jogged] 0 9] {
    lappend lines "    $name: [dict get $jogged $name]"
  }
  return [join $lines "\n"]
}
