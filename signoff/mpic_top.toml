# Sign-off of the block with its sixteen hardened tiles
# The feed points where the chip's M8 straps cross the block's M7 straps are
# written by scripts/power_sources.py.
include = ["signoff/mpic_top.limits.toml", "signoff/mpic_top.power.toml", "signoff/mpic_top.lists.toml"]
design = "designs/mpic_top.json"

# Scratch runs point these at other build folders with -D build=... -D tile=...
[vars]
build = "build/mpic_top"
tile = "build/mpic_tile"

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

# The tile is signed off at its own level. Its GDS is the one that the tile's run
# judged, so the levels check finds that run.
[[macro]]
name = "mpic_tile"
lef = "$tile/views/mpic_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/mpic_tile_ss.lib", fast = "$tile/views/mpic_tile_ff.lib", typical = "$tile/views/mpic_tile_tt.lib" }

# Inserted scan ports, unread inputs and crossings: signoff/mpic_top.lists.toml
