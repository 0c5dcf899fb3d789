# Scan insertion by odb: flop swap after the floorplan, stitching after placement

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Replace every plain flop that has a scan twin. The new flop keeps the name,
# place and nets of the old one. SE goes to the scan enable port; SI takes the
# flop's own QN until the chains are stitched, which ties it without adding a
# cell or a net that would pull the placement together.
proc scan_swap {twins enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    set twin [$db findMaster [dict get $twins $master]]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [new_net "${name}_QN"]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      connect_pin $scan_flop $pin $net
    }
    connect_pin $scan_flop SE $enable_net
    connect_pin $scan_flop SI [dict get $nets QN]
    if {$status ne "NONE"} {
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan swap: $swapped flops replaced by their scan twins"
  return $swapped
}

# Spare flops keep SI and SE tied low and stay out of the chains until the
# change that uses them
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain: down the west half row by row, then up the east half, each
# row walked in alternate directions, so the chain starts and ends near the
# north edge where its ports are.
proc chain_order {flops} {
  set located {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set half [expr {[llength $located] / 2}]
  set west [lrange $located 0 [expr {$half - 1}]]
  set east [lrange $located $half end]

  set order {}
  foreach {part rows_down} [list $west 1 $east 0] {
    set rows {}
    foreach item $part {
      dict lappend rows [lindex $item 1] $item
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$rows_down} {
      set row_keys [lreverse $row_keys]
    }
    set eastward 1
    foreach key $row_keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 2]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# A bit of a bus port as a plain name (scan_in_0 for scan_in[0]). Brackets
# that are no bus index break the names in SPEF files.
proc plain_word {port} {
  return [string map {[ _ ] {}} $port]
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# odb nets of the buffer tree below a port: its own net and every net that a
# buffer of the tree drives
proc buffer_tree_nets {port} {
  set nets {}
  set stack [list [port_net $port]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend nets $net
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {![is_buffer $inst]} {
        continue
      }
      set output [inst_output_net $inst]
      if {$output ne "NULL"} {
        lappend stack $output
      }
    }
  }
  return $nets
}

proc inst_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  connect_pin $buffer A $input
  connect_pin $buffer Y $output
  place_near $buffer $x $y
  return $buffer
}

# Net after the buffer of a scan input port, adding the buffer if the port
# has none yet
proc scan_input_net {port buffer_master} {
  set net [port_net $port]
  set loads [net_loads $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach load $loads {
    $load disconnect
  }
  lassign [inst_centre_of_port $port] x y
  set buffered [new_net "[plain_word $port]_buffered"]
  add_buffer "[plain_word $port]_buffer" $buffer_master $net $buffered $x $y
  return $buffered
}

proc inst_centre_of_port {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [dbu 0.27])}]
  return [list [$box xMin] $y]
}

# Drive a scan output port from the end of its chain, through the port's own
# buffer where it has one. With an enable port, an AND gate between the chain
# and the buffer holds the output low while scan is off, as the RTL ties it.
proc drive_scan_output {port chain_end buffer_master {enable_port ""} {gate_master ""}} {
  set block [ord::get_db_block]
  set gate [$block findInst "[plain_word $port]_gate"]
  if {$gate ne "NULL"} {
    connect_pin $gate B $chain_end
    return
  }
  set source $chain_end
  if {$enable_port ne ""} {
    set source [new_net "[plain_word $port]_gated"]
  }

  set net [port_net $port]
  set driver [net_driver $net]
  lassign [inst_centre_of_port $port] x y
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    connect_pin [$driver getInst] A $source
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    add_buffer "[plain_word $port]_buffer" $buffer_master $source $net $x $y
  }

  if {$enable_port ne ""} {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] "[plain_word $port]_gate"]
    connect_pin $gate A [port_net $enable_port]
    connect_pin $gate B $chain_end
    connect_pin $gate Y $source
    place_near $gate $x $y
  }
}

