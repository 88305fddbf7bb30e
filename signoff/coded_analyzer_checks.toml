# ---------------------------------------------------------------------------
# coded_analyzer_checks.toml
# Modes, macros, scan and crossings of both revisions
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

# scan test
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "host_rst_n", "ring_rst_n"]
reason = "Test mode bypasses the reset synchronizers so that scan controls every register, and the reset ports then act directly on the asynchronous clears of all three domains. The constraints bound these paths by the 50 ns scan period."

# resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "host_rst_n", "ring_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2",
          "u_host_reset.stage1", "u_host_reset.stage2",
          "u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "Each reset port is asserted asynchronously and released through the two-stage reset synchronizer of its own clock."

[[crossing]]
scheme = "synchronizer"
from   = ["u_core_reset.stage2", "u_host_reset.stage2", "u_ring_reset.stage2"]
to     = ["u_core_reset_to_host.stage1", "u_core_reset_to_ring.stage1",
          "u_host_reset_to_core.stage1", "u_ring_reset_to_core.stage1"]
reason = "A domain's synchronized reset passes through a two-stage synchronizer into each domain that it shares a handshake with, where it clears the handshake synchronously, so that the handshake is cleared from both sides and no register of the receiving domain changes between its edges."

# handshake toggles
[[crossing]]
scheme = "synchronizer"
from   = ["u_config.cfg_request", "u_ring.cfg_acknowledge"]
to     = ["u_ring.u_request_sync.stage1", "u_config.u_acknowledge_sync.stage1"]
reason = "Request and acknowledge toggles of the configuration transfer between the core and the ring node."

[[crossing]]
scheme = "synchronizer"
from   = ["u_sequencer.g_port[*].toggle", "u_host.port_slots[*].u_release.release_toggle"]
to     = ["u_host.port_slots[*].u_list.u_handover_sync.stage1", "u_sequencer.g_port[*].u_release_sync.stage1"]
reason = "Hand-over and release toggles of each port's record slots between the sequencer and the host bridge."

# counts
[[crossing]]
scheme = "synchronizer"
from   = ["u_sequencer.g_port[*].records_code", "u_sequencer.g_port[*].overruns_code"]
to     = ["u_ring.port_counters[*].u_records.bit_sync[*].u_sync.stage1",
          "u_ring.port_counters[*].u_overruns.bit_sync[*].u_sync.stage1"]
reason = "Record and overrun counts of each port, registered in Gray code in the core so that one bit changes per step, and taken into the ring domain bit by bit."

# held data
[[crossing]]
scheme = "qualified"
from   = ["u_ring.cfg_hold"]
to     = ["u_config.cfg"]
reason = "The ring node holds the configuration words still from its copy until it sees the next request, and keeps them over a ring reset, which can reach the core after the ring node. The core copies them only on a change of the synchronized acknowledge."

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.g_port[*].u_context.slot", "u_sequencer.g_port[*].resend_slot",
          "u_sequencer.g_port[*].resend", "u_sequencer.g_port[*].resending"]
to     = ["u_host.port_slots[*].u_list.newest_slot", "u_host.port_slots[*].u_list.oldest_slot"]
reason = "The sequencer sets the slot index when it takes the slot, well before the hand-over toggle, and changes it only when the next packet takes a slot, never within six core cycles of the toggle. A hand-over sent again after a host reset takes its slot index from resend_slot, which is set while the host side is in reset and selected until ten core cycles after that toggle. The host bridge takes the index only on a change of the synchronized toggle, at most 48.5 ns after the toggle."

[[crossing]]
scheme = "qualified"
from   = ["u_host.port_slots[*].u_release.release_slot"]
to     = ["u_sequencer.g_port[*].handed", "u_sequencer.g_port[*].recent"]
reason = "The host bridge sets the released slot index one host cycle before the release toggle and keeps it for six host cycles after. The sequencer takes it only on a change of the synchronized toggle, both to free the slot and to end the resend window of a recent hand-over of that slot."
