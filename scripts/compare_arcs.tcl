# Liberty model of a level against flat timing of its routed netlist, at one corner and mode

set corner [string toupper $::env(ARCS_CORNER)]
set level [expr {[info exists ::env(ARCS_LEVEL)] && $::env(ARCS_LEVEL) ne "" ? $::env(ARCS_LEVEL) : "mpic_top"}]
set mode [expr {[info exists ::env(ARCS_MODE)] && $::env(ARCS_MODE) ne "" ? $::env(ARCS_MODE) : "func"}]
set views_dir $::env(ARCS_VIEWS)
set tile_build $::env(ARCS_TILE_BUILD)
set tile_spef $::env(ARCS_TILE_SPEF)
set level_build $tile_build
if {$level eq "mpic_top"} {
  set level_build $::env(ARCS_TOP_BUILD)
}
set out_dir $::env(ARCS_OUT)
set tolerance [expr {[info exists ::env(ARCS_TOLERANCE)] ? $::env(ARCS_TOLERANCE) : 5.0}]
source flow/common/platform.tcl
source flow/common/stage.tcl
set grade_settings [expr {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne "" ? $::env(GRADE_SETTINGS) : "flow/grades/1062.tcl"}]
source $grade_settings
set_thread_count [expr {[info exists ::env(ARCS_THREADS)] ? $::env(ARCS_THREADS) : 4}]
file mkdir $out_dir

# Arcs under test: port, its clock and the kind of arc, with the mode's clock periods
set arcs {}
if {$level eq "mpic_top" && $mode eq "func"} {
  set arcs {
    {ffe_sample_l0[0]} clk_core input
    {ffe_sample_l1[421]} clk_core input
    {ffe_sample_l2[799]} clk_core input
    {ffe_sample_l3[221]} clk_core input
    ffe_valid_l0 clk_core input
    ffe_valid_l3 clk_core input
    {mlse_sample_l0[0]} clk_core output
    {mlse_sample_l3[471]} clk_core output
    {mlse_decision_l1[100]} clk_core output
    {mlse_decision_l2[12]} clk_core output
    mlse_valid_l0 clk_core output
    mlse_valid_l2 clk_core output
    psel pclk input
    penable pclk input
    pwrite pclk input
    {paddr[2]} pclk input
    {paddr[11]} pclk input
    {pwdata[0]} pclk input
    {pwdata[31]} pclk input
    {prdata[0]} pclk output
    {prdata[17]} pclk output
    {prdata[31]} pclk output
    pready pclk output
  }
  set periods [list clk_core $grade_period_ps pclk 5000]
} elseif {$level eq "mpic_top" && $mode eq "shift"} {
  # Chains 0 and 11 run through the tiles, 16 and 18 through the top's own clk_core flops.
  set arcs {
    {scan_in[0]} clk_core input
    {scan_in[11]} clk_core input
    {scan_in[16]} clk_core input
    {scan_in[18]} clk_core input
    {scan_in[19]} pclk input
    {scan_out[0]} clk_core output
    {scan_out[11]} clk_core output
    {scan_out[16]} clk_core output
    {scan_out[18]} clk_core output
    {scan_out[19]} pclk output
    {ffe_sample_l1[421]} clk_core input
    ffe_valid_l3 clk_core input
    {mlse_sample_l0[0]} clk_core output
    {mlse_decision_l2[12]} clk_core output
    psel pclk input
    {pwdata[31]} pclk input
    {prdata[17]} pclk output
    pready pclk output
  }
  set periods {clk_core 10000 pclk 10000}
} elseif {$level eq "mpic_tile" && $mode eq "shift"} {
  set arcs {
    {scan_in[0]} clk_core input
    {scan_in[2]} clk_core input
    {scan_in[3]} clk_core input
    {scan_out[0]} clk_core output
    {scan_out[1]} clk_core output
    {scan_out[3]} clk_core output
    {ffe_sample[0]} clk_core input
    {ffe_sample[137]} clk_core input
    ffe_valid clk_core input
    {bc_level[5]} clk_core input
    {mlse_sample[0]} clk_core output
    {mlse_decision[49]} clk_core output
    {ps_sum[55]} clk_core output
    ps_valid clk_core output
  }
  set periods {clk_core 10000}
}
if {![llength $arcs]} {
  error "no arcs for $level in $mode mode"
}
set sdc constraints/$level.$mode.sdc
if {[info exists ::env(ARCS_SDC)] && $::env(ARCS_SDC) ne ""} {
  set sdc $::env(ARCS_SDC)
}
set scan_enable [expr {$mode eq "shift" ? 1 : 0}]
set tag [string tolower $corner]
if {$mode ne "func"} {
  set tag ${mode}_$tag
}
if {$level ne "mpic_top"} {
  set tag ${level}_$tag
}

# Derates and loads of the mode's constraints, which both sides take
set source [open $sdc]
set sdc_lines [split [read $source] \n]
close $source
set derates [lsearch -all -inline -glob $sdc_lines "set_timing_derate *"]
set loads [lsearch -all -inline -glob $sdc_lines "set_load *"]
if {[llength $derates] != 4} {
  error "$sdc: [llength $derates] derates, not 4"
}
if {![llength $loads]} {
  error "$sdc: no loads"
}

