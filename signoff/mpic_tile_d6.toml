# Sign-off of the hardened tile of the D = 6 derivative of the 1.0625 GHz product
# (make GRADE=d6), built from the copy of the sources with the delay depth patched
# (make GRADE=d6 sources). Limits, constraints, workload and power corner are the
# product tile's; the outline computed from the derivative's first synthesis is a
# goal. The feed points where the top's M6 straps cross the tile's M5 straps are
# written by scripts/power_sources.py.
include = ["signoff/mpic_tile_d6.limits.toml", "signoff/mpic_tile_d6.power.toml"]
design = "$source/designs/mpic_tile.json"

# Scratch runs point this at another build folder with -D build=...
[vars]
source = "build/mpic_tile_d6/src"
build = "build/mpic_tile_d6"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mpic_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpic_tile.shift.sdc"]

# Port budgets of the tile. They are taken from the top's side of each south-edge
# and north-edge path, so the top keeps room for its driver, port buffer, stub and
# clock balance. They are confirmed once the I/O band is placed.

# samples and valid from the FFE, through the top's port buffers
[[timing.port]]
name = ["ffe_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"

# corrected samples, decisions and valid to the top's port buffers
[[timing.port]]
name = ["mlse_*"]
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 4.0

# broadcast from the hub and the core reset from the top's reset pipeline
[[timing.port]]
name = ["bc_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

# partial sums to the hub
[[timing.port]]
name = ["ps_*"]
modes = ["func"]
output_ns = [0.0, 0.600]
load_ff = 10.0

# scan shift: every port at 30% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clock and scan pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan chains are stitched by the layout flow; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched by location after global placement"

# The derivative's outline, 31.968 x 121.5 um, from its synthesis at 58% starting utilization
# (the specification's section on the derivative)
[[goal]]
figure = "die_area_um2"
min = 3884.0
max = 3884.3
