# Block views for chip integration: the LEF abstract, and the Liberty model of one corner a session

set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/top/setup.tcl
read_db $build_dir/final.odb
set view_dir $build_dir/views
file mkdir $view_dir

# The model is written from the functional constraints without their driving cells: a driving
# cell on the clock port would count into every arc of the model. The copy still sources the
# budget helper that the constraints name, which the flow's machines have.
set source [open $func_sdc]
set view_sdc_file $view_dir/mpic_top_[string tolower $corner].views.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc

# The database keeps the flow's sign-off aim, whose factors would go into every arc. The model is
# written by the libraries' tables alone, as flat timing and the chip's timer read them: with the
# aim, run T07's model missed flat timing by up to 470 ps (an APB setup arc).
aim_at_tables

# The parasitics come first, so that the port budgets' reference register is chosen on them.
source $rc_file
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $view_sdc_file
set_propagated_clock [all_clocks]
report_clock_latency -digits 1
write_timing_model -library_name mpic_top_[string tolower $corner] -cell_name mpic_top \
  $view_dir/mpic_top_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef $view_dir/mpic_top.lef
}
