include = "signoff/gunnel_rc.limits.toml"

# a flat 6.3 mm2 die with 36,000 cells and its pad ring; the decks and gate-level runs take several
# times as long as on a block
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's corners, with the pad ring's own Liberty
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains and their lockup latches are stitched after global placement"

# the output pads' Liberty stops at 2.1 pF at the slow corner, below the board's 5 pF
[[timing.macro_pin]]
name = ["u_pad_e_tx_*/pad", "u_pad_s_ring_dout/pad"]
reason = "the pad drives the board's 5 pF load, inside its delay tables (to 15 pF) but above its Liberty limit"

# receive fifo pointers, crossing in Gray code
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_link.write_gray", "u_core.u_rx_link.read_gray"]
reason = "receive fifo pointers in Gray code, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_link.resync_toggle", "u_core.u_rx_link.ack_toggle", "u_core.u_control_ring.update_toggle", "u_core.u_control_ring.update_seen", "u_core.u_control_ring.capture_toggle", "u_core.u_control_ring.capture_seen"]
reason = "toggles for the resync address, configuration updates and status captures, and their acknowledges"

# each domain's reset state, taken into the domains it talks to as a synchronous clear
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.rx_reset_sync.stage2", "u_core.u_clock_reset.core_fifo_sync.stage2", "u_core.u_clock_reset.ring_reset_sync.stage2", "u_core.u_clock_reset.core_reset_sync.stage2"]
reason = "reset state of one domain, synchronized into the other side of the receive fifo and the ring"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_link.resync_addr", "u_core.u_rx_link.resync_count"]
reason = "held by the receive side from its toggle until the core's acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_control_ring.config_held", "u_core.u_control_ring.status_held"]
reason = "configuration and status held still while their update and capture toggles cross"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through two flops of each domain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while the launching domain's clock is low, join the domains along a chain"

[power]
mode = "func"
# the strap ends on the core supply pads' buses, three of each rail on the north edge and three on the south
sources.VDD = [["TopMetal2", 1752.5, 283.5], ["TopMetal2", 1007.5, 283.5], ["TopMetal2", 411.5, 283.5], ["TopMetal2", 1720.5, 2388.5], ["TopMetal2", 1072.5, 2388.5], ["TopMetal2", 424.5, 2388.5]]
sources.VSS = [["TopMetal1", 1894.0, 302.0], ["TopMetal1", 1149.0, 302.0], ["TopMetal1", 553.0, 302.0], ["TopMetal1", 1875.0, 2370.0], ["TopMetal1", 1235.0, 2370.0], ["TopMetal1", 579.0, 2370.0]]
