# Lists of the block that hold for every configuration of it (1.2's block, register bank
# revision 1 and the 1.125 GHz grade): scan ports inserted by the layout flow, the unread
# byte-address bits and the clock-domain crossings. Included by each of them.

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
reason = "the configuration bus is loaded before the request rises and held until the acknowledge returns, and no reset loads it; the core copies it through a clock gate enabled by the synchronized request"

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
reason = "the core's holding registers load once, before done rises, and hold while done is high, and no reset clears them; the bank copies them through a clock gate enabled by the synchronized done"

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
