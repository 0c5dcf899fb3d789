# Sign-off of the block in the low-power build of the 1.0625 GHz product (make
# GRADE=lp), built from the sources with register bank revision 1 (make
# revision1-source) and the build's tile. Limits, constraints, workload and power
# corner are those of the 1.0625 GHz block; the build's power target is a goal. The
# feed points where the chip's M8 straps cross the block's M7 straps are written by
# scripts/power_sources.py.
include = ["signoff/mpic_top.limits.toml", "signoff/mpic_top_lp.power.toml", "signoff/mpic_top.lists.toml"]
design = "$source/designs/mpic_top.json"

# Scratch runs point these at other build folders with -D build=... -D tile=...
# -D tile_run=...; tile_run is the tile's sign-off run, whose power the block counts
[vars]
source = "build/mpic_top_rev1/src"
build = "build/mpic_top_lp"
tile = "build/mpic_tile_lp"
tile_run = "build/signoff/mpic_tile_lp"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mpic_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpic_top.shift.sdc"]

# The build's tile is signed off at its own level, in its own run, which the levels
# check reads here; the block's power counts each tile at that run's power, and its
# GDS is the one that run judged. A run of the block that judges power runs the
# levels check too, so that it is seen which tile run was counted.
[[macro]]
name = "mpic_tile"
lef = "$tile/views/mpic_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/mpic_tile_ss.lib", fast = "$tile/views/mpic_tile_ff.lib", typical = "$tile/views/mpic_tile_tt.lib" }
report = "$tile_run/report.json"

# Inserted scan ports, unread inputs and crossings: signoff/mpic_top.lists.toml

# The build's target: 8% under the 1.0625 GHz block's 303.94 mW (runs C05 and C06),
# sixteen tiles counted at their own run's power, on the bench's workload at the
# default corner and period
[[goal]]
figure = "power_mw"
max = 279.6

# A block run that found no tile run would count the tiles at no power and read
# about 16.5 mW: such a run fails here
[[goal]]
figure = "power_mw"
min = 200
