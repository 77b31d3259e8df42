include = "signoff/ewu.limits.toml"
design = "build/eco/src/design.json"

# FROZEN BUILDS READ
[vars]
top = "build/top"
collector = "build/collector"

[files]
synth = "$top/synth.v"
def = "build/eco/top/final.def"
gds = "build/eco/top/final.gds"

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
model = ["build/eco/src/sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["build/eco/src/sim/fakeram7_64x256.v"]

# PARTITIONS
# The ECO lane stands in all four lane places, with its own sign-off run; the collector is the
# frozen one.
[[macro]]
name = "ewu_lane"
lef = "build/eco/lane/views/ewu_lane.lef"
gds = "build/eco/lane/final.gds"
lib = { slow = "build/eco/lane/views/ewu_lane_slow.lib", typical = "build/eco/lane/views/ewu_lane_typical.lib", fast = "build/eco/lane/views/ewu_lane_fast.lib" }
report = "build/signoff/ewu_lane_eco/report.json"

[[macro]]
name = "ewu_collector"
lef = "$collector/views/ewu_collector.lef"
gds = "$collector/final.gds"
lib = { slow = "$collector/views/ewu_collector_slow.lib", typical = "$collector/views/ewu_collector_typical.lib", fast = "$collector/views/ewu_collector_fast.lib" }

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
to = ["u_ingress_u.ready_q", "u_ingress_u.beat_valid", "u_ingress_u.beat_last",
      "u_ingress_u.beat_count", "u_ingress_u.spare_valid", "u_ingress_u.spare_last",
      "u_ingress_u.spare_count", "u_ingress_u.beat_config", "u_ingress_u.spare_config",
      "u_ingress_u.gen_bind.row_open", "u_ingress_u.gen_bind.row_config",
      "u_ingress_u.u_beat_gate.u_icg.ENA", "u_ingress_u.u_spare_gate.u_icg.ENA",
      "u_ingress_v.ready_q", "u_ingress_v.beat_valid", "u_ingress_v.beat_last",
      "u_ingress_v.beat_count", "u_ingress_v.spare_valid", "u_ingress_v.spare_last",
      "u_ingress_v.spare_count", "u_ingress_v.u_beat_gate.u_icg.ENA",
      "u_ingress_v.u_spare_gate.u_icg.ENA", "u_ingress_m.ready_q", "u_ingress_m.beat_valid",
      "u_ingress_m.beat_last", "u_ingress_m.beat_count", "u_ingress_m.spare_valid",
      "u_ingress_m.spare_last", "u_ingress_m.spare_count", "u_ingress_m.u_beat_gate.u_icg.ENA",
      "u_ingress_m.u_spare_gate.u_icg.ENA", "u_collector.east_ready"]
reason = "the core synchronizer's output falls with rst_n and gates each west_ready and the east_ready into the collector, so that no transfer completes while rst_n is low. The registers behind these gates (each ingress's ready, beat and spare registers and their clock-gate enables, and behind the collector's east_ready pin its east stage's output and skid registers and clock-gate enables) may catch the assertion at any edge. The core reset clears the flags among them: each ingress's ready_q, beat_valid, spare_valid and, on u, row_open by edge 4, and the collector east stage's east_valid, skid_valid and skid_select, with its east_last, east_count, skid_last and skid_count, by edge 6, inside the 16-cycle minimum of rst_n. The clock-gate enables fall with them: an ingress's come from its accept, which the gate holds low, and from these flags, and the collector's from these flags and the valid flags of its band beat registers, which the same reset clears on the same edge. Each ingress's beat_last, beat_count, spare_last and spare_count, on u its beat_config, spare_config and row_config, and the data registers behind the gates (beat_data and spare_data, and the collector's east_data and skid_data) have no reset. Nothing reads them while their flag is clear (a lane write needs beat_valid, the beat takes the spare fields only under spare_valid, the bound configuration takes row_config only under row_open, and east_data leaves only under east_valid and skid_data only under skid_select), and the beat that sets the flag loads them again"

# FROZEN TOP
# The ECO top is the frozen top's routed database with the ECO lane's views and layout, so no top
# cell, pin or edge may differ from the frozen top's.
[frozen]
start = "$top/final.def"
keep = ["placement", "pins", "outline"]
reason = "the late change is an ECO on the lane alone: the top is reassembled from its frozen database, and no top cell moves"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
