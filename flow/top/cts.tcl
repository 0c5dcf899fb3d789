# Top clock trees, then setup and hold repair against them

set corners {SS FF}
source flow/top/setup.tcl
source flow/top/report.tcl
open_stage 3_place before

# Placement regions
# The regions served placement and end here. The tree builder puts no buffer into a region of
# which it is not a member, so with the hubs' regions standing it left leaf buffers on their edges,
# up to 45 um from their registers, and a hub register took its clock 59 ps after the mean of the
# port registers (run G07).
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

set die_width [microns [[$block getDieArea] dx]]
set die_height [microns [[$block getDieArea] dy]]

# Tile row, lanes and the north strip
set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_x [microns [lindex [$inst getLocation] 0]]
    set tile_width [microns [[$inst getMaster] getWidth]]
  }
}
set tile_x [lsort -real $tile_x]
set tile_pitch [expr {[lindex $tile_x 1] - [lindex $tile_x 0]}]
set channel [expr {$tile_pitch - $tile_width}]
set lanes 4
set tiles_per_lane 4
set lane_width [expr {$tiles_per_lane * $tile_pitch}]
set lane_west [expr {[lindex $tile_x 0] - $channel / 2}]

proc lane_middle {lane} {
  global lane_west lane_width
  return [expr {$lane_west + ($lane + 0.5) * $lane_width}]
}

proc lane_of {x} {
  global lane_west lane_width lanes
  return [expr {max(0, min($lanes - 1, int(floor(($x - $lane_west) / $lane_width))))}]
}

proc port_x {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc sink_x {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# A clock buffer centred on x in the strip's row of the given index, counted
# down from the top row, fixed there so that neither the builder nor the
# legalizer moves it
proc clock_buffer {name master input output x row} {
  global row_height die_height
  set cell [[ord::get_db] findMaster $master]
  set site 0.054
  set left [expr {round(($x - [microns [$cell getWidth]] / 2) / $site) * $site}]
  set bottom [expr {$die_height - ($row + 1) * $row_height}]
  set buffer [add_buffer $name $master $input $output [dbu $left] [dbu $bottom]]
  if {$row % 2} {
    $buffer setOrient MX
    $buffer setLocation [dbu $left] [dbu $bottom]
  }
  $buffer setPlacementStatus FIRM
  $output setSigType CLOCK
  return $buffer
}

# Sinks of a port's net: the clock pins of registers, gates and tiles
proc take_sinks {port} {
  set net [port_net $port]
  set sinks [$net getITerms]
  foreach iterm $sinks {
    $iterm disconnect
  }
  return $sinks
}

# clk_core trunk
# An H-tree in the strip. The port buffer at the north-centre pin drives a
# repeater at the middle of lanes 1 and 2, each a trunk buffer midway between
# the middles of two lanes, and those the tap buffers at the middle of each
# lane: every tap lies 246 um of wire, in hops of 82 um, and four buffers from
# the pin. The register tap of a lane takes every top register above the lane,
# the register bank included, and the clock pins of the lane's four tiles,
# which count with the tiles' internal insertion delay, so the tree builder
# puts the top's registers level with the tiles' registers. A second tap at
# each lane's middle, with the same load in every lane, takes the tile pins
# once the registers' trees stand.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_row 20
set core_sinks [take_sinks clk_core]
set core_root [new_net clk_core_root]
clock_buffer clk_core_port_buffer $trunk_cell [port_net clk_core] $core_root [port_x clk_core] $trunk_row
set trunk_cells [list clk_core_port_buffer]
set lane_nets {}
set tile_nets {}
foreach {side first} {west 0 east 2} {
  set inner [expr {$first == 0 ? 1 : 2}]
  set repeated [new_net clk_core_repeated_$side]
  clock_buffer clk_core_repeater_$side $trunk_cell $core_root $repeated [lane_middle $inner] $trunk_row
  set trunk_net [new_net clk_core_$side]
  set x [expr {([lane_middle $first] + [lane_middle [expr {$first + 1}]]) / 2}]
  clock_buffer clk_core_trunk_$side $trunk_cell $repeated $trunk_net $x $trunk_row
  lappend trunk_cells clk_core_repeater_$side clk_core_trunk_$side
  foreach lane [list $first [expr {$first + 1}]] {
    set lane_net [new_net clk_core_lane$lane]
    clock_buffer clk_core_lane${lane}_tap $trunk_cell $trunk_net $lane_net [lane_middle $lane] [expr {$trunk_row + 1}]
    set tile_net [new_net clk_core_tiles$lane]
    clock_buffer clk_core_tiles${lane}_tap $trunk_cell $trunk_net $tile_net [lane_middle $lane] [expr {$trunk_row + 2}]
    lappend trunk_cells clk_core_lane${lane}_tap clk_core_tiles${lane}_tap
    lappend lane_nets $lane_net
    lappend tile_nets $tile_net
  }
}
foreach iterm $core_sinks {
  $iterm connect [lindex $lane_nets [lane_of [sink_x $iterm]]]
}
foreach net $lane_nets {
  puts "clock: [$net getName] takes [llength [$net getITerms]] sinks"
}

# pclk: a port buffer, then a tree of its own
set bank_root [new_net pclk_root]
set bank_sinks [take_sinks pclk]
clock_buffer pclk_port_buffer BUFx6f_ASAP7_75t_L [port_net pclk] $bank_root [port_x pclk] [expr {$trunk_row + 1}]
lappend trunk_cells pclk_port_buffer
foreach iterm $bank_sinks {
  $iterm connect $bank_root
}
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}

# Trees behind the clock gates first, then on the lane taps and the pclk
# root. The builder keeps what stands behind a gate and balances each gate's
# clock pin against the registers by the delay that it finds there, which it
# cannot do while it builds both at once.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# Clock buffers are LVT: the other flavours are barred while the trees are built.
set other_buffers {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL INV*_ASAP7_75t_R INV*_ASAP7_75t_SL}
set_dont_use $other_buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_options [list -buf_list $clock_buffers -sink_clustering_size 24 -sink_clustering_max_diameter 20 \
  {*}[clock_tree_limits]]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net [concat $lane_nets [list $bank_root]] { $net getName }] {*}$tree_options
