include = "signoff/ewu.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/ewu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/ewu_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.v"]

# PARTITIONS
[[macro]]
name = "ewu_lane"
lef = "build/lane/views/ewu_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/ewu_lane_slow.lib", typical = "build/lane/views/ewu_lane_typical.lib", fast = "build/lane/views/ewu_lane_fast.lib" }

[[macro]]
name = "ewu_collector"
lef = "build/collector/views/ewu_collector.lef"
gds = "build/collector/final.gds"
lib = { slow = "build/collector/views/ewu_collector_slow.lib", typical = "build/collector/views/ewu_collector_typical.lib", fast = "build/collector/views/ewu_collector_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floor plan and stitches the chains after placement; with scan_en low every scan flop loads its functional input"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.mask_mode_q", "u_ring.op_q"]
reason = "the five configuration bits cross from ring_clk into clk through a two-stage synchronizer each, and the filter behind them takes a value only after two equal samples"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_control.u_ring_sync.stage1", "u_reset_control.u_ring_sync.stage2", "u_reset_control.u_ring_sync.stage3", "u_reset_control.ring_hold_n"]
reason = "the ring reset asserts asynchronously through its synchronizer and releases on ring_clk; ring_hold_n alone samples the assertion, so every ring register clears on one edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_sync.stage1", "u_reset_control.u_core_sync.stage2", "u_reset_control.u_core_sync.stage3", "u_reset_control.core_hold_n"]
reason = "the core reset asserts asynchronously through its synchronizer and releases on clk; core_hold_n alone samples the assertion, so the top's registers clear on one edge and the partitions two edges later"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the asynchronously asserted reset gates every ready and valid at the west and east ports, so that no transfer completes while rst_n is low; a register behind that gate may catch the assertion at any time, and the core reset clears it within three clk cycles"
