include = "signoff/das_top.limits.toml"
design = "designs/das_top_r15.json"

# the synthesized rtl of release 1.5, and the final database of its top flow
[files]
synth = "build/das_top_r15/1_synth.v"
odb = "build/das_top_r15/6_final.odb"
gds = "build/das_top_r15/6_final.gds"

# ports that the specification gives no budget, at the share of its neighbours
[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 3.9]
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.8]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.48]
output_ns = [0.0, 3.48]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift at 25 MHz, each port keeping its functional share of the period
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "trc_ready"
modes = ["shift"]
input_ns = [0.0, 21.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "trc_*"
modes = ["shift"]
output_ns = [0.0, 18.0]
load_ff = 20

[[timing.port]]
name = "axi_phase"
modes = ["shift"]
output_ns = [0.0, 18.0]
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 18.0]
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and test mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# the bus clock divider is clocked early on purpose
[[timing.offset]]
name = ["u_clk_div.divide_reg"]
reason = "the divider's output is the bus clock, so its own clock is taken off the tree about 2 ns early, by as much as its clock-to-output, the test multiplexer and the bus tree take, and the bus registers land level with the core registers; in shift mode it is a scan flip-flop on the scan enable's port path like every other, and keeps that early clock"

[[mode]]
name = "func"
sdc = ["constraints/das_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/das_top_shift.sdc"]

# code spectrum
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# memories inside the channels
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# hardened channel of release 1.2, placed four times; its own run is the one
# under das_channel_spares
[[macro]]
name = "das_channel"
lef = "build/das_channel_spares/das_channel.lef"
gds = "build/das_channel_spares/6_final.gds"
lib = { slow = "build/das_channel_spares/das_channel_slow.lib", typical = "build/das_channel_spares/das_channel_typ.lib", fast = "build/das_channel_spares/das_channel_fast.lib" }
report = "build/signoff/das_channel_spares/report.json"

# scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are inserted by the back end, after synthesis"

# each side of the sample fifo takes the other side's pin reset through a synchronizer of its own
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n"]
to = ["u_fifo.u_rst_core_smp.*", "u_fifo.u_rst_smp_core.*"]
modes = ["func"]
reason = "a reset of either side alone clears both fifo pointers, so each reset pin also has a two-stage synchronizer in the other clock domain"

# reset pins into their own domains' synchronizers, the divider's included
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_smp_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each domain that the reset clears"

# test mode
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n", "rst_smp_n"]
modes = ["shift"]
reason = "test mode bypasses every reset synchronizer, so the clears come straight from the pins and the tester sequences them against the clocks"

# sample fifo pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.*"]
to = ["u_fifo.u_sync_write_pointer.*", "u_fifo.u_sync_read_pointer.*"]
reason = "Gray-coded fifo pointers, one bit changes per update, each into a two-stage synchronizer"

# scan outputs of the sample clock's chains
[[crossing]]
scheme = "other"
from = ["u_fifo.*"]
to = ["scan_out*"]
modes = ["func", "shift"]
reason = "a chain's scan output is sampled by the tester only while the chain shifts, on the tester's clock; with the scan enable low, in func mode and at capture in shift mode, it is the output of the chain's last flip-flop, which nothing samples, so the sample clock's chains reach their scan outputs unsynchronized"

# sample overflow report, a two-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow_request*"]
to = ["u_fifo.u_sync_overflow_request.*"]
reason = "the request level changes only while it equals the returned acknowledge, so it stays stable until the core side has taken it through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow_acknowledge*"]
to = ["u_fifo.u_sync_overflow_acknowledge.*"]
reason = "the acknowledge level changes once for each request change and returns to the sample clock through a two-stage synchronizer"

# sample fifo words
[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word*"]
reason = "a fifo word is written on clk_smp and read on clk_core only after the write pointer that covers it has passed its synchronizer"

# axi4-lite responses are always OKAY, and the registers are word addressed
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access completes with the OKAY response, so both response fields are tied to zero"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words and the interface ignores the byte offset"
