include = "signoff/ewu_lane.limits.toml"
design = "designs/ewu_lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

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
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.v"]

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
