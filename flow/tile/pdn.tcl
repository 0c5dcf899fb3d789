# Tile power grid: M1 and M2 rails under the rows, M5 straps as the supply pins

source flow/tile/setup.tcl
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A VDD and VSS pair of M5 straps every 4.32 um (ten steps of 0.432 um; the
# grade's settings give the pitch, a whole number of steps), so the straps sit
# on the same M5 tracks in every tile. The first VDD strap is centred on the M5
# track at 2.172 um from the tile origin, VSS 0.192 um east.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch $tile_m5_pitch
if {abs($strap_pitch / 0.432 - round($strap_pitch / 0.432)) > 1e-6} {
  error "pdn: an M5 pitch of $strap_pitch um is not a whole number of 0.432 um steps"
}
set first_strap 2.172
set core_left [microns [[[ord::get_db_block] getCoreArea] xMin]]

define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {$first_strap - $core_left}] -starts_with POWER
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# Feed points for the drop analysis
# The tile's supply comes only from the top's M6 straps where they cross the
# tile's M5 straps. The top runs one VDD and VSS pair across every 10.8 um
# (the grade's M6 pitch), VDD centred at half a pitch + k pitches from the tile
# origin (5.4 um + 10.8 um k, unless the grade gives the first) and VSS 0.384 um
# above it (straps 0.16 um wide).
set top_pitch $top_m6_pitch
set top_first [expr {$top_m6_first ne "" ? $top_m6_first : $top_m6_pitch / 2}]
set top_offset {VDD 0.0 VSS 0.384}

set crossings [open $build_dir/pdn_crossings.csv w]
puts $crossings "net,layer,x,y"
set points 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      set x [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      set bottom [microns [$wire yMin]]
      set top [microns [$wire yMax]]
      for {set y [expr {$top_first + [dict get $top_offset $net_name]}]} {$y < $top} {set y [expr {$y + $top_pitch}]} {
        if {$y > $bottom} {
          puts $crossings [format "%s,M5,%.3f,%.3f" $net_name $x $y]
          incr points
        }
      }
    }
  }
}
close $crossings
puts "pdn: $points feed points where the top's M6 straps cross the M5 straps"

save_stage 3_pdn
