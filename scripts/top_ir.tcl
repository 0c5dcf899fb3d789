# Static drop of the block's own grid, with each tile drawing its current where
# the block delivers it: at the crossings of the tile's M5 straps with the
# block's M6 straps, as the tile's own drop run is fed.
#
# The sign-off command puts a hardened tile's whole current on one node near
# the tile's centre and lets it spread through the tile's M5 straps, which the
# tile's own run already judges from the crossings. This check takes the
# tiles out of a scratch copy of the routed block and puts one current sink on
# each crossing instead, each carrying an equal share of the tile's power. The
# block's own cells draw the power that the sign-off run's power check found
# for them. The feed points are the committed ones of the block's sign-off
# configuration. Resistances are the platform's: ohms per micron of the
# narrowest wire, and ohms per cut.
#
# Run with openroad. Environment:
#   IR_DEF         the routed block (DEF)
#   IR_TILE_LEF    the tile's abstract
#   IR_POWER       instances.tsv of the block's sign-off power check (watts)
#   IR_TILE_REPORT report.json of the tile's sign-off run (its power_mw)
#   IR_SOURCES     the committed feed points (TOML)
#   IR_CROSSINGS   the tile's crossing plan (net,layer,x,y in tile coordinates)
#   IR_OUT         folder for the voltage and current files and the report
#   IR_LIMIT_PCT   allowed drop, in percent of the supply
#   IR_VOLTS       supply
# Ends with "TOP IR PASS" or "TOP IR FAIL"; any error fails.

package require json

source flow/common/platform.tcl

proc fail {message} {
  puts "TOP IR FAIL: $message"
  exit 1
}

foreach name {IR_DEF IR_TILE_LEF IR_POWER IR_TILE_REPORT IR_SOURCES IR_CROSSINGS IR_OUT IR_LIMIT_PCT IR_VOLTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {IR_DEF IR_TILE_LEF IR_POWER IR_TILE_REPORT IR_SOURCES IR_CROSSINGS} {
  if {![file readable $::env($name)]} {
    fail "$name: $::env($name) cannot be read"
  }
}
set volts $::env(IR_VOLTS)
set limit $::env(IR_LIMIT_PCT)
file mkdir $::env(IR_OUT)

# One sink master a net: a block with a single supply pin on M5, as wide as the
# tile's M5 strap and as tall as the block's M6 strap. It is written as a LEF
# into the output folder and read with the others, so that timing knows it.
set sink_width 0.120
set sink_height 0.160
set sink_lef $::env(IR_OUT)/crossing_sinks.lef
set lef [open $sink_lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "MACRO SINK_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $sink_width BY $sink_height ;"
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef "        RECT 0 0 $sink_width $sink_height ;\n    END\n  END $net\nEND SINK_$net"
}
puts $lef "END LIBRARY"
close $lef

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(IR_TILE_LEF)
read_lef $sink_lef
read_def $::env(IR_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDefUnits])}]
}
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

# Resistances from the platform's RC settings
set rc_file [file join [file dirname $tech_lef] .. setRC.tcl]
set rc [open $rc_file]
set set_layers 0
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohm_per_um]} {
    set layer [$tech findLayer $name]
    set width [um [$layer getWidth]]
    $layer setResistance [expr {$kohm_per_um * 1000.0 * $width}]
    incr set_layers
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohm]} {
    [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
    incr set_layers
  }
}
close $rc
if {$set_layers < 14} {
  fail "only $set_layers layer resistances read from $rc_file"
}

# The tile's power, from its own sign-off run
set report [open $::env(IR_TILE_REPORT)]
set tile_report [json::json2dict [read $report]]
close $report
if {![dict exists $tile_report figures power_mw]} {
  fail "$::env(IR_TILE_REPORT) has no power_mw figure"
}
set tile_watts [expr {[dict get $tile_report figures power_mw] / 1000.0}]
if {![dict exists $tile_report figures ir_drop_pct]} {
  fail "$::env(IR_TILE_REPORT) has no ir_drop_pct figure"
}
set tile_own_pct [dict get $tile_report figures ir_drop_pct]
set tile_sum_limit 2.0

# The tile's crossings, per net
set crossings {VDD {} VSS {}}
set plan [open $::env(IR_CROSSINGS)]
gets $plan
while {[gets $plan line] >= 0} {
  lassign [split $line ,] net layer x y
  dict lappend crossings $net [list $layer $x $y]
}
close $plan

# Tiles out, sinks in
set tiles 0
set sinks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mpic_tile"} continue
  lassign [$inst getLocation] origin_x origin_y
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is not in R0"
  }
  foreach net {VDD VSS} {
    set master [$db findMaster SINK_$net]
    set net_object [$block findNet $net]
    foreach point [dict get $crossings $net] {
      lassign $point layer x y
      set sink [odb::dbInst_create $block $master "sink_${sinks}"]
      $sink setLocation [expr {$origin_x + [dbu [expr {$x - $sink_width / 2}]]}] \
        [expr {$origin_y + [dbu [expr {$y - $sink_height / 2}]]}]
      $sink setPlacementStatus FIRM
      [$sink findITerm $net] connect $net_object
      dict set sink_watts sink_${sinks} [expr {$tile_watts / [llength [dict get $crossings $net]]}]
      dict set sink_tile sink_${sinks} [string map {\\ {}} [$inst getName]]
      incr sinks
    }
  }
  odb::dbInst_destroy $inst
  incr tiles
}
if {$tiles != 16} {
  fail "$tiles tiles found, 16 expected"
}
puts "top_ir: 16 tiles replaced by $sinks crossing sinks, [format %.3f [expr {1000 * $tile_watts}]] mW a tile"

