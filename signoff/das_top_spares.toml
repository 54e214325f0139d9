include = "signoff/das_top.limits.toml"
design = "designs/das_top_spares.json"

# the synthesized rtl of release 1.2, and the final database of its eco stage
[files]
synth = "build/das_top_spares/1_synth.v"
odb = "build/das_top_spares/6_final.odb"
gds = "build/das_top_spares/6_final.gds"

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

# hardened channel of release 1.2, placed four times; its own run is the
# one under das_channel_spares, not release 1.0's under the same macro name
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


# release 1.2 is an eco on release 1.1's final eco top database
[frozen]
start = "build/das_top_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the spare groups, in rows that release 1.1 left free; their flip-flops
  # have their clock pins on tie cells
  "spare_*",
  # removed by the sweep: the gates of the old read-data cones of
  # s_axi_rdata[5:0]_reg that nothing reads once the new cones drive them,
  # and the hold buffers on their nets (the stage's eco_swept.txt)
  "_24661_",
  "_24662_",
  "_24663_",
  "_24664_",
  "_24665_",
  "_24666_",
  "_24667_",
  "_24668_",
  "_24669_",
  "_24670_",
  "_24671_",
  "_24672_",
  "_24673_",
  "_24677_",
  "_24678_",
  "_24679_",
  "_24680_",
  "_24681_",
  "_24682_",
  "_24683_",
  "_24684_",
  "_24693_",
  "_24694_",
  "_24695_",
  "_24696_",
  "_24697_",
  "_24698_",
  "_24699_",
  "_24700_",
  "_24701_",
  "_24702_",
  "_24703_",
  "_24704_",
  "_24705_",
  "_24706_",
  "_24707_",
  "_24708_",
  "_24709_",
  "_24711_",
  "_24712_",
  "_24713_",
  "_24714_",
  "_24715_",
  "_24724_",
  "_24725_",
  "_24726_",
  "_24727_",
  "_24728_",
  "_24729_",
  "_24730_",
  "_24731_",
  "_24732_",
  "_24733_",
  "_24734_",
  "_24735_",
  "_24736_",
  "_24737_",
  "_24738_",
  "_24739_",
  "_24740_",
  "_24741_",
  "_24742_",
  "_24743_",
  "_24744_",
  "_24745_",
  "_24746_",
  "_24747_",
  "_24754_",
  "_24755_",
  "_24756_",
  "_24760_",
  "_24761_",
  "_24762_",
  "_24763_",
  "_24764_",
  "_24765_",
  "_24766_",
  "_24767_",
  "_24768_",
  "_24769_",
  "_24770_",
  "_24771_",
  "_24777_",
  "_24781_",
  "_24782_",
  "_24783_",
  "_24784_",
  "_24785_",
  "_24786_",
  "_24787_",
  "_24788_",
  "_24789_",
  "_24790_",
  "_24791_",
  "_24792_",
  "_24793_",
  "_24794_",
  "_24795_",
  "_24796_",
  "_24797_",
  "_24798_",
  "_24799_",
  "_24800_",
  "_24801_",
  "_24802_",
  "_24808_",
  "_24812_",
  "_24813_",
  "_24814_",
  "_24815_",
  "_24816_",
  "_24817_",
  "_24818_",
  "_24819_",
  "_24820_",
  "_24821_",
  "_24822_",
  "_24823_",
  "_24824_",
  "_24825_",
  "_24826_",
  "_24827_",
  "hold17044",
  "hold17045",
  "hold17046",
  "hold17062",
  "hold17063",
  "hold17064",
  "hold17076",
  "hold17077",
  "hold17078",
  "hold17100",
  "hold17101",
  "hold17106",
  "hold17107",
  "hold17108",
  "hold17113",
  "hold17114",
  "hold17115",
  "hold17116",
  "hold18195",
  "hold18196",
  "hold18197",
  "hold18198",
  "hold18199",
  "hold18248",
  "hold18249",
  "hold18250",
  "hold18251",
  "hold18252",
  "hold18253",
  "hold18254",
  "hold18255",
  "hold18269",
  "hold18270",
  "hold18271",
  "hold18272",
  "hold18300",
  "hold18301",
  "hold18302",
  "hold18303",
  "hold18330",
  "hold18331",
  "hold18332",
  "hold18333",
  "hold18334",
  "hold18338",
  "hold18339",
  "hold18340",
  "hold18341",
  "hold18342",
  "hold18344",
  "hold18345",
  "hold18346",
  "hold18347",
  "hold18358",
  "hold18379",
  "hold18380",
  "hold18383",
  "hold18384",
  "hold18385",
  "hold18398",
  "hold18399",
  "hold18400",
  "hold18635",
  "hold18640",
]
reason = "release 1.2 adds spare groups in rows that release 1.1 left free, whose flip-flops the clock tree check counts, and the revision field's tie cells and the new read-data cones of ID[5:0], which change no start cell and no clock sink, and removes the 186 gates and hold buffers of the old cones that nothing reads any more; every other cell keeps its place and the clock tree keeps every buffer and sink"

# the eco's own targets, set from the plan and the stage's trial runs before
# the run that is signed off: the revision's 8 tie cells and about 231 cone
# gates, about 70 groups of 18 cells in the column and north of u_code, and a
# few antenna diodes; no cell of release 1.1 moves, and only the 186 swept
# gates and hold buffers of the old read-data cones go; the new nets, the
# changed ones and the neighbours and trunks that the router takes up again,
# which the first trial run counted at 1,721 with 59 groups; a few buffers
# of the reset and scan enable trees sized up in place, which E3 showed to
# lose 30 to 55 ps to the new wires' coupling and the router's detours;
# and slack no worse than release 1.1's by more than 10 ps in each mode at
# the slow and fast corners
[[goal]]
figure = "cells_added"
max = 1600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 186

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 2200

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.088

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.156

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 2.548

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.061

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 12.771

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.156

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 16.964

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.061
