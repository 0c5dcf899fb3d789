# Speed grade 1.0625 GHz: clk_core period 941 ps at SS in functional mode.
# Every stage of both levels sources the settings file of its grade, which make's
# GRADE variable names (flow/grades/$(GRADE).tcl); this grade is the default.
# The values are those of releases 1.0 to 1.3, which make rebuilds bit for bit.
# Lines are plain 'set NAME VALUE' (a list in braces at most), so that make and
# scripts/grade_sdc.py can read them too.

set grade 1062
# Name of the build in reports and in the hand-off's MANIFEST
set grade_name {1.0625 GHz grade}
# Added to the build folders' and configurations' names
set grade_suffix {}
set grade_period_ps 941
# Sources of the top: released rtl/, or the copy of register bank revision 1
set top_sources rtl
# Patch applied to a copy of the sources of both levels (empty: none)
set source_patch {}

# Constraints
set tile_func_sdc constraints/mpic_tile.func.sdc
set tile_shift_sdc constraints/mpic_tile.shift.sdc
set top_func_sdc constraints/mpic_top.func.sdc
set top_shift_sdc constraints/mpic_top.shift.sdc
# South-edge interface that the block's floorplan and hand-off checks hold it to
set top_south_pins constraints/mpic_top.south_pins.csv

# Tile outline: the core is sized from the synthesized area (empty), or the die
# takes this height in um
set tile_die_height {}
# Tile width in 0.432 um grid steps
set tile_width_steps 81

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

# Margin of the tile's electrical repair before routing, in percent of each limit
set tile_slew_margin 10
# Longest unbuffered wire that the tile's electrical repair before routing leaves,
# in um (empty: no limit)
set tile_max_wire_length {}

# Power grid: pitch of the tile's M5 strap pairs and of the top's M6 strap pairs
# over the tiles, in um. The tile's feed points follow the M6 pitch.
set tile_m5_pitch 4.32
set top_m6_pitch 10.8
# First M6 pair in tile coordinates, in um (empty: half a pitch)
set top_m6_first {}

# Power
# Threshold flavour of the tile's and the top's scan flops and of the tile's
# clock-tree buffers: L or R
set tile_flop_vt L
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
# estimates' M4 and M5)
set tile_clock_wire_layer {}
# The tile's steps price power: the area that 1% of power is worth (percent; 0:
# none), slack beyond the aims given for area and power (1: yes), and the activity
# that power is priced with (empty: the default estimate; random: random inputs)
set tile_power_price 0
set tile_spend_slack 0
set tile_power_activity {}
# Share of the paths with slack that gives it for power after each level's last setup
# repair before routing (percent; 0: none), the setup slack in ps that the tile's
# recovery keeps (empty: the stage's aim), and a first round of area recovery in the
# repair after detailed routing (1: yes)
set tile_power_recovery 0
set tile_recovery_setup_margin {}
set tile_route_recover 0
# Lead in ps of the tiles' clock pins over what balances them with the top's
# registers (below 0: the tiles clock later)
set top_tile_clock_lead 0.0
set top_power_recovery 0
