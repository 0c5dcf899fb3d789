# Sign-off of the block with register bank revision 1, on the sources that
# make revision1-source patches into $source. Limits, feed points, modes and
# the lists below are those of the released block.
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

# The change is made in metal alone on release 1.2's routed block, which make rebuilds bit for bit.
# A new via onto a spare's M1 pin counts as M1 here, so the held layers begin at M5: the change
# needs the masks from VIA12 to M4 only.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
