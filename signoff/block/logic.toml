[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# clock-domain crossings between clk and ring_clk, and the asynchronous resets

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.*"]
modes = ["func"]
reason = "rst_n is released through two-flop synchronizers in the clk domain, one plain and one with asynchronous assertion for the range-bin registers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.*"]
modes = ["func"]
reason = "ring_rst_n asserts asynchronously and is released through a two-flop synchronizer in the ring_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.apply_request", "u_ring.bank_request", "u_ring.snapshot_acknowledge", "u_ring.ring_ready", "u_ring.u_framing_sync.q", "u_ring.u_truncated_sync.q"]
reason = "single-bit request, acknowledge and in-reset levels of the four-phase handshakes, each through a two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.apply_acknowledge", "u_config.bank_acknowledge", "u_config.framing_request", "u_config.snapshot_request", "u_config.truncated_request", "u_config.compute_ready", "u_input.frame_running"]
reason = "single-bit request, acknowledge, status and in-reset levels, each through a two-flop synchronizer into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.threshold_low", "u_ring.threshold_high", "u_ring.g_own_code*", "u_ring.shadow_frame_length", "u_ring.shadow_codes_searched", "u_ring.shadow_active_stages"]
reason = "the shadow set is locked while an APPLY is pending and is captured in clk behind the synchronized apply request, then confirmed by the request a few cycles later"

[[crossing]]
scheme = "qualified"
from = ["u_ring.bank_request_data", "u_ring.bank_request_address"]
reason = "a bank write's address and data are held until acknowledged and are captured in clk behind the synchronized bank request"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot"]
reason = "the hit list and search cycles snapshot is held in clk until acknowledged, reloaded only while the ring domain is in reset, and captured in ring_clk behind the synchronized snapshot request"

[[retimed]]
registers = ["u_stage*.u_buffer.write_data", "u_stage*.u_buffer.write_address", "u_stage*.sum_sample_i", "u_stage*.sum_sample_q", "u_stage*.sum_code", "u_stage*.read_address", "u_stage*.buffer_enable", "u_search.code_pipe", "u_input.period_listen"]
reason = "synthesis merges registers that always hold the same value as another register (the period buffer's write registers and the stage's own copies, a search pipeline copy, the listen flag of the input unit), so these RTL registers have no partner in the netlist"