# Power of the block's own cells
set power [open $::env(IR_POWER)]
gets $power
set cell_watts {}
while {[gets $power line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set cell_watts $name $total
}
close $power

set scene [sta::cmd_scene]
set unpowered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $sink_watts $name]} {
    psm::set_inst_power $inst $scene [dict get $sink_watts $name]
  } elseif {[dict exists $cell_watts $name]} {
    psm::set_inst_power $inst $scene [dict get $cell_watts $name]
  } elseif {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr unpowered
  }
}
if {$unpowered} {
  fail "$unpowered cells have no power in $::env(IR_POWER)"
}

# Feed points: each net's pins are the committed points alone
set sources [open $::env(IR_SOURCES)]
set text [read $sources]
close $sources
foreach net {VDD VSS} {
  if {![regexp "\n$net = \\\[(.*?)\n\\\]" $text -> body]} {
    fail "no $net points in $::env(IR_SOURCES)"
  }
  set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $body]
  dict set source_points $net {}
  foreach {all layer x y} $points {
    dict lappend source_points $net [list $layer $x $y]
  }
}

set results {}
set tile_worst {VDD {} VSS {}}
set middle [um [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]]
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  foreach other {VDD VSS} {
    set_pdnsim_net_voltage -net $other -voltage [expr {$other eq "VDD" ? $volts : 0}]
  }
  foreach port [$net_object getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net_object getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net_object ${net}_feed]
  }
  set pin [odb::dbBPin_create $port]
  set half [dbu 0.272]
  foreach point [dict get $source_points $net] {
    lassign $point layer x y
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {[dbu $x] - $half}] [expr {[dbu $y] - $half}] \
      [expr {[dbu $x] + $half}] [expr {[dbu $y] + $half}]
  }
  $pin setPlacementStatus FIRM

  set voltages $::env(IR_OUT)/$net.voltage.csv
  analyze_power_grid -net $net -voltage_file $voltages -enable_em -em_outfile $::env(IR_OUT)/$net.current.csv

  # Worst node of the band's cells, of the strip's cells and of the crossing sinks, and the worst
  # crossing of each tile
  set file [open $voltages]
  gets $file
  set worst [dict create band {0 {}} strip {0 {}} sinks {0 {}}]
  set rows 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {![string is double -strict $voltage] || ![string is double -strict $y]} {
      fail "$voltages: unparsed line: $line"
    }
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {[string match sink_* $name]} {
      set kind sinks
      set tile [dict get $sink_tile $name]
      if {![dict exists $tile_worst $net $tile] || $drop > [dict get $tile_worst $net $tile]} {
        dict set tile_worst $net $tile $drop
      }
    } else {
      set kind [expr {$y < $middle ? "band" : "strip"}]
    }
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop "$name ($x, $y)"]
    }
    incr rows
  }
  close $file
  if {$rows == 0} {
    fail "$voltages is empty"
  }
  foreach kind {band strip sinks} {
    lassign [dict get $worst $kind] drop where
    if {$where eq ""} {
      fail "$voltages: no node of the $kind"
    }
    lappend results [list $net $kind [expr {100.0 * $drop / $volts}] [expr {1000.0 * $drop}] $where]
  }
}

set out [open $::env(IR_OUT)/top_ir.rpt w]
set verdict PASS
puts $out "Static drop of mpic_top, tiles drawing at their crossings (limit $limit% of $volts V)"
puts $out [format "%-4s %-6s %8s %8s  %s" net where drop_pct drop_mv "worst node"]
foreach result $results {
  lassign $result net kind pct mv where
  set line [format "%-4s %-6s %8.3f %8.2f  %s" $net $kind $pct $mv $where]
  puts $out $line
  puts $line
  if {$pct > $limit} {
    set verdict FAIL
  }
}

# Each tile: the block's worst drop at its crossings and the tile's own worst drop, together
# within the chip's budget
puts $out ""
puts $out "Each tile: the block's drop at its crossings plus the tile's own $tile_own_pct% (limit $tile_sum_limit%)"
set line [format "%-28s %8s %8s %8s %8s" tile VDD_pct VSS_pct own_pct sum_pct]
puts $out $line
puts $line
set tiles_listed 0
foreach tile [lsort -dictionary [dict keys [dict get $tile_worst VDD]]] {
  if {![dict exists $tile_worst VSS $tile]} {
    fail "no VSS crossing of $tile in the drop map"
  }
  set vdd [expr {100.0 * [dict get $tile_worst VDD $tile] / $volts}]
  set vss [expr {100.0 * [dict get $tile_worst VSS $tile] / $volts}]
  set sum [expr {max($vdd, $vss) + $tile_own_pct}]
  set line [format "%-28s %8.3f %8.3f %8.3f %8.3f" $tile $vdd $vss $tile_own_pct $sum]
  puts $out $line
  puts $line
  if {$sum > $tile_sum_limit} {
    set verdict FAIL
  }
  incr tiles_listed
}
if {$tiles_listed != 16} {
  fail "$tiles_listed tiles in the drop map, 16 expected"
}
puts $out "TOP IR $verdict"
close $out
puts "TOP IR $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
