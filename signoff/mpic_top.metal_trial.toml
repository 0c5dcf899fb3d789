# Frozen check of the block's metal-only ECO trial (make top-metal-trial)
include = ["signoff/mpic_top.limits.toml"]
design = "designs/mpic_top.json"

# Scratch runs point these at other folders with -D trial=... -D tile=...
[vars]
trial = "build/metal_trial"
tile = "build/mpic_tile"

[files]
def = "$trial/metal_eco.def"

# The tile's abstract, which the DEF places sixteen times
[[macro]]
name = "mpic_tile"
lef = "$tile/views/mpic_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/mpic_tile_ss.lib", fast = "$tile/views/mpic_tile_ff.lib", typical = "$tile/views/mpic_tile_tt.lib" }

# The start is the routed, filled top that the trial copied. Cells, fill and M1 are the base,
# because the cells' pins and rails are drawn on M1 and the block routes its signals on M2 to M7.
# Note that the check counts a VIA12 as M1, so each pin that the ECO reconnects shows as an M1
# change, although in the trial every new via's M1 enclosure lay inside its pin.
[frozen]
start = "$trial/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M1"]