# Remove tie cells and buffers that drive nothing any more, and their nets
proc remove_dangling_drivers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        continue
      }

      # A spare buffer drives nothing by design
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend outputs $iterm
        }
      }
      set used 0
      foreach output $outputs {
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
          set used 1
        }
      }
      if {$used} {
        continue
      }
      foreach output $outputs {
        set net [$output getNet]
        $output disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  puts "scan stitch: $removed tie cells and buffers removed"
}

# Stitch every scan flop into the given number of chains by location:
# scan_in[k] -> flops -> scan_out[k]. The flops are cut into vertical strips
# of equal count from west to east, chain 0 in the west. The scan flops have
# QN only, so the data inverts at every flop along a chain.
proc scan_stitch {chains buffer_master {enable_port ""} {gate_master ""}} {
  set located {}
  foreach inst [scan_flops] {
    lappend located [list [lindex [inst_centre $inst] 0] $inst]
  }
  set located [lsort -integer -index 0 $located]
  set count [llength $located]

  set order {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $count / $chains}]
    set last [expr {($k + 1) * $count / $chains - 1}]
    set flops {}
    foreach item [lrange $located $first $last] {
      lappend flops [lindex $item 1]
    }

    set previous [scan_input_net "scan_in\[$k\]" $buffer_master]
    set names {}
    foreach inst [chain_order $flops] {
      connect_pin $inst SI $previous
      set previous [[$inst findITerm QN] getNet]
      lappend names [$inst getName]
    }
    drive_scan_output "scan_out\[$k\]" $previous $buffer_master $enable_port $gate_master
    dict set order $k $names
  }
  remove_dangling_drivers
  set lengths [lmap {k names} $order { llength $names }]
  puts "scan stitch: $count flops in $chains chains of [join $lengths {, }]"
  return $order
}

# One line a chain: its number, length and flop names in shift order
proc write_scan_chains {file chains} {
  set out [open $file w]
  dict for {k names} $chains {
    puts $out "$k [llength $names] [string map {\\ {}} [join $names { }]]"
  }
  close $out
}

# Net on a flop's clock pin, which the tree builder gives a leaf buffer of
# its own for each cluster of flops
proc clock_leaf {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc centre_of {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# Stitch the chains again once the clock tree stands, so that the flops of
# one leaf buffer follow each other. Between two such flops only the leaf
# wire differs, and their scan paths meet hold without a buffer; only the
# steps from one leaf to the next need one. The leaves are cut into vertical
# strips of equal flop count from west to east and walked like the flops
# of chain_order, so each chain still starts and ends near the north edge.
proc scan_restitch_by_leaf {chains buffer_master {enable_port ""} {gate_master ""}} {
  set leaves [dict create]
  foreach inst [scan_flops] {
    dict lappend leaves [[clock_leaf $inst] getName] $inst
  }
  set located {}
  dict for {net flops} $leaves {
    lassign [centre_of $flops] x y
    lappend located [list $x $y $flops]
  }
  set located [lsort -integer -index 0 $located]
  set count [llength [scan_flops]]

  set strips {}
  set strip {}
  set filled 0
  set k 1
  foreach leaf $located {
    lappend strip $leaf
    incr filled [llength [lindex $leaf 2]]
    if {$k < $chains && $filled >= $k * $count / $chains} {
      lappend strips $strip
      set strip {}
      incr k
    }
  }
  lappend strips $strip

  set sequence {}
  foreach strip $strips {
    foreach flops [serpentine $strip] {
      lappend sequence {*}[chain_order $flops]
    }
  }

  set order {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $count / $chains}]
    set last [expr {($k + 1) * $count / $chains - 1}]
    set previous [scan_input_net "scan_in\[$k\]" $buffer_master]
    set names {}
    foreach inst [lrange $sequence $first $last] {
      connect_pin $inst SI $previous
      set previous [[$inst findITerm QN] getNet]
      lappend names [$inst getName]
    }
    drive_scan_output "scan_out\[$k\]" $previous $buffer_master $enable_port $gate_master
    dict set order $k $names
  }
  remove_dangling_drivers
  set steps 0
  set last_leaf ""
  foreach inst $sequence {
    set leaf [[clock_leaf $inst] getName]
    if {$leaf ne $last_leaf} {
      incr steps
    }
    set last_leaf $leaf
  }
  puts "scan stitch: $count flops of [dict size $leaves] clock leaves in $chains chains, $steps leaf changes along them"
  return $order
}

