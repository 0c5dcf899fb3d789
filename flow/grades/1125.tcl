# Speed grade 1.125 GHz: clk_core period 888 ps at SS in functional mode.
# Built with make GRADE=1125: a new layout of both levels from the frozen sources,
# with every requirement of the 1.0625 GHz grade but the period and the port-register
# skew limit (5% of the period, 44.4 ps).
# Lines are plain 'set NAME VALUE' (a list in braces at most), so that make and
# scripts/grade_sdc.py can read them too.

set grade 1125
# Name of the build in reports and in the hand-off's MANIFEST
set grade_name {1.125 GHz grade}
# Added to the build folders' and configurations' names
set grade_suffix _1125
set grade_period_ps 888
# Sources of the top: released rtl/, or the copy of register bank revision 1
set top_sources revision1
# Patch applied to a copy of the sources of both levels (empty: none)
set source_patch {}

# Constraints
set tile_func_sdc constraints/mpic_tile_1125.func.sdc
set tile_shift_sdc constraints/mpic_tile.shift.sdc
set top_func_sdc constraints/mpic_top_1125.func.sdc
set top_shift_sdc constraints/mpic_top_1125.shift.sdc
# South-edge interface that the block's floorplan and hand-off checks hold it to
set top_south_pins constraints/mpic_top.south_pins.csv

# Tile outline: the frozen outline of the 1.0625 GHz grade (34.992 x 131.76 um) is
# taken as given, whatever area synthesis at 888 ps gives
set tile_die_height 131.76
# Tile width in 0.432 um grid steps
set tile_width_steps 81

# Share of the period that the tile's synthesis aims at
set tile_synth_aim 0.85
# Global placement's target density of the tile
set tile_place_density 0.70

# Repair aims in ps: the stages repair setup and hold to these slacks. The tile's
# setup aims stand above the floor of +10 ps by what its runs lose after each stage
# (about 36 ps from placement to the routed tile).
set tile_place_setup_margin 50
set tile_cts_setup_margin 50
set tile_cts_hold_margin 10
set tile_groute_setup_margin 40
set tile_groute_hold_margin 10
set tile_route_setup_margin 25
set tile_route_hold_margin 8
set top_cts_setup_margin 45
set top_cts_hold_margin 5
set top_groute_setup_margin 35
set top_groute_hold_margin 5
set top_route_setup_margin 25
set top_route_hold_margin 5

# Margin of the tile's electrical repair before routing, in percent of each limit
# The scan enable's long branches into the south band came out 0.1% over the
# flops' slew limit at SS with a margin of 10%
set tile_slew_margin 20
# Longest unbuffered wire that the tile's electrical repair before routing leaves,
# in um (empty: no limit)
set tile_max_wire_length {}

# Power grid: pitch of the tile's M5 strap pairs and of the top's M6 strap pairs
# over the tiles, in um. The tile's feed points follow the M6 pitch. At 888 ps the
# tile's drop on the 4.32 um pitch reached 1.05% of VSS beside the clock root
# buffers, mostly along the M1 and M2 rails between two straps; seven steps of
# 0.432 um bring it to 0.84%, while five steps cost the tile 55 ps of setup.
set tile_m5_pitch 3.024
set top_m6_pitch 10.8
# First M6 pair in tile coordinates, in um (empty: half a pitch)
set top_m6_first {}

# Port budgets of the tile in functional mode, in ps outside the tile, by the
# port group that its constraints name (see scripts/grade_sdc.py)
set tile_port_budgets {ffe_ports 470 mlse_ports 450 hub_inputs 565 hub_outputs 565}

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
