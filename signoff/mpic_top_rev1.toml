# Sign-off of the block with register bank revision 1, on the sources that
# make revision1-source patches into $source. Limits, feed points, modes and
# the lists below are those of the released block.
include = ["signoff/mpic_top.limits.toml", "signoff/mpic_top.power.toml"]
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

# Chains 0 to 15 run through the tiles, whose scan outputs the tile RTL ties low.
# Chains 16 to 19 are the top's own flops, stitched by the layout flow.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, in the tiles and in the top"

# The register bank decodes whole 32-bit words: paddr[11:2] select the word and the
# two byte-address bits are not read (interface, register map).
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB3 byte addresses of 32-bit registers: the bank decodes paddr[11:2] and ignores the two low bits, as the register map states"

# Clock-domain crossings. clk_core and pclk are asynchronous, and both resets are
# asynchronous inputs.

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_core_sync.stage1"]
reason = "core_rst_n is asynchronous and enters clk_core only through its two-flop synchronizer, ahead of the stretch and distribution registers"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_sync.u_bank_sync.stage1", "u_reset_sync.u_pcore_sync.stage1"]
reason = "presetn is asynchronous and has one synchronizer in pclk for the register bank and one in clk_core for the core side of the handshakes"

# configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_request"]
to = ["u_cfg_cdc.u_config_request_sync.stage1"]
reason = "four-phase request of the configuration transfer; it is a level that stays high until the acknowledge has returned"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_acknowledge"]
to = ["u_cfg_cdc.u_config_acknowledge_sync.stage1"]
reason = "four-phase acknowledge of the configuration transfer; it stays high until the request has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.config_bus"]
to = ["u_cfg_cdc.config_copy"]
reason = "the configuration bus is loaded before the request rises and held until the acknowledge returns; the core copies it through a clock gate enabled by the synchronized request"

# snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.snapshot_request"]
to = ["u_cfg_cdc.u_snapshot_request_sync.stage1"]
reason = "four-phase request of the snapshot; it is a level that stays high until done has returned"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.snapshot_done"]
to = ["u_cfg_cdc.u_snapshot_done_sync.stage1"]
reason = "four-phase done of the snapshot; it stays high until the request has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot_hold"]
to = ["u_cfg_cdc.snapshot_copy"]
reason = "the core's holding registers load once, before done rises, and hold while done is high; the bank copies them through a clock gate enabled by the synchronized done"

# core reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.core_reset_flag"]
to = ["u_cfg_cdc.u_core_reset_flag_sync.stage1"]
reason = "core reset flag; it is set for the whole core reset and held until the bank's STATUS bit has come back, so every reset is seen in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.core_reset_status_q"]
to = ["u_cfg_cdc.u_core_reset_status_sync.stage1"]
reason = "STATUS.CORE_RESET returned to the core as the acknowledge of the core reset flag; a level that changes only after the flag has changed"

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
