# Tile layout settings, sourced first by every stage

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/region.tcl
source flow/common/clock.tcl
source_router_hooks

# Settings of the speed grade: period, constraints, repair aims and grid pitches
set grade_settings flow/grades/1062.tcl
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  set grade_settings $::env(GRADE_SETTINGS)
}
source $grade_settings

set design mpic_tile
set build_dir build/mpic_tile$grade_suffix
if {[info exists ::env(TILE_BUILD)] && $::env(TILE_BUILD) ne ""} {
  set build_dir $::env(TILE_BUILD)
}
set func_sdc $tile_func_sdc
set shift_sdc $tile_shift_sdc
set modes [list func $func_sdc shift $shift_sdc]

# Threads as the Makefile pins them for the stage
set threads 4
if {[info exists ::env(TILE_THREADS)] && $::env(TILE_THREADS) ne ""} {
  set threads $::env(TILE_THREADS)
}
set_thread_count $threads

# Libraries: the slow corner, or the corners that the stage set before this file
if {![info exists corners]} {
  set corners SS
}
read_platform $corners
use_flop_flavour $tile_flop_vt
set_dont_use $dont_use_cells
