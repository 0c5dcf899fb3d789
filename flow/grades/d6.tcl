# D = 6 derivative of the 1.0625 GHz product: six delay stages instead of ten, so a
# latency of 8 cycles and a smaller tile and block in an outline of their own, with
# every other requirement of the product. Built with make GRADE=d6 from a copy of the
# sources with the delay depth patched (the block's copy carries register bank
# revision 1), and the low-power build's settings, which close the same floors.
# Lines are plain 'set NAME VALUE' (a list in braces at most), so that make and
# scripts/grade_sdc.py can read them too.

set grade d6
# Name of the build in reports and in the hand-off's MANIFEST
set grade_name {1.0625 GHz D = 6 derivative}
# Added to the build folders' and configurations' names
set grade_suffix _d6
set grade_period_ps 941
# Sources of the top: released rtl/, or the copy of register bank revision 1
set top_sources revision1
# Patch applied to a copy of the sources of both levels (empty: none)
set source_patch designs/delay_depth_6.patch

# Constraints: the 1.0625 GHz grade's, budgets, drivers and loads as they are
set tile_func_sdc constraints/mpic_tile.func.sdc
set tile_shift_sdc constraints/mpic_tile.shift.sdc
set top_func_sdc constraints/mpic_top.func.sdc
set top_shift_sdc constraints/mpic_top.shift.sdc
# South-edge interface that the block's floorplan and hand-off checks hold it to
set top_south_pins constraints/mpic_top_d6.south_pins.csv

# Tile outline: 74 grid steps wide, the core sized from the synthesis at 58%
set tile_die_height {}
# Tile width in 0.432 um grid steps
set tile_width_steps 74

# Share of the period that the tile's synthesis aims at
set tile_synth_aim 0.85
# Global placement's target density of the tile
set tile_place_density 0.70

# Repair aims in ps: the stages repair setup and hold to these slacks
set tile_place_setup_margin 10
set tile_cts_setup_margin 20
set tile_cts_hold_margin 10
set tile_groute_setup_margin 15
set tile_groute_hold_margin 10
set tile_route_setup_margin 10
set tile_route_hold_margin 8
set top_cts_setup_margin 10
set top_cts_hold_margin 5
set top_groute_setup_margin 5
set top_groute_hold_margin 5
set top_route_setup_margin 5
set top_route_hold_margin 5

# Margin of the tile's electrical repair before routing, in percent of each limit.
# With 10% the routed scan_en nets of a broadcast group reached 0.326 ns against
# 0.32 ns at 21 pins (run K05), and the crowded wires left the repair after routing
# nothing to change.
set tile_slew_margin 20
# Longest unbuffered wire that the tile's electrical repair before routing leaves,
# in um (empty: no limit). The scan_en nets of the output register routed 37%
# slower than their estimate and reached 0.352 ns against 0.32 ns (run K10).
set tile_max_wire_length 40

# Power grid. On the product's 4.32 um pitch the narrower tile keeps seven strap
# pairs and leaves 3.7 um of rails east of the last one, where the tile dropped
# 1.83% of VDD beside a clock leaf buffer (run K01). Nine steps of 0.432 um give
# eight pairs with the product's 2.17 um and 2.39 um at the edges.
set tile_m5_pitch 3.888
# The tile's clock tree lines its buffers up along one row, 5.4 um from the nearest
# M6 crossing on the 10.8 um pitch, where the rails between two crossings dropped
# 1.40% of VDD and 1.55% of VSS (run K03). M6 pairs every 5.4 um halve the M5 run.
set top_m6_pitch 5.4
# First M6 pair in tile coordinates, in um (empty: half a pitch). The tree's
# buffers keep to the row at 64.8 um, which half-pitch straps every 5.4 um leave
# 2.7 um from a crossing; with more buffers there the tile dropped 1.18% of VSS
# (run K10). Straps on whole pitches put a crossing on that row.
set top_m6_first 5.4

# Power
# Threshold flavour of the tile's and the top's scan flops and of the tile's
# clock-tree buffers: L or R
set tile_flop_vt R
set top_flop_vt L
set tile_clock_vt L
# The tile's clock tree: its buffers, named in LVT (the root takes BUFx12f), the skew
# it may spend in ps, and its leaves' clusters (most sinks, largest span in um;
# empty: the builder's choice)
set tile_clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tile_clock_max_skew 60
set tile_clock_cluster_size {}
set tile_clock_cluster_diameter {}
# Layer whose resistance and capacitance the tile's tree is built for (empty: the
# estimates' M4 and M5). The builder lines the leaf buffers up along one row, and
# the router takes their wires of up to 62 um to the clusters on M3, where the
# 40 ps aim became 62.9 ps at TT (runs K03 and K07).
set tile_clock_wire_layer M3
# The tile's steps price power: the area that 1% of power is worth (percent; 0:
# none), slack beyond the aims given for area and power (1: yes), and the activity
# that power is priced with (empty: the default estimate; random: random inputs)
set tile_power_price 1
set tile_spend_slack 1
set tile_power_activity {}
# Share of the paths with slack that gives it for power after each level's last setup
# repair before routing (percent; 0: none), the setup slack in ps that the tile's
# recovery keeps (empty: the stage's aim), and a first round of area recovery in the
# repair after detailed routing (1: yes)
set tile_power_recovery 100
set tile_recovery_setup_margin {}
set tile_route_recover 0
# Lead in ps of the tiles' clock pins over what balances them with the top's
# registers (below 0: the tiles clock later). The low-power build's 20 ps later
# tiles left the FFE samples' hold into the tile pins at 3.5 ps at FF here (run
# K02), below the 5 ps floor. 10 ps later put the aim 5 to 12 ps after the tile
# pins of the block with the crossings' mend, so that 10 of the 16 took a delay
# buffer and the port-register skew reached 48.6 ps at SS (run Y09). 5 ps later
# keeps every pin within the 8 ps that the tree allows without a buffer.
set top_tile_clock_lead -5.0
set top_power_recovery 0