# Payloads of located items {x y payload} in the walk of chain_order: down
# the west half row by row, then up the east half
proc serpentine {located} {
  set located [lsort -integer -index 0 $located]
  set half [expr {[llength $located] / 2}]
  set order {}
  foreach part [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] rows_down {1 0} {
    set part [lsort -integer -index 1 $part]
    if {$rows_down} {
      set part [lreverse $part]
    }
    foreach item $part {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Clock port that reaches a register's clock pin, through buffers, inverters
# and clock gates; empty if none does
proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
  }
  return {}
}

# Order one chain in columns of the given width from west to east, walking
# each column north and south in turn. This suits a wide, low region such as
# the north strip of the block.
proc chain_order_columns {flops column_width} {
  set width [dbu $column_width]
  set columns {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    dict lappend columns [expr {$x / $width}] [list $x $y $inst]
  }
  set order {}
  set northward 1
  foreach key [lsort -integer [dict keys $columns]] {
    set column [lsort -integer -index 1 [dict get $columns $key]]
    if {!$northward} {
      set column [lreverse $column]
    }
    foreach item $column {
      lappend order [lindex $item 2]
    }
    set northward [expr {!$northward}]
  }
  return $order
}

# Stitch the scan flops clock by clock. The plan lists, for each clock port,
# the first chain number and the number of chains; the flops of one clock are
# cut into vertical strips of equal count, the lowest chain in the west. No
# chain ends on a register whose name matches last_pattern (a synchronizer's
# first stage): such a flop moves ahead of its neighbour.
proc scan_stitch_by_clock {plan buffer_master column_width last_pattern} {
  set domains {}
  foreach inst [scan_flops] {
    dict lappend domains [clock_port_of $inst] $inst
  }
  foreach port [dict keys $domains] {
    if {![dict exists $plan $port]} {
      error "scan stitch: [llength [dict get $domains $port]] scan flops on clock '$port', which no chain takes"
    }
  }

  set order {}
  dict for {port chains} $plan {
    lassign $chains first count
    set located {}
    foreach inst [dict get $domains $port] {
      lappend located [list [lindex [inst_centre $inst] 0] $inst]
    }
    set located [lsort -integer -index 0 $located]
    set total [llength $located]
    for {set k 0} {$k < $count} {incr k} {
      set flops {}
      foreach item [lrange $located [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]] {
        lappend flops [lindex $item 1]
      }
      set flops [chain_order_columns $flops $column_width]
      set last [llength $flops]
      while {[incr last -1] >= 0 && [regexp $last_pattern [string map {\\ {}} [[lindex $flops $last] getName]]]} {}
      if {$last < 0} {
        error "scan stitch: every flop of chain [expr {$first + $k}] matches $last_pattern"
      }
      set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

      set chain [expr {$first + $k}]
      set previous [scan_input_net "scan_in\[$chain\]" $buffer_master]
      set names {}
      foreach inst $flops {
        connect_pin $inst SI $previous
        set previous [[$inst findITerm QN] getNet]
        lappend names [$inst getName]
      }
      drive_scan_output "scan_out\[$chain\]" $previous $buffer_master
      dict set order $chain $names
      puts "scan stitch: chain $chain on $port, [llength $names] flops, last [string map {\\ {}} [lindex $names end]]"
    }
  }
  remove_dangling_drivers
  return $order
}
