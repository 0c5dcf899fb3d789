# Top layout settings, sourced first by every stage

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

# Keeps nets on a range of routing layers but for the ways into their pins; the
# router's hook file gives the router's own command for it.
proc keep_nets_on_layer {layers nets} {
}

source_router_hooks

# Settings of the speed grade: period, constraints, repair aims and grid pitches
set grade_settings flow/grades/1062.tcl
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  set grade_settings $::env(GRADE_SETTINGS)
}
source $grade_settings

set design mpic_top
set build_dir build/mpic_top$grade_suffix
if {[info exists ::env(TOP_BUILD)] && $::env(TOP_BUILD) ne ""} {
  set build_dir $::env(TOP_BUILD)
}
set func_sdc $top_func_sdc
set shift_sdc $top_shift_sdc
set modes [list func $func_sdc shift $shift_sdc]

# The tile's build, with its pin table, its crossing plan and its views
set tile_build build/mpic_tile$grade_suffix
if {[info exists ::env(TOP_TILE_BUILD)] && $::env(TOP_TILE_BUILD) ne ""} {
  set tile_build $::env(TOP_TILE_BUILD)
}
set tile_views $tile_build/views
if {[info exists ::env(TOP_TILE_VIEWS)] && $::env(TOP_TILE_VIEWS) ne ""} {
  set tile_views $::env(TOP_TILE_VIEWS)
}

proc tile_lib {corner} {
  return $::tile_views/mpic_tile_[string tolower $corner].lib
}

set threads 4
if {[info exists ::env(TOP_THREADS)] && $::env(TOP_THREADS) ne ""} {
  set threads $::env(TOP_THREADS)
}
set_thread_count $threads

# Libraries: the slow corner, or the corners that the stage set before this file
if {![info exists corners]} {
  set corners SS
}
read_platform $corners
read_lef $tile_views/mpic_tile.lef
foreach corner $corners {
  read_liberty [tile_lib $corner]
}
use_flop_flavour $top_flop_vt
set_dont_use $dont_use_cells

# One scene for each mode and corner, named MODE_CORNER in lower case, with the
# tile's view of that corner
proc read_top_scenes {} {
  global modes corners rc_file
  foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
  foreach {mode sdc} $modes {
    foreach corner $corners {
      define_scene [string tolower ${mode}_$corner] -mode $mode \
        -liberty [concat [platform_libs $corner] [list [tile_lib $corner]]]
    }
  }
  source $rc_file
}

# Buffers that repair puts into a region join its group, since the legalizer would otherwise push
# every cell that is not a member out of the region. Repair also drops buffers over the tiles,
# where there are no rows; those in the upper half go to the strip, so they join the region whose
# span holds them.
proc join_regions {} {
  set block [ord::get_db_block]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set spans {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend spans [list [$box xMin] [$box yMin] [$box xMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {$y < $middle} continue
    foreach span $spans {
      lassign $span x0 y0 x1 group
      if {$x >= $x0 && $x < $x1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "regions: $joined cells joined the regions above them"
}

# Opening of the stages from the clock tree on: the stage's database with both modes at both
# corners, the routing layers and the sign-off reading. The command reads the layout by the
# libraries' tables with extracted wires and the derates, so the flow's timing does too.
proc open_stage {name {tree built}} {
  load_stage $name
  if {$tree eq "built"} {
    set ::clock_tree_built 1
  }
  read_top_scenes
  if {$tree eq "built"} {
    set_propagated_clock [all_clocks]
  }
  foretell_extraction $::rcx_rules
  set_routing_layers -signal M2-M7 -clock M4-M7
  aim_at_signoff_by_tables
  set_opt_config -keep_port_buffers 1
  pad_port_buffers
}

# A free site east of each south port's buffer
# With the buffers dealt over the band's rows below, each buffer keeps one free site on its east
# side, so that the legalizer leaves gaps among them (run T18 against T17 without: 3,610 jogs
# against 3,591 and 3.3 ps more hold at FF, on one placement each).
set port_buffer_padding {0 1}
if {[info exists ::env(TOP_PORT_BUFFER_PADDING)] && $::env(TOP_PORT_BUFFER_PADDING) ne ""} {
  set port_buffer_padding $::env(TOP_PORT_BUFFER_PADDING)
}
proc south_port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set south 0
    foreach bpin [$bterm getBPins] {
      if {[[$bpin getBBox] yMax] < [dbu 1.0]} {
        set south 1
      }
    }
    if {!$south} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        lappend buffers [$inst getName]
      }
    }
  }
  return [lsort -unique $buffers]
}
proc pad_port_buffers {} {
  lassign $::port_buffer_padding left right
  if {$left == 0 && $right == 0} return
  set buffers [south_port_buffers]
  set_placement_padding -instances [get_cells $buffers] -left $left -right $right
  puts "padding: [llength $buffers] south port buffers, $left site(s) left and $right right"
}

# South port buffers spread over the band's rows
# Placed by the placer alone, the output buffers, which draw nearly twice the
# input buffers' power, gathered in the three rows above the pins and the input
# buffers in the three below the tiles: the rail between two of those rows
# carried twice the band's mean current (run T14). Each class is dealt out in
# turn, west to east, over the rows that hold buffers, before the placement is
# made legal, and the classes start on different rows.
proc spread_port_buffers {first_row last_row} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= [dbu $first_row] && $y <= [dbu $last_row]} {
      dict set rows $y [$row getOrient]
    }
  }
  set ys [lsort -integer [dict keys $rows]]
  set classes {INPUT {} OUTPUT {}}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] >= [dbu 1.0]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      dict lappend classes [$bterm getIoType] [list [$box xCenter] $inst]
    }
  }
  set phase 0
  set moved 0
  foreach {class buffers} $classes {
    set index $phase
    foreach entry [lsort -integer -index 0 $buffers] {
      set inst [lindex $entry 1]
      set y [lindex $ys [expr {$index % [llength $ys]}]]
      $inst setOrient [dict get $rows $y]
      $inst setLocation [lindex [$inst getLocation] 0] $y
      incr index
      incr moved
    }
    set phase [expr {[llength $ys] / 2}]
  }
  puts "spread: $moved south port buffers dealt over [llength $ys] rows"
}

