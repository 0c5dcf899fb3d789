# Frozen check of the metal-only stage's trial table (make top-metal-trial, which runs at
# release 1.6's commit, 4a7473b, and is no longer part of the build)
include = ["signoff/mpic_top.limits.toml"]
design = "designs/mpic_top.json"

# Scratch runs point these at other folders with -D trial=... -D base=... -D tile=...
[vars]
trial = "build/metal_trial"
base = "build/mpic_top"
tile = "build/mpic_tile"

[files]
def = "$trial/final.def"

# The tile's abstract, which the DEF places sixteen times
[[macro]]
name = "mpic_tile"
lef = "$tile/views/mpic_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/mpic_tile_ss.lib", fast = "$tile/views/mpic_tile_ff.lib", typical = "$tile/views/mpic_tile_tt.lib" }

# The start is the routed, filled block. Cells, fill and M5 to M7 with their vias are held; the
# check counts a new VIA12 onto a spare's pin as M1, so M1 is not among the held layers.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7"]
