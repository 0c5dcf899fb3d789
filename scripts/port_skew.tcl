# clk_core port-register skew at one corner, timed flat so that the tiles' registers on port paths count with the top's own

set corner [expr {[info exists ::env(SKEW_CORNER)] ? [string toupper $::env(SKEW_CORNER)] : "?"}]

proc fail {message} {
  puts "PORT SKEW FAIL $::corner: $message"
  exit 1
}

source flow/common/platform.tcl

# Level step, run ahead of the corners for the tile and the top (SKEW_LEVEL): what the level's
# final database gives now, for the corners to hold their inputs against
if {[info exists ::env(SKEW_LEVEL)]} {
  set level $::env(SKEW_LEVEL)
  set sources $::env(SKEW_OUT)/sources
  set build [dict get [list tile $::env(SKEW_TILE_BUILD) top $::env(SKEW_TOP_BUILD)] $level]
  file mkdir $sources
  read_db $build/final.odb

  # Netlist without the fill and tap cells, as the finish stages write it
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
  write_verilog -remove_cells [lsort -unique $physical_cells] $sources/$level.v

  # The tile's abstract, as the tile writes it for the top and as the top's database holds it
  if {$level eq "tile"} {
    write_abstract_lef -bloat_occupied_layers $sources/tile_abstract.lef
    read_lef $sources/tile_abstract.lef
  }
  set master [[ord::get_db] findMaster mpic_tile]
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [$mterm getName] $box
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes obstruction $box
  }
  set shapes {}
  foreach {name box} $boxes {
    lappend shapes "$name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  set out [open $sources/$level.abstract w]
  puts $out "size [$master getWidth] [$master getHeight]"
  puts $out [join [lsort $shapes] \n]
  close $out

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $sources/$level.spef
  exit 0
}

# Inputs
foreach name {SKEW_CORNER SKEW_TOP_BUILD SKEW_TILE_BUILD SKEW_TILE_SPEF SKEW_SDC SKEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {$corner ni {SS FF}} {
  fail "the corners are SS and FF, not $corner"
}
set top_build $::env(SKEW_TOP_BUILD)
set tile_build $::env(SKEW_TILE_BUILD)
set tile_spef $::env(SKEW_TILE_SPEF)
set sdc_file $::env(SKEW_SDC)
set out_dir $::env(SKEW_OUT)
set top_db $top_build/final.odb
set tile_db $tile_build/final.odb
foreach file [list $top_db $top_build/final.v $top_build/final.spef $tile_db $tile_build/final.v $sdc_file] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {![file readable $tile_spef]} {
  fail "$tile_spef is missing (flat timing extracts it)"
}

# Netlists and parasitics must be what the final databases give now, as the level step wrote
# them again, and the top's database must hold the abstract that the tile's database gives.
set sources $out_dir/sources
foreach file [list $sources/tile.v $sources/tile.spef $sources/tile.abstract \
                   $sources/top.v $sources/top.spef $sources/top.abstract] {
  if {![file readable $file]} {
    fail "$file is missing, see [file rootname $file].log"
  }
}
proc contents {file} {
  set channel [open $file rb]
  set text [read $channel]
  close $channel
  return $text
}
foreach {file database source} [list $top_build/final.v $top_db $sources/top.v \
                                     $tile_build/final.v $tile_db $sources/tile.v] {
  if {[contents $file] ne [contents $source]} {
    fail "$file is not the netlist that $database writes, so it is left from an earlier run"
  }
}
if {[contents $sources/top.abstract] ne [contents $sources/tile.abstract]} {
  fail "$top_db holds another abstract of mpic_tile than $tile_db gives, so the top was built on another tile"
}

# The finish stage extracts the block still in memory. An extraction of the saved database
# numbers the nodes of a few nets otherwise and rounds some values apart in the last digit, while
# the nets, their connections and their totals agree. So parasitics are held against the
# database's extraction from the name map on, without the node lines, and each net's total
# capacitance within a millionth of itself and one unit of the last printed digit.
proc nets {file} {
  set text [contents $file]
  set start [string first "\n*NAME_MAP" $text]
  if {$start < 0} {
    fail "$file holds no name map"
  }
  set text [string range $text $start end]
  regsub -all -line {^[0-9].*\n} $text {} text
  set lines {}
  set totals {}
  foreach line [split $text \n] {
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
      lappend lines "*D_NET $net"
      lappend totals $total
    } else {
      lappend lines $line
    }
  }
  return [list $lines $totals]
}
proc same_totals {first second} {
  if {[llength $first] != [llength $second]} {
    return 0
  }
  foreach a $first b $second {
    if {![string is double -strict $a] || ![string is double -strict $b]} {
      return 0
    }
    set scale [expr {max(abs($a), abs($b))}]
    if {abs($a - $b) > 1e-6 * $scale + 1.5e-9} {
      return 0
    }
  }
  return 1
}
foreach {file database source} [list $top_build/final.spef $top_db $sources/top.spef \
                                     $tile_spef $tile_db $sources/tile.spef] {
  lassign [nets $file] file_lines file_totals
  lassign [nets $source] source_lines source_totals
  if {$file_lines ne $source_lines || ![same_totals $file_totals $source_totals]} {
    fail "$file is not the extraction of $database, so it is left from an earlier run"
  }
}

