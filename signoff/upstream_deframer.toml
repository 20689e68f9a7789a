# Upstream deframer top: four lane partitions, twelve SRAMs and the shared decoder
include = "signoff/upstream_deframer.limits.toml"
design = "design.json"

# The constraint audit of each mode walks every port of the top's final layout in a timer run of
# its own. At the top that took about 60 minutes in hi and in lo, and in shift, which has the
# scan ports timed as well, it had done about two thirds of them after 60 minutes
patience = 8

# -D layout=place judges the placed database before routing
[vars]
layout = "final"

[files]
synth = "build/upstream_deframer/synth.v"
def = "build/upstream_deframer/$layout.def"
gds = "build/upstream_deframer/final.gds"

[[mode]]
name = "hi"
sdc = ["constraints/upstream_deframer/hi.sdc"]

[[mode]]
name = "lo"
sdc = ["constraints/upstream_deframer/lo.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upstream_deframer/shift.sdc"]

# SRAMs, with the project's own models: the kit ships none for fakeram7_128x64, and the other
# two OR on write
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# The hardened lane partition; its views come from the routed partition, with the arcs of both
# lane sources
[[macro]]
name = "lane_rx"
lef = "build/lane_rx/lane_rx.lef"
gds = "build/lane_rx/final.gds"
lib = { slow = "build/lane_rx/lane_rx_slow.lib", typical = "build/lane_rx/lane_rx_typical.lib", fast = "build/lane_rx/lane_rx_fast.lib" }

# In shift every register runs on scan_clk, and the functional ports keep their HI budgets
# against it
[[timing.port]]
name = ["dba_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["egr_*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# In the functional modes nothing reads scan_out, whose chains end on flops that keep toggling
# with the logic, so it takes the period of its last flop's clock but for a token budget outside
# (the constraints give 50 ps)
[[timing.port]]
name = ["scan_out"]
modes = ["hi", "lo"]
output_ns = [0.0, 0.04]

# The PHY ports keep their HI budgets against lane_hi, by which the partitions' views time them
# in shift
[[timing.port]]
name = ["phy*_data", "phy*_valid"]
modes = ["shift"]
input_ns = [0.10, 1.29]

[[timing.port]]
name = ["phy*_cdr_rst"]
modes = ["shift"]
output_ns = [0.0, 1.286]

# Scan flops and chains come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan swap and chain stitching edit the placed database; the RTL ties the top's scan_out low"

# Scan lockup latches, added by the chain stitching where a chain passes from one clock tree to
# the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch, open while the launching clock is low, holds the last bit of one tree's run of a chain for half a cycle, so that the next tree's first flop takes it without a hold race"

# Spare bits of the grant word
[[allow]]
what = "unread_input"
names = ["dba_data[0]", "dba_data[1]", "dba_data[2]"]
reason = "bits 2:0 of a grant word are spare and sent as zero (interface document, Grant words)"

# Crossings at the top; those inside the partitions are judged by the partition's own run
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_register_file.acknowledge_toggle"]
reason = "the ring request and its acknowledge are toggles, each through a two-stage sync_bit"

[[crossing]]
scheme = "reset"
from = ["u_register_file.core_ready"]
reason = "the register file's released reset is seen by the ring node through a sync_bit before it takes a request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.response_header", "u_register_file.acknowledge_data"]
reason = "a request's words and a read's data are held until the toggle that announces them has been synchronized"

[[crossing]]
scheme = "static"
from = ["u_register_file.cfg_delimiter", "u_register_file.cfg_threshold", "u_register_file.cfg_search_words"]
reason = "the ring sets a lane's delimiter settings only while the lane is disabled and its grant queue is empty"

[[crossing]]
scheme = "other"
from = ["u_lane*.synd_data", "u_lane*.synd_slot", "u_lane*.synd_rate", "u_lane*.synd_words"]
reason = "each partition holds its syndromes in lane registers until synd_ack, and the decoder reads them only while synd_valid, which the partition synchronizes"

# A reset of one side of the ring crossing alone leaves the other side running, so it reaches
# that side only through the side's own chain
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_register_file.u_crossing_reset.stage"]
reason = "a ring reset alone leaves the registers running, so the register file's half of the ring crossing takes it through a two-stage chain that asserts as well as releases at core_clk edges; a write is then either made in full or not at all"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ring_node.u_crossing_reset.stage"]
reason = "a core reset alone leaves the ring node forwarding frames, so its half of the ring crossing takes the core reset through a two-stage chain that asserts as well as releases at ring_clk edges, and crossing_ready changes only at those edges"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "lane_rst_n*"]
reason = "asserted asynchronously for 200 ns at least; a raw reset reaches registers without a clock only in the domains that it puts wholly into reset, each reset_sync releases its domain two clocks after the raw reset, and the partitions take the raw resets to their own"

[[crossing]]
scheme = "other"
from = ["phy*_data", "phy*_valid"]
to = ["u_lane*.phy_data", "u_lane*.phy_valid"]
reason = "the PHY word is sampled by the partition's PHY registers in the port's own lane clock; the partition's views carry arcs from both lane sources at these pins, because its mux passes either, and in each mode the top's constraints set aside the source whose gate in that mux is shut; in shift the PHY registers take scan_clk through the mux, which the views leave out and the partition's own runs time"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_lane*.scan_out"]
reason = "the partitions' views are written in the functional modes, where a chain's last flop is clocked by a lane source; in shift that flop runs on scan_clk through the partition's own mux, which a view cannot show"

[[crossing]]
scheme = "other"
modes = ["hi", "lo"]
from = ["u_lane*.scan_out"]
to = ["scan_out"]
reason = "in the functional modes a partition's chain ends on a lane-clock flop, and the top's scan_out counts from core_clk under the lane crossings' one-period bound; nothing reads scan_out in these modes"
