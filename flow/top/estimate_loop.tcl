# The worst setup path of every edge of each lane's estimate loop, with its slack and wire

# Edges of the loop: the registers that launch and those that capture, by name. TILE stands for
# the lane's four tiles and HUB for its hub.
set loop_stages {
  1 "local copies to slicers"        {TILE/u_bcast\.g_group}                   {TILE/g_symbol\[\d+\]\.u_slicer\.}
  2 "slicers to tree stage A"        {TILE/g_symbol\[\d+\]\.u_slicer\.}        {TILE/u_sum\.partial_}
  3 "tree stage A to tile outputs"   {TILE/u_sum\.partial_}                    {TILE/u_sum\.(sum|count|out_valid)}
  4 "tile outputs to hub inputs"     {TILE/u_sum\.(sum|count|out_valid)}       {HUB(tile_sum|tile_count|input_valid)}
  5 "hub inputs to lane sums"        {HUB(tile_sum|tile_count|input_valid)}    {HUB(step|lane_count|step_valid)}
  6 "lane sums to estimates"         {HUB(step|lane_count|step_valid)}         {HUB(estimate_q|count_q)}
  7 "estimates to hub outputs"       {HUB(estimate_q)}                          {HUB(bc_|nominal_q)}
  8 "hub outputs to tile broadcast"  {HUB(bc_|nominal_q)}                       {TILE/u_bcast\.input_}
  9 "broadcast to local copies"      {TILE/u_bcast\.input_}                     {TILE/u_bcast\.g_group}
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Routed length in um of the named nets of a DEF, by the sum of their wire segments
proc def_net_lengths {def_file names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 0
  }
  set stream [open $def_file]
  set scale 1000.0
  set in_nets 0
  set current {}
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> scale
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [plain $name]
      if {![dict exists $wanted $current]} {
        set current {}
      }
      continue
    }
    if {$current ne {} && [regexp {(?:ROUTED|NEW) M\d \( (\d+) (\d+) \S*\s*\) \( (\S+) (\S+)} $line -> x y x2 y2]} {
      set dx [expr {$x2 eq "*" ? 0 : abs($x2 - $x)}]
      set dy [expr {$y2 eq "*" ? 0 : abs($y2 - $y)}]
      dict incr wanted $current [expr {$dx + $dy}]
    }
  }
  close $stream
  return [dict map {name length} $wanted { expr {$length / double($scale)} }]
}

# Registers of the flat design by plain instance name: clock pins and D pins
proc loop_registers {} {
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set registers [plain [get_full_name [$pin instance]]] clock $pin
  }
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict set registers [plain [get_full_name [$pin instance]]] data $pin
    }
  }
  return $registers
}

proc pins_matching {registers pattern kind} {
  set pins {}
  dict for {name pins_of} $registers {
    if {[dict exists $pins_of $kind] && [regexp $pattern $name]} {
      lappend pins [dict get $pins_of $kind]
    }
  }
  return $pins
}

proc net_of {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  return [plain [get_full_name $net]]
}

# Stages of a path, one for each cell from the launching register on: the cell's output pin and
# master, the cell delay, the delay of the wire to the next cell and the nets of that wire. A
# net that crosses into or out of a tile has a part at each level, so a wire can hold two nets.
proc path_stages {path_end launch_clock} {
  set stages {}
  set previous $launch_clock
  foreach point [$path_end points] {
    set pin [$point pin]
    set arrival [sta::time_sta_ui [$point arrival]]
    if {[get_property $pin direction] eq "output"} {
      lappend stages [dict create pin [plain [get_full_name $pin]] \
        cell [get_property [$pin instance] ref_name] cell_ps [expr {$arrival - $previous}] \
        wire_ps 0.0 arrival_ps $arrival nets {} driver [net_of $pin]]
    } else {
      set stage [lindex $stages end]
      dict set stage wire_ps [expr {[dict get $stage wire_ps] + $arrival - $previous}]
      foreach net [list [dict get $stage driver] [net_of $pin]] {
        if {$net ne {} && $net ni [dict get $stage nets]} {
          dict lappend stage nets $net
        }
      }
      lset stages end $stage
    }
    set previous $arrival
  }
  return $stages
}

proc net_length {lengths net} {
  set slash [string last / $net]
  if {$slash < 0} {
    return [dict get $lengths top $net]
  }
  return [dict get $lengths tile [string range $net [expr {$slash + 1}] end]]
}