# Flat design
foreach lib [platform_libs $corner] {
  read_liberty $lib
}
read_verilog $tile_build/final.v
read_verilog $top_build/final.v
link_design mpic_top
set tiles [get_cells -filter "ref_name == mpic_tile" *]
if {[llength $tiles] != 16} {
  fail "$top_build/final.v holds [llength $tiles] tiles, not 16"
}
read_spef $top_build/final.spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# The functional constraints, less the line that sources the sign-off command's own procedures.
# The budgets count from the ideal edge here, since they move slacks but never a clock arrival.
file mkdir $out_dir
set tag [string tolower $corner]
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set flat_sdc [open $out_dir/mpic_top.port_skew_$tag.sdc w]
foreach line $lines {
  if {![regexp {^\s*source\s} $line]} {
    puts $flat_sdc $line
  }
}
close $flat_sdc
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
read_sdc $out_dir/mpic_top.port_skew_$tag.sdc
set_propagated_clock [all_clocks]

# Limit: 5% of the constraints' period, which must be the grade's
set period [get_property [get_clocks clk_core] period]
if {[info exists ::env(SKEW_PERIOD_PS)] && $::env(SKEW_PERIOD_PS) ne "" && abs($period - $::env(SKEW_PERIOD_PS)) > 0.5} {
  fail "$sdc_file gives clk_core a period of [format %g $period] ps, the grade $::env(SKEW_PERIOD_PS) ps"
}
set limit [expr {0.05 * $period}]
if {[info exists ::env(SKEW_LIMIT_PS)] && $::env(SKEW_LIMIT_PS) ne ""} {
  set limit $::env(SKEW_LIMIT_PS)
}

# Rising-edge registers of clk_core, by instance
set clock_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# Registers on the port paths. The FFE and MLSE ports meet no register of the top, only the
# tiles' input and output registers, so the registers that a port's budget counts on are read
# flat. With the tiles as black boxes only the six scan-end registers of the top would count.
# Paths under set_max_delay (the resets into their synchronizers) count from the ideal edge
# and stay out.
set registers {}
set ports {}
set unmatched {}
foreach side {max min} {
  set inputs [find_timing_paths -from [all_inputs] -to [get_clocks clk_core] -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 16 -unique_paths_to_endpoint]
  set outputs [find_timing_paths -from [get_clocks clk_core] -to [all_outputs] -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 16 -unique_paths_to_endpoint]
  foreach {ends start_clock register_pin port_pin} [list $inputs startpoint_clock endpoint startpoint \
                                                         $outputs target_clk startpoint endpoint] {
    foreach end $ends {
      if {[$end is_unconstrained] || [$end is_path_delay] || [get_name [$end $start_clock]] ne "clk_core"} {
        continue
      }
      set register [get_full_name [get_cells -of_objects [$end $register_pin]]]
      if {![dict exists $clock_pins $register]} {
        dict set unmatched $register [get_full_name [$end $register_pin]]
        continue
      }
      dict set registers $register 1
      dict set ports [get_full_name [$end $port_pin]] 1
    }
  }
}
if {[dict size $unmatched]} {
  fail "[dict size $unmatched] port paths of clk_core end at no rising-edge register of clk_core, first [lindex [dict values $unmatched] 0]"
}
if {![dict size $registers]} {
  fail "no register on a path from or to a clk_core port"
}

# Arrival of each register: the mean of its early and late rising clock arrival, as flat timing
# reads the mean arrival that the budgets count from
set arrivals {}
foreach register [dict keys $registers] {
  set pin [dict get $clock_pins $register]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no rising clk_core arrival at [get_full_name $pin]"
  }
  dict set arrivals $register [expr {($early + $late) / 2.0}]
}
set count [dict size $arrivals]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / $count}]
set distances [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap {register time} $arrivals {
  list $register [expr {abs($time - $mean)}]
}]]]
lassign $distances farthest skew

# Report: the registers of each level, then the farthest ones
set report [open $out_dir/port_skew_$tag.rpt w]
puts $report "clk_core port-register skew of mpic_top at $corner in functional mode, flat with [llength $tiles] tiles"
puts $report ""
puts $report [format "%-34s %10d" "clk_core ports with a path" [dict size $ports]]
puts $report [format "%-34s %10.1f" "clk_core period (ps)" $period]
puts $report [format "%-34s %10.2f" "limit (ps)" $limit]
puts $report [format "%-34s %10.1f" "mean arrival (ps)" $mean]
puts $report [format "%-34s %10.1f" "largest distance from the mean (ps)" $skew]
puts $report ""
puts $report [format "%-8s %9s %12s %12s" level registers earliest_ps latest_ps]
foreach {level pattern} {top {^[^/]+$} tiles {/}} {
  set times [lmap {register time} $arrivals { expr {[regexp $pattern $register] ? $time : [continue]} }]
  if {[llength $times]} {
    puts $report [format "%-8s %9d %12.1f %12.1f" $level [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
puts $report ""
puts $report [format "%-12s %-12s  %s" arrival_ps distance_ps register]
foreach {register distance} [lrange $distances 0 39] {
  puts $report [format "%-12.1f %-12.1f  %s" [dict get $arrivals $register] $distance $register]
}
close $report

set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
puts [format "PORT SKEW %s %s: %.1f ps from the mean of %.1f ps (at most %g ps), %d registers on %d clk_core ports, farthest %s at %.1f ps" \
  $verdict $corner $skew $mean $limit $count [dict size $ports] $farthest [dict get $arrivals $farthest]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
