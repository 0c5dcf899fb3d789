# Sign-off of the hardened tile in the 1.125 GHz speed grade (make GRADE=1125)
# The locked limits of the tile hold the grade: their clk_core period of 0.941 ns
# is the longest allowed, and the grade's own period is the goal below. The feed
# points where the top's M6 straps cross the tile's M5 straps, at the grade's M6
# pitch, are written by scripts/power_sources.py.
include = ["signoff/mpic_tile.limits.toml", "signoff/mpic_tile_1125.power.toml"]
design = "designs/mpic_tile.json"

# Scratch runs point this at another build folder with -D build=...
[vars]
build = "build/mpic_tile_1125"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mpic_tile_1125.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpic_tile.shift.sdc"]

# Port budgets of the tile at 888 ps, as flow/grades/1125.tcl gives them to the
# grade's constraints: the top's side of each south-edge and north-edge path, so the
# top keeps room for its driver, port buffer, stub and clock balance.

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
input_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"

# partial sums to the hub
[[timing.port]]
name = ["ps_*"]
modes = ["func"]
output_ns = [0.0, 0.565]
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

# Power at the grade: the bench's workload run with clk_core at 888 ps
[power]
workload = "test=workload +period_ns=0.888"

# The grade's target: clk_core at 1.125 GHz
[[goal]]
figure = "period_ns"
max = 0.888
