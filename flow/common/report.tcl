# Stage reports: cell mix, utilization, slack and the wires of the worst paths

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Cells by threshold flavour, flops and physical cells
proc cell_mix {} {
  set mix [dict create cells 0 flops 0 physical 0 spares 0 L 0 R 0 SL 0 area 0.0 physical_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]

    # Spares are counted apart: they are not part of the logic's mix
    if {[string match spare_* [$inst getName]]} {
      dict incr mix spares
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[physical_only $master]} {
      dict incr mix physical
      dict set mix physical_area [expr {[dict get $mix physical_area] + $area}]
      continue
    }
    dict incr mix cells
    dict set mix area [expr {[dict get $mix area] + $area}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      dict incr mix flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr mix $vt
    }
  }
  return $mix
}

proc core_area_um2 {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# Half-perimeter of a net's pins in um
proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# One line per worst path: slack, ends, the wire of all its nets and its
# longest net, by the half-perimeter of the placed pins
proc path_wires {count} {
  set lines {}
  lappend lines [format "%-4s %8s %9s %9s  %-40s %s" path slack_ps wire_um longest_um longest_net "startpoint -> endpoint"]
  set index 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    incr index
    set total 0.0
    set longest 0.0
    set longest_name -
    set seen {}
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end endpoint]]
    # The pins run from the endpoint back to the startpoint, then on into the
    # launching clock, which is left out.
    foreach pin [[$path_end path] pins] {
      set sta_net [$pin net]
      if {$sta_net ne "NULL" && $sta_net ne ""} {
        set net [sta::sta_to_db_net $sta_net]
        if {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
          dict set seen [$net getName] 1
          set length [net_hpwl $net]
          set total [expr {$total + $length}]
          if {$length > $longest} {
            set longest $length
            set longest_name "[$net getName] ([llength [$net getITerms]] pins)"
          }
        }
      }
      if {[get_full_name $pin] eq $start} {
        break
      }
    }
    lappend lines [format "%-4d %8.1f %9.1f %9.1f  %-40s %s -> %s" $index \
      [sta::time_sta_ui [$path_end slack]] $total $longest $longest_name $start $end]
  }
  return [join $lines "\n"]
}

# Summary and worst paths of a placed stage into a report file
proc write_stage_report {file title path_count} {
  set mix [cell_mix]
  set cells [dict get $mix cells]
  set core [core_area_um2]
  set out [open $file w]
  puts $out "$title"
  puts $out ""
  puts $out [format "%-28s %10s" figure value]
  puts $out [format "%-28s %10.1f" "setup WNS (ps)" [worst_slack -max]]
  puts $out [format "%-28s %10.1f" "setup TNS (ps)" [total_negative_slack -max]]
  puts $out [format "%-28s %10d" "failing endpoints" [sta::endpoint_violation_count max]]
  puts $out [format "%-28s %10d" "cells (no taps)" $cells]
  puts $out [format "%-28s %10d" "flops" [dict get $mix flops]]
  puts $out [format "%-28s %10d" "taps" [dict get $mix physical]]
  if {[dict get $mix spares]} {
    puts $out [format "%-28s %10d" "spare cells" [dict get $mix spares]]
  }
  puts $out [format "%-28s %10.1f" "cell area (um2)" [dict get $mix area]]
  puts $out [format "%-28s %10.1f" "core area (um2)" $core]
  puts $out [format "%-28s %10.1f" "utilization, cells (%)" [expr {100.0 * [dict get $mix area] / $core}]]
  puts $out [format "%-28s %10.1f" "utilization, with taps (%)" [expr {100.0 * ([dict get $mix area] + [dict get $mix physical_area]) / $core}]]
  foreach {vt label} {L LVT R RVT SL SLVT} {
    puts $out [format "%-28s %10.1f" "$label share of cells (%)" [expr {100.0 * [dict get $mix $vt] / $cells}]]
  }
  puts $out ""
  puts $out "Worst paths by wire (half-perimeter of the placed pins)"
  puts $out [path_wires $path_count]
  puts $out ""
  with_output_to_variable text [list report_checks -path_delay max -group_path_count $path_count \
    -fields {capacitance slew fanout} -digits 1]
  puts $out $text
  close $out
}