# Both sides see the same edge: ideal clock edges at the ports, data and clock slews of 20 ps (a
# point of the model's tables), no uncertainty, and the loads of the mode's constraints.
set slew 20
proc boundary {} {
  global arcs loads slew
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  set_propagated_clock [all_clocks]
  set_input_transition $slew [all_inputs]
  foreach line $loads {
    eval $line
  }
  foreach {port clock kind} $arcs {
    if {$kind eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# Setup and hold of an input, and late and early clock-to-output of an output, in ps, as the
# worst path of each side gives them
proc measure {port clock kind} {
  global periods
  set values {}
  foreach side {max min} {
    if {$kind eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
    }
    set ends [lmap end $ends { expr {[$end is_unconstrained] ? [continue] : $end} }]
    if {![llength $ends]} {
      error "no $side path [expr {$kind eq {input} ? {from} : {to}}] $port"
    }
    set end [lindex $ends 0]
    if {$kind eq "input"} {
      set slack [sta::time_sta_ui [$end slack]]
      lappend values [expr {$side eq "max" ? [dict get $periods $clock] - $slack : -$slack}]
    } else {
      lappend values [sta::time_sta_ui [$end data_arrival_time]]
    }
  }
  return $values
}

# Model: a copy of the Liberty file with the cell renamed, so that it can't meet the flat netlist's
# module of the same name, in a wrapper that passes every port straight through
set view [expr {$mode eq "func" ? "${level}_[string tolower $corner]" : "${level}_${mode}_[string tolower $corner]"}]
set model_lib $views_dir/$view.lib
set source [open $model_lib]
set text [read $source]
close $source
if {[regsub "cell \\(\"?$level\"?\\)" $text "cell (\"${level}_model\")" text] != 1} {
  error "$model_lib: no cell $level"
}
set model_copy $out_dir/model_$tag.lib
set copy [open $model_copy w]
puts -nonewline $copy $text
close $copy
read_liberty $model_copy

# Ports of the level's module, one declaration a line as the router writes them
set ports {}
set declarations {}
set source [open $level_build/final.v]
set in_module 0
while {[gets $source line] >= 0} {
  if {[regexp "^module $level\\y" $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  } elseif {$in_module && [regexp {^\s*(input|output|inout)\y} $line]} {
    error "$level_build/final.v: port declaration not understood: $line"
  } elseif {$in_module && [regexp {^\s*(wire|endmodule)} $line]} {
    break
  }
}
close $source
if {![llength $ports]} {
  error "$level_build/final.v: no ports of module $level"
}
set wrapper [open $out_dir/model_wrapper_$tag.v w]
puts $wrapper "module model_wrapper ([join $ports {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  ${level}_model u_model ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $out_dir/model_wrapper_$tag.v
link_design model_wrapper

# The model's delay arcs leave the derates to the timer that reads them, while its checks hold
# them already, so the model is timed with the derates of the mode's constraints.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_case_analysis $scan_enable [get_ports scan_en]
foreach line $derates {
  eval $line
}
boundary
set model {}
foreach {port clock kind} $arcs {
  dict set model $port [measure $port $clock $kind]
}

# Flat: the netlists and parasitics, and the mode's constraints with their derates and
# exceptions, without the budget helper and the driving cells. The budgets give way to the
# delays and slews above.
foreach lib [platform_libs $corner] {
  read_liberty $lib
}
read_verilog $tile_build/final.v
if {$level eq "mpic_top"} {
  read_verilog $level_build/final.v
}
link_design $level
if {$level eq "mpic_top"} {
  read_spef $level_build/final.spef
  set tiles 0
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "mpic_tile"} {
      read_spef -path [get_full_name $cell] $tile_spef
      incr tiles
    }
  }
  if {$tiles != 16} {
    error "$level_build/final.v: $tiles tiles, not 16"
  }
} else {
  read_spef $tile_spef
}

set flat_sdc $out_dir/flat_$tag.sdc
set copy [open $flat_sdc w]
foreach line $sdc_lines {
  if {![regexp {^(source |set_driving_cell )} $line]} {
    puts $copy $line
  }
}
close $copy
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
read_sdc $flat_sdc
boundary
set flat {}
foreach {port clock kind} $arcs {
  dict set flat $port [measure $port $clock $kind]
}

# Table of model against flat
set failed 0
set largest 0.0
set compared 0
set table [open $out_dir/arcs_$tag.rpt w]
puts $table "$level model [file normalize $model_lib] against flat timing in $mode mode at $corner"
puts $table "slews $slew ps at every input, tolerance $tolerance ps"
puts $table ""
puts $table [format "%-24s %-8s %-17s %9s %9s %8s" port clock arc model_ps flat_ps diff_ps]
foreach {port clock kind} $arcs {
  set names [expr {$kind eq "input" ? {setup hold} : {clock_to_out_max clock_to_out_min}}]
  foreach name $names model_ps [dict get $model $port] flat_ps [dict get $flat $port] {
    set diff [expr {$model_ps - $flat_ps}]
    set largest [expr {max($largest, abs($diff))}]
    incr compared
    set mark ""
    if {abs($diff) > $tolerance} {
      set mark "  FAIL"
      incr failed
    }
    puts $table [format "%-24s %-8s %-17s %9.1f %9.1f %8.1f%s" $port $clock $name $model_ps $flat_ps $diff $mark]
  }
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
set summary "ARCS $verdict $level $mode $corner: $compared arcs, $failed over $tolerance ps, largest difference [format %.1f $largest] ps"
puts $table ""
puts $table $summary
close $table

set source [open $out_dir/arcs_$tag.rpt]
puts [read $source]
close $source
if {$failed} {
  error "$failed arcs of the model differ from flat timing by more than $tolerance ps"
}
