include = "signoff/kholm_ti.limits.toml"
design = "design.json"

# the routed chip; -D database=3_place checks the placed one
[vars]
database = "final"

[files]
synth = "build/kholm_ti/synth.v"
odb = "build/kholm_ti/$database.odb"
gds = "build/kholm_ti/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories; the kit's views are found by name, and its fast view (1.32 V, -55 C) serves the fast corner by its role
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# tester timing in the test modes, at 25 MHz on core_clk: every input is driven 10 ns after the rising
# edge within 2 ns, and every output is strobed 10 ns before the next rising edge
[[timing.port]]
name = ["rxe_label"]           # scan inputs
modes = ["shift", "capture"]
input_ns = [8.0, 12.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift", "capture"]
input_ns = [8.0, 12.0]

[[timing.port]]
name = ["txd_i[0]", "txd_i[1]", "txd_i[2]", "txd_i[3]", "txd_i[4]", "txd_i[5]", "txd_i[6]", "txd_i[7]"]   # scan outputs
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [8.0, 12.0]
output_ns = [0.0, 10.0]

# the board's 10 pF is over the output pads' own limit (2.6 pF at slow) but inside their tables (to 30 pF)
[[timing.macro_pin]]
name = ["u_pad_tx_clk.u_cell/pad", "g_pad_txd_i*.u_pad.u_cell/pad", "g_pad_txd_q*.u_pad.u_cell/pad", "u_pad_txd_valid.u_cell/pad",
        "u_pad_txd_frame_start.u_cell/pad", "g_pad_txd_tag*.u_pad.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad"]
reason = "the board loads every output with 10 pF, over the pad's Liberty max_capacitance of 2.6 pF, while its delay and slew tables reach 30 pF"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_core.write_gray", "u_core.u_fifo_enh.write_gray", "u_core.u_fifo_core.read_gray", "u_core.u_fifo_enh.read_gray",
        "u_core.u_fifo_core.write_pointer[8]", "u_core.u_fifo_enh.write_pointer[8]"]
reason = "FIFO pointers in Gray code, of which one bit changes per write or read; the Gray code's top bit equals the binary pointer's, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.ovf_core_request", "u_core.ovf_enh_request", "u_core.u_regfile.overflow_ack"]
reason = "overflow request and acknowledge toggles, each changed only while the other side has seen the last change"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.write_request", "u_core.u_spi.read_request"]
reason = "SPI write and read request toggles, one change per frame"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.address_q", "u_core.u_spi.data_q"]
reason = "SPI holding registers, loaded with the request toggle and stable until bit 7 of the next frame; the core takes them on the synchronised toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_regfile.snapshot"]
reason = "read snapshot, loaded within 4 core cycles of bit 7 on the synchronised read request and held through the frame; the SPI shift register takes it at bit 15, eight SCLK periods after bit 7"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regfile.srst_in_q"]
reason = "input-path soft reset, asserted into the input domain and released through its reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "the SPI frame logic and holding registers are cleared by rst_n without a synchroniser because SCLK runs only inside a frame, and the host lowers spi_cs_n no sooner than 100 ns after rst_n rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released through a reset synchroniser in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "the reset synchronisers are bypassed in the test modes, and the tester drives rst_n as a timed input of every register"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en", "rxe_label", "txd_i[0]", "txd_i[1]", "txd_i[2]", "txd_i[3]", "txd_i[4]", "txd_i[5]", "txd_i[6]", "txd_i[7]"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the flow after synthesis; the chains enter on rxe_label[7:0] and leave on txd_i[7:0] while test_mode is high"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) join scan chain segments of different clock trees, so that shift holds at every crossing between them"

# interleaver write queues
[[allow]]
what = "latch"
names = ["u_core.u_interleaver.u_ti_write.g_chan*.u_even.g_word*.row*", "u_core.u_interleaver.u_ti_write.g_chan*.u_odd.g_word*.row*"]
reason = "each channel's write queue is a latch array (kh_latch_ram), rows of sg13g2_dlhrq_1 behind their own clock gates, written from a register in the cycle after the request"

# The kit's extra DRC rules run with the main rules, density and the pad rules. They hold the
# fill's own rules (AFil, GFil, M1Fil to M5Fil: width and space between fill shapes), which the
# main deck leaves out. A release run of over 10,000 cells leaves them out whatever this says.
[decks]
extra_rules = true

# Power of release 1.2 against release 1.1's power check on its final database (typical corner,
# workload): 13.342 mW in the clock network and 67.513 mW in the rest (runs/clock_tree_plan.rst).
# The clock network may take at most two thirds of release 1.1's. The rest may take release
# 1.1's and the spare flops' own power, 78 flops clocked at 3.944 uW each.
[[goal]]
figure = "clock_power_mw"
max = 8.894

[[goal]]
figure = "power_without_clock_mw"
value = "power_mw - clock_power_mw"
max = 67.821
