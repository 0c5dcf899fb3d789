# Sign-off of the block of the D = 6 derivative of the 1.0625 GHz product (make
# GRADE=d6), built from the copy of the sources with register bank revision 1 and the
# delay depth patched, and the derivative's tile. Limits, constraints, workload and
# power corner are the product block's; the outline that follows from the
# derivative's tile is a goal. The feed points where the chip's M8 straps cross the
# block's M7 straps are written by scripts/power_sources.py.
include = ["signoff/mpic_top_d6.limits.toml", "signoff/mpic_top_d6.power.toml", "signoff/mpic_top.lists.toml"]
design = "$source/designs/mpic_top.json"

# Scratch runs point these at other build folders with -D build=... -D tile=...
# -D tile_run=...; tile_run is the tile's sign-off run, whose power the block counts
[vars]
source = "build/mpic_top_d6/src"
build = "build/mpic_top_d6"
tile = "build/mpic_tile_d6"
tile_run = "build/signoff/mpic_tile_d6"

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

# The derivative's outline: sixteen tiles in one row with the product's channels,
# end margins, I/O band and north strip
[[goal]]
figure = "die_area_um2"
min = 83737.0
max = 83737.6

# A block run that found no tile run would count the tiles at no power and read
# about 16.6 mW: such a run fails here
[[goal]]
figure = "power_mw"
min = 150