# Setup repair, then hold repair with RVT buffers alone, and a legal placement. The tiles' partial
# sums into the hubs and the scan chains need a few thousand hold buffers at the fast corner,
# which can pass the repair's default cap of a fifth of the cells.
proc repair_setup_and_hold {setup_margin hold_margin} {
  repair_timing -setup -setup_margin $setup_margin
  set fast_buffers {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}
  set_dont_use $fast_buffers
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
  unset_dont_use $fast_buffers
  set_dont_use $::dont_use_cells
  detailed_placement
  check_placement
}

# Power recovery where the build asks for it: paths with slack over the stage's aims give it
# for power, then setup and hold are repaired again to the aims
proc recover_top_power {percent setup_margin hold_margin} {
  repair_timing -recover_power $percent -setup_margin $setup_margin
  repair_setup_and_hold $setup_margin $hold_margin
}

# Markers that the router's report lists
proc router_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Nets of the south stubs by the layer of their pins: each port's net and the
# net between its buffer and the tile pin. A lane's ffe_valid, which its buffer
# takes to all four tiles, is no stub.
proc south_stub_nets {} {
  set stubs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(ffe|mlse)_} [$bterm getName]] || [regexp {^ffe_valid} [$bterm getName]]} continue
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set port_net [$bterm getNet]
    dict lappend stubs $layer [$port_net getName]
    foreach iterm [$port_net getITerms] {
      foreach pin [[$iterm getInst] getITerms] {
        set net [$pin getNet]
        if {[$pin getSigType] eq "SIGNAL" && $net ne "NULL" && $net ne $port_net} {
          dict lappend stubs $layer [$net getName]
        }
      }
    }
  }
  return $stubs
}

# Rows under the tiles
# The top's own rows stand only in the band and the strip, but OpenROAD's
# placement checker indexes the rows by height and fails on the strip's rows
# when the rows between them are missing. So the final database gets one row
# under each tile at every row height between the band and the strip. They
# come after the power grid, whose followpins would short the tiles' rails,
# and after placement, to which they would look like free room. A tile covers
# its rows, and the row heights at the tiles' edges that it leaves free take a
# placement blockage.
proc add_tile_rows {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set height [$site getHeight]
  set heights {}
  foreach row [$block getRows] {
    dict set heights [lindex [$row getOrigin] 1] 1
  }
  set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set lowest [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] yMin }]]
  set highest [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] yMax }]]
  set added 0
  for {set y [expr {$lowest / $height * $height}]} {$y < $highest + $height} {incr y $height} {
    if {[dict exists $heights $y]} continue
    foreach tile $tiles {
      set box [$tile getBBox]
      set orient [expr {($y / $height) % 2 ? "MX" : "R0"}]
      odb::dbRow_create $block TILE_ROW_$added $site [$box xMin] $y $orient HORIZONTAL \
        [expr {([$box xMax] - [$box xMin]) / $site_width}] $site_width
      if {$y < [$box yMin] || $y + $height > [$box yMax]} {
        odb::dbBlockage_create $block [$box xMin] $y [$box xMax] [expr {$y + $height}]
      }
      incr added
    }
  }
  puts "rows: $added rows under the tiles"
}
