include = "signoff/cranesbill_mis.limits.toml"
design = "designs/cranesbill_mis.json"
patience = 4

[files]
synth = "build/synth/cranesbill_mis.v"
odb = "build/final/cranesbill_mis.odb"
gds = "build/final/cranesbill_mis.gds"

# The kit's extra DRC rules run on one core each and took over an hour on this die. They are
# left out of the routine run, as at a release over 10,000 cells, and run on their own.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/cranesbill_mis_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cranesbill_mis_shift.sdc"]

# ports that the specification's limits leave to the implementation

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

# shift mode keeps the functional port budgets

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rb_*"
modes = ["shift"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "fm_in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "fm_out_*"
modes = ["shift"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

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
reason = "the hit list and search cycles snapshot is held in clk until acknowledged and is captured in ring_clk behind the synchronized snapshot request"

[[retimed]]
registers = ["u_stage*.u_buffer.write_data", "u_stage*.u_buffer.write_address", "u_stage*.sum_sample_i", "u_stage*.sum_sample_q", "u_stage*.sum_code", "u_stage*.read_address", "u_stage*.buffer_enable", "u_search.code_pipe", "u_input.period_listen"]
reason = "synthesis merges registers that always hold the same value as another register (the period buffer's write registers and the stage's own copies, a search pipeline copy, the listen flag of the input unit), so these RTL registers have no partner in the netlist"

# outline fixed at RTL freeze: a 2:1 die at 54% utilization, within one point
[[goal]]
figure = "die_width_um"
min = 2280
max = 2280

[[goal]]
figure = "die_height_um"
min = 1140
max = 1140

[[goal]]
figure = "utilisation_pct"
min = 53
max = 55

# hand-off views, refreshed by make views-update

[[rebuilt]]
committed = "views/cranesbill_mis.lef"
built = "build/views/cranesbill_mis.lef"

[[rebuilt]]
committed = "views/cranesbill_mis_slow.lib"
built = "build/views/cranesbill_mis_slow.lib"

[[rebuilt]]
committed = "views/cranesbill_mis_typ.lib"
built = "build/views/cranesbill_mis_typ.lib"

[[rebuilt]]
committed = "views/cranesbill_mis_fast.lib"
built = "build/views/cranesbill_mis_fast.lib"

[[rebuilt]]
committed = "views/cranesbill_mis_pins.csv"
built = "build/views/cranesbill_mis_pins.csv"

[[rebuilt]]
committed = "views/cranesbill_mis_func.sdc"
built = "build/views/cranesbill_mis_func.sdc"

[[rebuilt]]
committed = "views/cranesbill_mis_shift.sdc"
built = "build/views/cranesbill_mis_shift.sdc"