proc append_slack {file label} {
  set out [open $file a]
  puts $out ""
  puts $out [format "%-28s %10.1f" "setup WNS (ps), $label" [worst_slack -max]]
  puts $out [format "%-28s %10.1f" "setup TNS (ps), $label" [total_negative_slack -max]]
  close $out
}

# Clock latency at the rising-edge registers of each scene: min, mean, max
# and their spread, as the port budgets count it (midway between early and
# late). Clock gates are no sinks.
proc clock_figures {clock} {
  set lines {}
  lappend lines [format "%-28s %9s %9s %9s %9s" "clock latency (ps)" min mean max spread]
  dict for {scene pins} [clock_sink_latencies $clock] {
    set times [dict values $pins]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-28s %9.1f %9.1f %9.1f %9.1f" "  $scene" $low $mean $high [expr {$high - $low}]]
  }
  return [join $lines "\n"]
}

# {scene {pin latency}} in the session's time unit, from the helpers of the
# sign-off SDC file, whose form differs between the timers
proc clock_sink_latencies {clock} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    return [::clock_arrival::sinks $clock]
  }
  set found {}
  dict for {pin scenes} [dict get [::clock_arrival::latencies] $clock] {
    dict for {scene seconds} $scenes {
      dict set found $scene $pin [sta::time_sta_ui $seconds]
    }
  }
  return $found
}

# Largest slew at a register clock pin, and the pin
proc clock_pin_slew {} {
  set worst 0.0
  set worst_pin -
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [sta::time_sta_ui [$vertex slew $edge max]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [format "%-28s %10.1f  %s" "clock pin slew (ps)" $worst $worst_pin]
}

# Setup and hold of every scene
proc scene_slacks {} {
  set lines {}
  lappend lines [format "%-28s %9s %9s %6s %9s %9s %6s" scene setup_wns setup_tns fails hold_wns hold_tns fails]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set counts {}
    foreach side {max min} {
      set count 0
      foreach end [find_timing_paths -path_delay $side -scene $name -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        incr count
      }
      lappend counts $count
    }
    lappend lines [format "%-28s %9.1f %9.1f %6d %9.1f %9.1f %6d" "  $name" \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [lindex $counts 0] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name] [lindex $counts 1]]
  }
  return [join $lines "\n"]
}

# Summary of a stage with a clock tree: cells, utilization, slack of every
# scene, clock latency and skew, and the worst setup and hold paths
proc write_tree_report {file title clock path_count} {
  set mix [cell_mix]
  set cells [dict get $mix cells]
  set core [core_area_um2]
  set out [open $file w]
  puts $out "$title"
  puts $out ""
  puts $out [format "%-28s %10d" "cells (no taps, no fill)" $cells]
  puts $out [format "%-28s %10d" "flops" [dict get $mix flops]]
  puts $out [format "%-28s %10.1f" "cell area (um2)" [dict get $mix area]]
  puts $out [format "%-28s %10.1f" "utilization, cells (%)" [expr {100.0 * [dict get $mix area] / $core}]]
  puts $out [format "%-28s %10.1f" "utilization, with taps (%)" [expr {100.0 * ([dict get $mix area] + [dict get $mix physical_area]) / $core}]]
  foreach {vt label} {L LVT R RVT SL SLVT} {
    puts $out [format "%-28s %10.1f" "$label share of cells (%)" [expr {100.0 * [dict get $mix $vt] / $cells}]]
  }
  puts $out ""
  puts $out [scene_slacks]
  puts $out ""
  puts $out [clock_figures $clock]
  puts $out [clock_pin_slew]
  puts $out ""
  with_output_to_variable text [list report_clock_skew -clock $clock -digits 1]
  puts $out $text
  with_output_to_variable text [list report_clock_skew -hold -clock $clock -digits 1]
  puts $out $text
  puts $out "Worst setup paths by wire (half-perimeter of the placed pins)"
  puts $out [path_wires $path_count]
  puts $out ""
  with_output_to_variable text [list report_checks -path_delay max -group_path_count 3 \
    -fields {capacitance slew fanout} -digits 1]
  puts $out $text
  with_output_to_variable text [list report_checks -path_delay min -group_path_count 3 \
    -fields {capacitance slew fanout} -digits 1]
  puts $out $text
  close $out
}