unset_dont_use $other_buffers
set_dont_use $dont_use_cells
detailed_placement
save_stage 4_1_tree

# Port budgets follow the tree: the constraints are read again, so their
# delays count from the registers' mean clock arrival.
reread_constraints $modes
estimate_parasitics -placement

# Tile clock pins
# The builder balances the top's registers against the tiles' registers by the
# insertion delay of the tile's view, but leaves the tiles' clock pins up to
# 50 ps apart. A tile whose registers run early launches its results too soon
# for hold at the south pins, where no hold buffer may stand in a stub, and one
# that runs late takes the samples too late for hold at its inputs. So each
# tile pin is taken off the builder's tree and fed straight from its lane's
# tile tap. Then, at the fast corner, the tiles' registers are set a lead
# ahead of the mean of the top's registers: buffers in front of the lanes'
# register taps while the latest tile is late, the tile taps resized, and
# buffers in front of each tile pin that is still early. Each ps of lead
# moves about 1 ps of hold at FF from the results to the samples. With the
# band's buffers spread over its nine rows, a lead of 7 ps left the results
# 3.5 ps and the samples 22.6 ps (run T22), and level tiles leave them 11.4
# and 14.3 ps (T23), so the lead is 0.
proc tile_insertion {corner} {
  set stream [open [tile_lib $corner]]
  set text [read $stream]
  close $stream
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"} $type]
    if {![regexp $pattern $text -> values]} {
      error "no $type in [tile_lib $corner]"
    }
    # the second index of the tile's clock slew, 5 ps
    lappend delays [lindex [split $values ,] 1]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

proc tile_clock_pins {} {
  set pins {}
  foreach pin [get_pins */clk_core] {
    if {[get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tile_branch_buffer {name input output iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set buffer [add_buffer $name BUFx4_ASAP7_75t_L $input $output $x [expr {[$box yMax] + [dbu 0.6]}]]
  $output setSigType CLOCK
  return $buffer
}

proc feed_tile_clocks {tap_nets} {
  foreach pin [tile_clock_pins] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    set box [$iterm getBBox]
    set lane [lane_of [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    $iterm disconnect
    $iterm connect [lindex $tap_nets $lane]
  }
  remove_dangling_drivers
}

proc mean_register_arrival {scene} {
  set registers [dict get [::clock_arrival::sinks clk_core] $scene]
  return [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
}

proc tile_pin_arrivals {scene} {
  set arrivals {}
  foreach pin [tile_clock_pins] {
    dict set arrivals [get_full_name $pin] [pin_clock_arrival $pin clk_core $scene]
  }
  return $arrivals
}

# A buffer in front of a tap, in the given row of the strip
proc delay_tap {tap name row {master BUFx4_ASAP7_75t_L}} {
  set inst [[ord::get_db_block] findInst $tap]
  set input [$inst findITerm A]
  set feed [$input getNet]
  set delayed [new_net ${name}_net]
  unset_dont_touch [get_cells $tap]
  $input disconnect
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  clock_buffer $name $master $feed $delayed $x $row
  $input connect $delayed
  set_dont_touch [get_cells [list $tap $name]]
}

proc remove_front {tap name} {
  set block [ord::get_db_block]
  set front [$block findInst $name]
  set feed [[$front findITerm A] getNet]
  set delayed [[$front findITerm Y] getNet]
  set input [[$block findInst $tap] findITerm A]
  $input disconnect
  odb::dbInst_destroy $front
  odb::dbNet_destroy $delayed
  $input connect $feed
}

# Another cell for a fixed clock buffer, centred where the old one stood
proc resize_clock_buffer {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  replace_cell [get_cells $name] $master
  set site [dbu 0.054]
  set left [expr {round(($middle - [[$inst getMaster] getWidth] / 2.0) / $site) * $site}]
  $inst setPlacementStatus PLACED
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
}

proc mean_arrival {pins scene} {
  set times [lmap pin $pins { pin_clock_arrival $pin clk_core $scene }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc lane_means {pins scene} {
  return [dict map {lane lane_pins} $pins { mean_arrival $lane_pins $scene }]
}

# Tap cells by their delay at SS against BUFx12f, the fastest, on the tree of run C03: BUFx6f +1.5,
# BUFx16f +3.7, BUFx4f +5, BUFx10 +6.4, BUFx12 +9, BUFx8 and BUFx24 +10 ps. A BUFx12f in front
# adds 13 ps and a BUFx4 25 ps, so the pairs reach 35 ps in steps of 3 ps at most. The delay
# does not follow the drive, so every pair is tried and the nearest kept.
set tap_cells {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set front_cells {BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_L}

proc match_tap {tap cells pins scene target front row} {
  unset_dont_touch [get_cells $tap]
  set best {}
  foreach front_cell [linsert $::front_cells 0 {}] {
    if {$front_cell ne {}} {
      if {[[ord::get_db_block] findInst $front] eq "NULL"} {
        delay_tap $tap $front $row $front_cell
        unset_dont_touch [get_cells [list $tap $front]]
      } else {
        resize_clock_buffer $front $front_cell
      }
    }
    foreach tap_cell $cells {
      resize_clock_buffer $tap $tap_cell
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $pins $scene] - $target)}]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $front_cell $tap_cell]
      }
    }
  }
  lassign [lrange $best 1 end] front_cell tap_cell
  if {$front_cell eq {}} {
    remove_front $tap $front
  } else {
    resize_clock_buffer $front $front_cell
    set_dont_touch [get_cells $front]
  }
  resize_clock_buffer $tap $tap_cell
  set_dont_touch [get_cells $tap]
}

# Each lane's means before and after, and the cells on its tap
proc tap_table {title prefix before after} {
  set block [ord::get_db_block]
  set lines [list $title [format "%-6s %8s %8s  %s" lane before after cells]]
  foreach lane [lsort -integer [dict keys $after]] {
    set cells [[[$block findInst ${prefix}${lane}_tap] getMaster] getName]
    foreach inst [$block getInsts] {
      if {[string match ${prefix}${lane}_balance* [$inst getName]]} {
        lappend cells "[[$inst getMaster] getName] in front"
      }
    }
    lappend lines [format "%-6d %8.1f %8.1f  %s" $lane [dict get $before $lane] [dict get $after $lane] \
      [join $cells ", "]]
  }
  set spreads [lmap values [list $before $after] {
    expr {[tcl::mathfunc::max {*}[dict values $values]] - [tcl::mathfunc::min {*}[dict values $values]]}
  }]
  lappend lines [format "%-6s %8.1f %8.1f" spread {*}$spreads]
  return [join $lines "\n"]
}

# Clock pins of each lane's hub registers, grouped as the tree report groups them
proc hub_clock_pins {scene} {
  set pins {}
  dict for {pin time} [dict get [clock_sink_latencies clk_core] $scene] {
    if {[regexp {^g_lane\[(\d+)\]\.u_hub} [get_full_name [$pin instance]] -> lane]} {
      dict lappend pins $lane $pin
    }
  }
  if {[dict size $pins] != $::lanes} {
    error "clock: hub registers found in [dict size $pins] lanes of $::lanes"
  }
  return $pins
}

# The builder balances each lane's registers on their own, and lane 3's tree came out a level
# short, its registers 50 ps ahead of the other lanes' at SS (run T08). A lane whose hub
# registers are early by more than the tolerance gets the tap cell, and if need be a buffer in
# front, that brings them nearest the latest lane. Whole buffers of 25 ps, with a tolerance as
# wide, left lane 2 19 ps early (run C03). The balance runs once the tile pins have left the lanes'
# trees, because that alone moved the hubs of lanes 1 and 2 20 ps earlier and those of lanes 0
# and 3 13 to 15 ps.
proc balance_lane_taps {scene tolerance rounds} {
  set pins [hub_clock_pins $scene]
  set before [lane_means $pins $scene]
  set means $before
  for {set round 0} {$round < $rounds} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set changed 0
    dict for {lane mean} $means {
      if {$mean >= $latest - $tolerance} continue
      match_tap clk_core_lane${lane}_tap $::tap_cells [dict get $pins $lane] $scene $latest \
        clk_core_lane${lane}_balance$round [expr {$::trunk_row - 1 - $round}]
      incr changed
    }
    estimate_parasitics -placement
    set means [lane_means $pins $scene]
    if {!$changed} break
  }
  return [tap_table "Lane register taps, hub registers' mean clock arrival at $scene (ps)" clk_core_lane \
    $before $means]
}

# While the latest tile pin is late for the registers, one more buffer goes in front of every
# lane's register tap, which moves all the top's registers later together.
proc delay_register_taps {scene corner lead tolerance rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set target [expr {[mean_register_arrival $scene] - [tile_insertion $corner] - $lead}]
    set latest [tcl::mathfunc::max {*}[dict values [tile_pin_arrivals $scene]]]
    puts [format "clock: latest tile pin %.1f ps at %s against %.1f" $latest $scene $target]
    if {$latest <= $target + $tolerance} break
    for {set lane 0} {$lane < 4} {incr lane} {
      delay_tap clk_core_lane${lane}_tap clk_core_lane${lane}_delay$round [expr {$::trunk_row + 3 + $round}]
    }
    estimate_parasitics -placement
  }
}

# The balanced lanes move the registers' mean by a few ps, less than a tile pin's buffer, so a
# lane's tiles that are early on the whole first get the tile tap cell that brings their mean
# nearest the aim. Tile taps keep a BUFx12f's drive at least, because a BUFx8 raised the slew at
# its tile pins from 67 to 84 ps at SS.
set tile_tap_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc level_tile_taps {scene corner lead tolerance} {
  set target [expr {[mean_register_arrival $scene] - [tile_insertion $corner] - $lead}]
  set pins {}
  foreach pin [tile_clock_pins] {
    if {![regexp {^g_lane\[(\d+)\]} [get_full_name $pin] -> lane]} {
      error "clock: no lane in the tile pin [get_full_name $pin]"
    }
    dict lappend pins $lane $pin
  }
  set before [lane_means $pins $scene]
  dict for {lane mean} $before {
    if {$mean >= $target - $tolerance} continue
    match_tap clk_core_tiles${lane}_tap $::tile_tap_cells [dict get $pins $lane] $scene $target \
      clk_core_tiles${lane}_balance [expr {$::trunk_row - 3}]
  }
  estimate_parasitics -placement
  set title [format "Lane tile taps, tile pins' mean clock arrival at %s against %.1f (ps)" $scene $target]
  return [tap_table $title clk_core_tiles $before [lane_means $pins $scene]]
}

# Each tile pin that is early for the registers gets a buffer in front of it, round by round.
proc level_tile_clocks {scene corner lead tolerance rounds} {
  set target [expr {[mean_register_arrival $scene] - [tile_insertion $corner] - $lead}]
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [tile_pin_arrivals $scene]
    set added 0
    dict for {name arrival} $arrivals {
      if {$arrival >= $target - $tolerance} continue
      set iterm [[ord::get_db_block] findITerm $name]
      set tile [string map {\\ {} . _ [ {} ] {}} [[$iterm getInst] getName]]
      set delay [new_net ${tile}_clock_delayed$round]
      set feed [$iterm getNet]
      $iterm disconnect
      tile_branch_buffer ${tile}_clock_delay$round $feed $delay $iterm
      $iterm connect $delay
      incr added
    }
    puts [format "clock: tile pins %.1f to %.1f ps at %s against %.1f, %d delay buffers added" \
      [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
      $scene $target $added]
    if {!$added} break
    estimate_parasitics -placement
  }
}

feed_tile_clocks $tile_nets
estimate_parasitics -placement
set tap_balance [balance_lane_taps func_ss 4.0 2]
puts $tap_balance
set tile_lead $top_tile_clock_lead
delay_register_taps func_ff FF $tile_lead 8.0 6
set tile_balance [level_tile_taps func_ff FF $tile_lead 1.5]
puts $tile_balance
level_tile_clocks func_ff FF $tile_lead 8.0 8
detailed_placement
estimate_parasitics -placement
reread_constraints $modes
set balance_before [tree_balance clk_core]
puts $balance_before
puts [scene_slacks]

# Setup and hold repair
repair_setup_and_hold $top_cts_setup_margin $top_cts_hold_margin
if {$top_power_recovery > 0} {
  recover_top_power $top_power_recovery $top_cts_setup_margin $top_cts_hold_margin
}
estimate_parasitics -placement
save_stage 4_cts

write_tree_report $build_dir/cts.rpt "mpic_top after the clock trees and repair, placement wires, read by the tables" clk_core 20
set out [open $build_dir/cts.rpt a]
puts $out ""
puts $out $tap_balance
puts $out ""
puts $out $tile_balance
puts $out ""
puts $out "Clock arrival before repair"
puts $out $balance_before
puts $out ""
puts $out "Clock arrival after repair"
puts $out [tree_balance clk_core]
puts $out ""
puts $out [tree_balance pclk]
close $out
report_late_paths $build_dir/cts_failing.tsv
