include = "signoff/uqm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/uqm.v"
def = "build/final/uqm.def"
gds = "build/final/uqm.gds"

[[mode]]
name = "func"
sdc = ["constraints/uqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uqm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/uqm_capture.sdc"]

# The kit's own Liberty files, because another copy gives the 1P 512x64 DOUT pins a 6.4e-14 pF limit.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The two-port 512x16 model adds stuck cells that the bench places, for the BIST run; without them it is the kit's.
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/uqm_sram_2p512x16_model.sv"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# SHORT PACKETS
# Each figure is held at one word a cycle or at the bound that Yarmouth-UQM plan, section Short packets, derives
# for its length. The bounds leave out the fill at the end of a burst, so data shares are held only where the bound
# lies below 1000.
[[goal]]
figure = "bench_short65_beats1_enqueue_alone_permille"
min = 1000

[[goal]]
figure = "bench_short65_beats1_enqueue_permille"
min = 500

[[goal]]
figure = "bench_short65_beats1_data_share_alone_permille"
min = 750

[[goal]]
figure = "bench_short65_beats1_data_share_permille"
min = 750

[[goal]]
figure = "bench_short65_beats1_read_alone_permille"
min = 500

[[goal]]
figure = "bench_short65_bytes20_enqueue_permille"
min = 1000

[[goal]]
figure = "bench_short65_bytes20_data_share_alone_permille"
min = 875

[[goal]]
figure = "bench_short65_beats2_enqueue_alone_permille"
min = 1000

[[goal]]
figure = "bench_short65_beats2_enqueue_permille"
min = 1000

[[goal]]
figure = "bench_short65_beats2_dequeue_permille"
min = 1000

[[goal]]
figure = "bench_short65_beats3_enqueue_permille"
min = 1000

[[goal]]
figure = "bench_short65_beats3_dequeue_permille"
min = 1000

[[goal]]
figure = "bench_short65_beats4_enqueue_permille"
min = 1000

[[goal]]
figure = "bench_short65_beats4_dequeue_permille"
min = 1000

[[goal]]
figure = "bench_short65_enqueue_permille"
min = 1000

[[goal]]
figure = "bench_short65_dequeue_permille"
min = 1000

[[goal]]
figure = "bench_short65_data_share_permille"
min = 950

# Forty back-to-back grants of 20 words at one frame per two cycles.
[[goal]]
figure = "bench_five_byte_data_frames"
min = 100

[[goal]]
figure = "bench_five_byte_ten_bytes"
min = 50
max = 50

[[goal]]
figure = "bench_five_byte_ten_committed_after"
max = 0

# T - 1 + 112 bytes with one-beat packets.
[[goal]]
figure = "bench_threshold_overshoot_bytes"
max = 111

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first", "u_reset_sync.q"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the pin drives every core reset directly, past the synchronizer, so that the tester controls it; it changes only while the clocks are stopped"

[[crossing]]
scheme = "other"
from = ["test_rst_n"]
to = ["u_scan_ctrl.phase"]
reason = "the sequencer's reset, which the tester applies and releases while test_clk is stopped; it touches no core register"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "no register has a writable field in bits 16 to 30 (the T-CONT enable is bit 31)"

# DECKS
# The extra rules took 72 minutes on this die on four cores. A release run of over 10,000 cells leaves them out, so
# make drc_full runs them on a copy of this file that turns them on.
[decks]
extra_rules = false
