# Lane partition, hardened and placed four times at the top
include = "signoff/lane_rx.limits.toml"
design = "designs/lane_rx.json"

# -D layout=place judges the placed database before routing
[vars]
layout = "final"

[files]
synth = "build/lane_rx/synth.v"
def = "build/lane_rx/$layout.def"
gds = "build/lane_rx/final.gds"

[[mode]]
name = "hi"
sdc = ["constraints/lane_rx/hi.sdc"]

[[mode]]
name = "lo"
sdc = ["constraints/lane_rx/lo.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_rx/shift.sdc"]

# Port budgets, derived from the top's and from the floorplan.
# South: the top's PHY pins stand directly under the partition's, about 2 um of M5 away, which
# adds under 10 ps. PHY inputs keep the top's 0.10 ns minimum and take 10 ps more at most
# (1.29 + 0.01 ns in HI, 5.14 + 0.01 in LO); the CDR reset output takes 40% of the lane period
# plus the same 10 ps (1.296 ns in HI, 5.154 in LO).
# North: a core_clk path between a partition register and a top register gives each side half
# of the 1.0 ns period. The longest top leg, from a lane's north pins to the decoder in the
# middle of the top (about 200 um), takes about 300 ps with buffers, clock-to-output, setup and
# uncertainty, so 500 ps leaves the top its margin.
# In shift the same budgets hold against scan_clk, which then clocks every register behind them.
# Scan: the top's scan pins on the west and east edges are up to 350 um from a partition's
# north pins; 0.5 ns for that wire on top of the top's 4.0 ns gives 4.5 ns.
[[timing.port]]
name = ["phy_data", "phy_valid"]
modes = ["hi", "shift"]
input_ns = [0.10, 1.30]

[[timing.port]]
name = ["phy_data", "phy_valid"]
modes = ["lo"]
input_ns = [0.10, 5.15]

[[timing.port]]
name = ["phy_cdr_rst"]
modes = ["hi", "shift"]
output_ns = [0.0, 1.296]

[[timing.port]]
name = ["phy_cdr_rst"]
modes = ["lo"]
output_ns = [0.0, 5.154]

[[timing.port]]
name = ["frame_sof", "desc_data", "desc_valid", "fifo_pop", "synd_ack", "cfg_delimiter", "cfg_threshold", "cfg_search_words"]
modes = ["hi", "lo", "shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["desc_ready", "fifo_data", "fifo_tag", "fifo_valid", "synd_data", "synd_slot", "synd_rate", "synd_words", "synd_valid", "lane_ready"]
modes = ["hi", "lo", "shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.5]

# In the functional modes nothing reads scan_out, whose chains end on flops that keep toggling
# with the logic, so it takes the period of its last flop's clock but for a token budget outside
# (the constraints give 50 ps)
[[timing.port]]
name = ["scan_out"]
modes = ["hi", "lo"]
output_ns = [0.0, 0.04]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan lockup latches, added by the chain stitching where a chain passes from one clock tree to
# the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch, open while the launching clock is low, holds the last bit of one tree's run of a chain for half a cycle, so that the next tree's first flop takes it without a hold race"

# Spare bits of the core-side buses, kept so that both sides keep the plan's widths
[[allow]]
what = "constant_output"
names = ["fifo_tag[0]", "fifo_tag[1]", "fifo_tag[2]", "fifo_tag[3]", "fifo_tag[4]", "fifo_tag[5]", "fifo_tag[6]", "fifo_tag[7]"]
reason = "the FIFO entry's tag sits in fifo_tag[15:8]; bits 7:0 are spare and read as zero"

[[allow]]
what = "unread_input"
names = ["desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "a descriptor fills desc_data[52:0] (start, FS words, ONU, grant-table row, rate, frame and the dropped mark); bits 63:53 are spare and the top drives them low"

# Scan flops and chains come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan swap and chain stitching edit the placed database; the RTL ties scan_out low"

# The top's SRAM models, for the top's bench that tests the partition where it stands
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Crossings between core_clk, the muxed lane clock and the two raw lane sources
[[crossing]]
scheme = "synchroniser"
from = ["u_descriptor_crossing.write_gray", "u_descriptor_crossing.read_gray", "u_lane_fifo.write_gray", "u_lane_fifo.read_gray",
        "u_syndrome_crossing.request", "u_syndrome_crossing.ack", "u_frame_timer.send_toggle", "u_frame_timer.lane_ack",
        "u_burst_window.snapshot_request"]
reason = "Gray-coded FIFO pointers and handshake toggles, each bit through a two-stage sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_hi", "u_clock_mux.enable_lo"]
gated_by = ["u_burst_window.select_hi"]
reason = "each source's gate enable is seen through two falling-edge flops of the other source and through a sync_bit of the muxed clock; the rate select, which is the mux's select, gates the first stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_burst_window.select_hi"]
gated_by = ["u_clock_mux.enable_hi", "u_clock_mux.enable_lo"]
reason = "the mux's select enters each source's pair of enable flops, gated by the other source's enable"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stage", "u_reset_lane.stage"]
reason = "each domain's released reset is seen by the other domain through a sync_bit before either side reports ready"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo.entry", "u_descriptor_crossing.entry", "u_frame_timer.hold_word", "u_frame_timer.hold_parity", "u_frame_timer.hold_tag"]
reason = "FIFO entries and the frame time snapshot are held, and read only once the synchronized pointer or toggle shows them"

[[crossing]]
scheme = "other"
from = ["u_syndrome_crossing.synd_data", "u_syndrome_crossing.synd_slot", "u_syndrome_crossing.synd_rate", "u_syndrome_crossing.synd_words"]
reason = "syndromes stay in lane registers until synd_ack; the top reads them only while synd_valid, which follows the synchronized request"

[[crossing]]
scheme = "static"
from = ["cfg_delimiter", "cfg_threshold", "cfg_search_words"]
reason = "the ring sets the delimiter settings only while the lane is disabled and its grant queue is empty"

# A lane reset alone leaves the top's core logic running, so it reaches no core_clk register
# without passing a synchronizer
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_reset_core.stage", "u_sync_lane_up.stage"]
reason = "the core half takes a lane reset through its own two-stage chain, which asserts as well as releases at core_clk edges, so that the core half stops and restarts cleanly while the top samples its outputs; lane_ready follows the lane domain's reset through a sync_bit"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n"]
reason = "asserted asynchronously for 200 ns at least; a raw reset reaches registers without a clock only in the domains that it puts wholly into reset (core_rst_n the core half and the lane domain, lane_rst_n the lane domain), each reset_sync releases its domain two clocks after the raw reset, and its AND with the raw reset only asserts"
