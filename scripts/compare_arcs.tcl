# Block Liberty model against flat timing of the routed block, at one corner

set corner [string toupper $::env(ARCS_CORNER)]
set views_dir $::env(ARCS_VIEWS)
set top_build $::env(ARCS_TOP_BUILD)
set tile_build $::env(ARCS_TILE_BUILD)
set tile_spef $::env(ARCS_TILE_SPEF)
set out_dir $::env(ARCS_OUT)
set tolerance [expr {[info exists ::env(ARCS_TOLERANCE)] ? $::env(ARCS_TOLERANCE) : 5.0}]
source flow/common/platform.tcl
source flow/common/stage.tcl
set_thread_count [expr {[info exists ::env(ARCS_THREADS)] ? $::env(ARCS_THREADS) : 4}]
file mkdir $out_dir

# Arcs under test: port, its clock and the kind of arc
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
set periods {clk_core 941 pclk 5000}

# Both sides see the same edge: ideal clock edges at the ports, data and clock slews of 20 ps (a
# point of the model's tables), no uncertainty, and the loads of the functional constraints.
set slew 20
proc boundary {} {
  global arcs periods slew
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  set_propagated_clock [all_clocks]
  set_input_transition $slew [all_inputs]
  set_load 4 [get_ports {mlse_sample_l* mlse_decision_l* mlse_valid_l*}]
  set_load 10 [get_ports {prdata* pready pslverr scan_out*}]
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
set model_lib $views_dir/mpic_top_[string tolower $corner].lib
set source [open $model_lib]
set text [read $source]
close $source
if {[regsub {cell \("?mpic_top"?\)} $text {cell ("mpic_top_model")} text] != 1} {
  error "$model_lib: no cell mpic_top"
}
set copy [open $out_dir/mpic_top_model_[string tolower $corner].lib w]
puts -nonewline $copy $text
close $copy
read_liberty $out_dir/mpic_top_model_[string tolower $corner].lib

set ports {}
set declarations {}
set source [open $top_build/final.v]
set in_module 0
while {[gets $source line] >= 0} {
  if {[regexp {^module mpic_top\y} $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  } elseif {$in_module && [regexp {^\s*(wire|endmodule)} $line]} {
    break
  }
}
close $source
if {![llength $ports]} {
  error "$top_build/final.v: no ports of module mpic_top"
}
set wrapper [open $out_dir/model_wrapper.v w]
puts $wrapper "module model_wrapper ([join $ports {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  mpic_top_model u_block ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $out_dir/model_wrapper.v
link_design model_wrapper

# The model's delay arcs leave the derates to the timer that reads them, while its checks hold
# them already, so the model is timed with the derates of the functional constraints.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_case_analysis 0 [get_ports scan_en]
set source [open constraints/mpic_top.func.sdc]
set derates 0
foreach line [split [read $source] \n] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
    incr derates
  }
}
close $source
if {$derates != 4} {
  error "constraints/mpic_top.func.sdc: $derates derates, not 4"
}
boundary
set model {}
foreach {port clock kind} $arcs {
  dict set model $port [measure $port $clock $kind]
}

# Flat: each level's netlist and parasitics, and the functional constraints with their derates and
# exceptions, without the budget helper and the driving cells. The budgets give way to the delays
# and slews above.
foreach lib [platform_libs $corner] {
  read_liberty $lib
}
read_verilog $tile_build/final.v
read_verilog $top_build/final.v
link_design mpic_top
read_spef $top_build/final.spef
set tiles 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "mpic_tile"} {
    read_spef -path [get_full_name $cell] $tile_spef
    incr tiles
  }
}
if {$tiles != 16} {
  error "$top_build/final.v: $tiles tiles, not 16"
}

set source [open constraints/mpic_top.func.sdc]
set flat_sdc [open $out_dir/flat_[string tolower $corner].sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^(source |set_driving_cell )} $line]} {
    puts $flat_sdc $line
  }
}
close $source
close $flat_sdc
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
read_sdc $out_dir/flat_[string tolower $corner].sdc
boundary
set flat {}
foreach {port clock kind} $arcs {
  dict set flat $port [measure $port $clock $kind]
}

# Table of model against flat
set failed 0
set table [open $out_dir/arcs_[string tolower $corner].rpt w]
puts $table "mpic_top model [file normalize $model_lib] against flat timing at $corner"
puts $table "slews $slew ps at every input, tolerance $tolerance ps"
puts $table ""
puts $table [format "%-24s %-8s %-14s %9s %9s %8s" port clock arc model_ps flat_ps diff_ps]
foreach {port clock kind} $arcs {
  set names [expr {$kind eq "input" ? {setup hold} : {clock_to_out_max clock_to_out_min}}]
  foreach name $names model_ps [dict get $model $port] flat_ps [dict get $flat $port] {
    set diff [expr {$model_ps - $flat_ps}]
    set mark ""
    if {abs($diff) > $tolerance} {
      set mark "  FAIL"
      incr failed
    }
    puts $table [format "%-24s %-8s %-14s %9.1f %9.1f %8.1f%s" $port $clock $name $model_ps $flat_ps $diff $mark]
  }
}
puts $table ""
puts $table [expr {$failed ? "FAIL: $failed arcs differ by more than $tolerance ps" : "PASS"}]
close $table

set source [open $out_dir/arcs_[string tolower $corner].rpt]
puts [read $source]
close $source
if {$failed} {
  error "$failed arcs of the model differ from flat timing by more than $tolerance ps"
}
