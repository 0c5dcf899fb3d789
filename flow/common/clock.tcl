# Clock tree balance: buffers ahead of clock gates that the tree hung too early

# Clock gate whose output reaches the register, through the tree's buffers;
# empty for a register on the free-running tree
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return $source
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# The tree builder can hang a gate that drives a few registers directly at
# the level of the gates with whole subtrees below them, so its registers
# arrive early. Such a gate gets clock buffers ahead of it, one a round,
# until its registers' mean latency in the scene lies within the tolerance
# of the mean of all registers.
proc balance_gated_branches {clock scene tolerance buffer_master} {
  set block [ord::get_db_block]
  set gate_of [dict create]
  foreach inst [$block getInsts] {
    # A spare flop's clock is tied low, and the trace back would end on the tie
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      set gate [register_gate $inst]
      if {$gate ne ""} {
        dict set gate_of [$inst getName] $gate
      }
    }
  }
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set pins [dict get [clock_sink_latencies $clock] $scene]
    set all [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set by_gate [dict create]
    dict for {pin time} $pins {
      set name [[$block findInst [get_full_name [$pin instance]]] getName]
      if {[dict exists $gate_of $name]} {
        dict lappend by_gate [dict get $gate_of $name] $time
      }
    }
    set early {}
    dict for {gate times} $by_gate {
      if {[tcl::mathop::+ {*}$times] / [llength $times] < $mean - $tolerance} {
        lappend early $gate
      }
    }
    if {![llength $early]} {
      break
    }
    foreach gate $early {
      set clock_pin [get_pins [$gate getName]/CLK]
      insert_buffer -buffer_cell $buffer_master -load_pins $clock_pin \
        -buffer_name clock_balance -net_name clock_balance
      incr added
    }
    estimate_parasitics -placement
  }
  puts "clock balance: $added buffers ahead of early clock gates"
}
