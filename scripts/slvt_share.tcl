# Share of SLVT cells in one level of the design

set slvt_max_pct 25.0

source [file join [file dirname [info script]] read_design.tcl]
set block [ord::get_db_block]
set design [$block getName]

# Spares that CHECK_ECO_TABLE names count as logic
set eco_spares {}
if {[info exists ::env(CHECK_ECO_TABLE)] && $::env(CHECK_ECO_TABLE) ne ""} {
  source [file join [file dirname [info script]] eco_table.tcl]
  if {[catch {eco_used_spares [read_eco_table $::env(CHECK_ECO_TABLE)]} eco_spares]} {
    puts "SLVT FAIL $design: $eco_spares"
    exit 2
  }
}

# Fill, decap and taps are left out, and so are the hardened tiles, which are counted at their own level.
# Spares are all LVT and outside the logic until a change uses them.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[string match spare_* [$inst getName]] && ![dict exists $eco_spares [$inst getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "SLVT FAIL $design: no standard cell found"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $slvt_max_pct ? "PASS" : "FAIL"}]
puts [format "SLVT %s %s: %d of %d cells, %.1f%% (at most %.0f%%)" $verdict $design $slvt $cells $share $slvt_max_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