# The report. routed lists, for a hierarchy prefix ({} for the top, or a master name for all its
# instances), the DEF of that level.
proc estimate_loop_table {routed} {
  global loop_stages
  set registers [loop_registers]
  set rows {}
  set nets_of {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set tile "^g_lane\\\[$lane\\\]\\.g_tile\\\[\\d\\\]\\.u_tile"
    set hub "^g_lane\\\[$lane\\\]\\.u_hub\\."
    foreach {edge label from to} $loop_stages {
      set from [string map [list TILE $tile HUB $hub] $from]
      set to [string map [list TILE $tile HUB $hub] $to]
      set starts [pins_matching $registers $from clock]
      set ends [pins_matching $registers $to data]
      set path [lindex [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1 -sort_by_slack] 0]
      if {$path eq {}} {
        lappend rows [dict create lane $lane edge $edge label $label]
        continue
      }

      # Launch at the register's clock pin, capture as the timer checks it
      set start [plain [get_full_name [$path startpoint]]]
      set launch_pin [dict get $registers [plain [get_full_name [[$path startpoint] instance]]] clock]
      set launch [get_property $launch_pin arrival_max_rise]
      set capture [expr {[sta::time_sta_ui [$path target_clk_arrival]] - [sta::time_sta_ui [$path target_clk_time]]}]
      set required [sta::time_sta_ui [$path data_required_time]]
      set crpr [sta::time_sta_ui [$path check_crpr]]
      set setup [sta::time_sta_ui [$path margin]]
      set uncertainty [expr {[sta::time_sta_ui [$path target_clk_arrival]] + $crpr - $setup - $required}]
      set stages [path_stages $path $launch]
      foreach stage $stages {
        lappend nets_of {*}[dict get $stage nets]
      }
      lappend rows [dict create lane $lane edge $edge label $label \
        slack [sta::time_sta_ui [$path slack]] start $start end [plain [get_full_name [$path endpoint]]] \
        arrival [sta::time_sta_ui [$path data_arrival_time]] required $required launch $launch \
        capture $capture crpr $crpr setup $setup uncertainty $uncertainty stages $stages]
    }
  }

  # Net lengths from each level's DEF; a tile's nets go by their name inside the tile.
  set lengths {}
  set top_names {}
  set tile_names {}
  foreach net [lsort -unique $nets_of] {
    set slash [string last / $net]
    if {$slash < 0} {
      lappend top_names $net
    } else {
      lappend tile_names [string range $net [expr {$slash + 1}] end]
    }
  }
  foreach {prefix def_file} $routed {
    if {$prefix eq {}} {
      dict set lengths top [def_net_lengths $def_file $top_names]
    } else {
      dict set lengths tile [def_net_lengths $def_file [lsort -unique $tile_names]]
    }
  }

  # Wire of each stage and of each path
  set worst {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    if {![dict exists $row slack]} continue
    set total 0.0
    set longest 0.0
    set longest_net -
    set stages {}
    foreach stage [dict get $row stages] {
      set wire 0.0
      set widest 0.0
      set widest_net -
      foreach net [dict get $stage nets] {
        set length [net_length $lengths $net]
        set wire [expr {$wire + $length}]
        if {$length > $widest} {
          set widest $length
          set widest_net $net
        }
      }
      dict set stage wire_um $wire
      dict set stage net $widest_net
      lappend stages $stage
      set total [expr {$total + $wire}]
      if {$widest > $longest} {
        set longest $widest
        set longest_net $widest_net
      }
    }
    dict set row stages $stages
    dict set row wire_um $total
    dict set row longest_um $longest
    dict set row longest_net $longest_net
    lset rows $index $row
    set lane [dict get $row lane]
    if {![dict exists $worst $lane] || [dict get $row slack] < [dict get [lindex $rows [dict get $worst $lane]] slack]} {
      dict set worst $lane $index
    }
  }

  set lines {}
  lappend lines [format "%-28s %9.1f" "clk_core period (ps)" [get_property [get_clocks clk_core] period]]
  lappend lines ""
  lappend lines "Worst setup path of each edge"
  lappend lines [format "%-4s %-4s %-30s %9s %8s %10s  %s  %s" lane edge name slack_ps wire_um longest_um longest_net "startpoint -> endpoint"]
  foreach row $rows {
    if {![dict exists $row slack]} {
      lappend lines [format "%-4s %-4s %-30s %9s" [dict get $row lane] [dict get $row edge] [dict get $row label] "no path"]
      continue
    }
    lappend lines [format "%-4s %-4s %-30s %9.1f %8.1f %10.1f  %s  %s -> %s" [dict get $row lane] [dict get $row edge] \
      [dict get $row label] [dict get $row slack] [dict get $row wire_um] [dict get $row longest_um] \
      [dict get $row longest_net] [dict get $row start] [dict get $row end]]
  }

  # The whole path of each lane's worst edge
  dict for {lane index} $worst {
    set row [lindex $rows $index]
    lappend lines ""
    lappend lines "Worst edge of lane $lane: edge [dict get $row edge], [dict get $row label]"
    foreach {label key} {
      "slack (ps)" slack "data arrival (ps)" arrival "data required (ps)" required
      "launch clock (ps)" launch "capture clock (ps)" capture "clock pessimism removed (ps)" crpr
      "setup (ps)" setup "uncertainty (ps)" uncertainty
    } {
      lappend lines [format "  %-28s %9.1f" $label [dict get $row $key]]
    }
    lappend lines [format "  %-5s %8s %8s %10s %8s  %s" stage cell_ps wire_ps arrival_ps wire_um "cell output_pin net"]
    set number 0
    foreach stage [dict get $row stages] {
      lappend lines [format "  %-5d %8.1f %8.1f %10.1f %8.1f  %s %s %s" [incr number] [dict get $stage cell_ps] \
        [dict get $stage wire_ps] [dict get $stage arrival_ps] [dict get $stage wire_um] [dict get $stage cell] \
        [dict get $stage pin] [dict get $stage net]]
    }
  }
  return [join $lines "\n"]
}
