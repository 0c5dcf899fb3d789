# Flat timing of the block with all sixteen tiles at one corner: the south edge against the top's
# port budgets, and the worst paths of each lane's estimate loop

set corner $::env(FLAT_CORNER)
set flat_dir $::env(FLAT_DIR)
set top_build $::env(FLAT_TOP_BUILD)
set tile_build $::env(FLAT_TILE_BUILD)
source flow/common/platform.tcl
source flow/common/stage.tcl
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 8}]

foreach lib [platform_libs $corner] {
  read_liberty $lib
}
read_verilog $tile_build/final.v
read_verilog $top_build/final.v
link_design mpic_top

set tiles {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] eq "mpic_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
read_spef $top_build/final.spef
foreach tile $tiles {
  read_spef -path $tile $flat_dir/mpic_tile.spef
}

# The top's constraints, with the port budgets counted from the mean clock arrival at the top's
# own registers, as the top is signed off: the tiles' registers, now in the netlist, stay out of it.
set top_sdc_file constraints/mpic_top.func.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set top_sdc_file $::env(FLAT_SDC)
}
set top_sdc [open $top_sdc_file]
set flat_sdc [open $flat_dir/mpic_top.flat.sdc w]
foreach line [split [read $top_sdc] "\n"] {
  if {![string match "source /opt/signoff/sdc.tcl" $line]} {
    puts $flat_sdc $line
  }
}
close $top_sdc
close $flat_sdc

proc rising_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

proc at_mean_arrival {clock} {
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string first / [get_full_name $pin]] != [string last / [get_full_name $pin]]} continue
    set time [rising_arrival $pin $clock]
    if {$time ne {}} {
      dict set arrivals $pin $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ::top_mean($clock) $mean
  set best {}
  dict for {pin time} $arrivals {
    if {$best eq {} || abs($time - $mean) < abs($best_time - $mean)} {
      set best $pin
      set best_time $time
    }
  }
  return [list -clock $clock -reference_pin $best]
}

set ::clock_tree_built 1
read_sdc $flat_dir/mpic_top.flat.sdc
set_propagated_clock [all_clocks]

set out [open $flat_dir/flat_[string tolower $corner].rpt w]
puts $out "mpic_top flat with [llength $tiles] tiles at $corner, extracted wires of both levels"
puts $out ""
puts $out [format "%-36s %10.1f" "mean clk_core arrival, top (ps)" $::top_mean(clk_core)]
puts $out [format "%-36s %10.1f" "setup WNS (ps)" [worst_slack -max]]
puts $out [format "%-36s %10.1f" "setup TNS (ps)" [total_negative_slack -max]]
puts $out [format "%-36s %10.1f" "hold WNS (ps)" [worst_slack -min]]
puts $out [format "%-36s %10.1f" "hold TNS (ps)" [total_negative_slack -min]]
puts $out ""

# South edge: the worst input, valid and output paths against the budgets of 330 ps in and
# 375 ps out, counted from the top's mean clock arrival
puts $out "South edge (budget: 330 ps in, 375 ps out)"
puts $out [format "%-8s %-6s %9s  %s" group check slack_ps "startpoint -> endpoint"]
foreach {label from to} {
  samples ffe_sample_l* {}
  valids  ffe_valid_l*  {}
  results {} {mlse_sample_l* mlse_decision_l*}
  valid_out {} mlse_valid_l*
} {
  foreach side {max min} {
    if {$from ne {}} {
      set paths [find_timing_paths -path_delay $side -from [get_ports $from] -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -path_delay $side -to [get_ports $to] -group_path_count 1 -sort_by_slack]
    }
    foreach path $paths {
      puts $out [format "%-8s %-6s %9.1f  %s -> %s" $label [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
  }
}
puts $out ""

# North edge: APB against 2,250 ps outside in pclk, and the scan ports against the south
# edge's budgets
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
puts $out "North edge (budget: APB 2,250 ps in pclk, scan ports as the south edge)"
puts $out [format "%-8s %-6s %9s  %s" group check slack_ps "startpoint -> endpoint"]
foreach {label from to} [list \
  apb_in {psel penable pwrite paddr* pwdata*} {} \
  apb_out {} {prdata* pready pslverr} \
  scan_in $core_scan_in {} \
  scan_out {} $core_scan_out \
  scan_in19 {scan_in[19]} {} \
  scan_out19 {} {scan_out[19]}] {
  foreach side {max min} {
    if {$from ne {}} {
      set paths [find_timing_paths -path_delay $side -from [get_ports $from] -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -path_delay $side -to [get_ports $to] -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
      error "flat: no $side path for $label"
    }
    foreach path $paths {
      puts $out [format "%-8s %-6s %9.1f  %s -> %s" $label [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
  }
}
puts $out ""
close $out

source flow/top/estimate_loop.tcl
set routed [list {} $top_build/final.def mpic_tile $tile_build/final.def]
set table [estimate_loop_table $routed]
set out [open $flat_dir/estimate_loop_[string tolower $corner].rpt w]
puts $out "Estimate loop of each lane at $corner, worst setup path of each stage, flat with extracted wires"
puts $out ""
puts $out $table
close $out
puts $table

# Verdict
set setup [worst_slack -max]
set hold [worst_slack -min]
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "FLAT %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $verdict $corner $setup $hold]
if {$verdict ne "PASS"} {
  exit 1
}
