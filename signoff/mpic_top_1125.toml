# Sign-off of the block in the 1.125 GHz speed grade (make GRADE=1125), built from
# the sources with register bank revision 1 (make revision1-source). The locked
# limits of the block hold the grade: their clk_core period of 0.941 ns is the
# longest allowed, and the grade's own period is the goal below. The feed points
# where the chip's M8 straps cross the block's M7 straps are written by
# scripts/power_sources.py.
include = ["signoff/mpic_top.limits.toml", "signoff/mpic_top_1125.power.toml", "signoff/mpic_top.lists.toml"]
design = "$source/designs/mpic_top.json"

# Scratch runs point these at other build folders with -D build=... -D tile=...
[vars]
source = "build/mpic_top_rev1/src"
build = "build/mpic_top_1125"
tile = "build/mpic_tile_1125"
tile_run = "build/signoff/mpic_tile_1125"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mpic_top_1125.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpic_top_1125.shift.sdc"]

# The grade's tile is signed off at its own level, in its own run, which the levels
# check reads here; its GDS is the one that run judged.
[[macro]]
name = "mpic_tile"
lef = "$tile/views/mpic_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/mpic_tile_ss.lib", fast = "$tile/views/mpic_tile_ff.lib", typical = "$tile/views/mpic_tile_tt.lib" }
report = "$tile_run/report.json"

# Inserted scan ports, unread inputs and crossings: signoff/mpic_top.lists.toml

# Power at the grade: the bench's workload run with clk_core at 888 ps
[power]
workload = "test=workload +period_ns=0.888"

# The grade's target: clk_core at 1.125 GHz
[[goal]]
figure = "period_ns"
max = 0.888
