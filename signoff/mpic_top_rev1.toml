# Sign-off of the block with register bank revision 1 and the crossings' reset
# mend, laid out anew in the 1.0625 GHz grade from the sources that
# make revision1-source patches into $source. Limits, feed points, modes and
# the lists below are those of release 1.2's block.
include = ["signoff/mpic_top.limits.toml", "signoff/mpic_top.power.toml", "signoff/mpic_top.lists.toml"]
design = "$source/designs/mpic_top.json"

# Scratch runs point these at other build folders with -D build=... -D tile=...
[vars]
source = "build/mpic_top_rev1/src"
build = "build/mpic_top_rev1"
base = "build/mpic_top"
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

# The chip keeps release 1.2's slot for the block, so its pins, their order and its outline are
# held to 1.2's routed block, which make rebuilds bit for bit.
[frozen]
start = "$base/final.def"
keep = ["pins", "pin_order", "outline"]
