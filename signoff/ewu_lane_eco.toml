include = "signoff/ewu_lane.limits.toml"
design = "build/eco/src/designs/ewu_lane.json"

[files]
synth = "build/eco/lane/synth.v"
def = "build/eco/lane/final.def"
gds = "build/eco/lane/final.gds"

# MODES
# The sign-off constraints are the partition's port budgets, which make budgets writes from the
# frozen build: its layout's constraints with the budgets in place of their port delays.
[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/ewu_lane_budget.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/ewu_lane_shift_budget.sdc"]

# PORT BUDGETS
# Every port but the clock and test pins is registered inside; 60% of the period lies outside.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.571]
output_ns = [0.0, 0.571]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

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

# LOGIC
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition carries the test pins; the lane's reset comes retimed from the top, so the lane has no reset bypass or other test logic that reads test_mode"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floor plan and stitches the chains after the clock tree; with scan_en low every scan flop loads its functional input"

# FROZEN LANE
# The ECO starts from a copy of the frozen lane's routed database, and the top takes the ECO lane in
# the frozen lane's place.
[frozen]
start = "build/eco/lane/start.def"
keep = ["pins", "pin_order", "outline"]
reason = "the late change is an ECO on the routed lane: the top places the ECO lane where the frozen one stood, so its outline, pins and pin order must not change"

# ECO TARGETS
# The goals are the figures of the ECO on release 1.4's frozen lane, whose outline, placement and
# repair were rebuilt for the new floor plan. The change adds six cells to each of the four operator
# units and takes out one inverter in each: 24 added, 4 removed. The rebuilt lane's repair merged no
# gate across the order pick, so no unit needs the seventh cell and second removal that u_op0 and
# u_op1 needed on release 1.3's frozen lane (26 and 6). Every other cell stays where it was. The
# rerouted nets are the change's own 52 (its report lists them), and u_op1._1269_, which the router
# moved to make way: 53.
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 53

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
