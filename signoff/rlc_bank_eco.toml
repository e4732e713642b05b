# Remote-line cache bank partition after the kit-update ECO
include = "signoff/rlc_bank.limits.toml"
design = "designs/rlc_bank.json"

# The ECO's layout; -D layout=base times the frozen layout with the kit update's extraction
[vars]
layout = "eco"

[files]
synth = "build/rlc_bank/synth/rlc_bank.v"
def = "build/rlc_bank/results/asap7/rlc_bank/$layout/6_final.def"
gds = "build/rlc_bank/results/asap7/rlc_bank/$layout/6_final.gds"

# Corners with the kit update's extraction rules, M2 to M7 capacitance raised by 10% (make kit-update)
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# The ECO starts from the frozen routed bank and may only size, swap and add buffers
[frozen]
start = "build/rlc_bank/results/asap7/rlc_bank/base/6_final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update is taken by ECO on the routed bank: outline, pins, pin order and function stay as signed off"

[[mode]]
name = "func"
sdc = ["constraints/rlc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlc_bank_shift.sdc"]

# Spine ports, as derived in doc/plan.rst, section "Boundary budgets"
[[timing.port]]
name = "*"
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# The notice's entry is read every cycle to prepare the install, and the install is booked by
# fill_valid, which the top drives exactly two cycles after the notice. The notice's valid bit
# feeds only the assertion that checks that spacing, so synthesis leaves the input unread.
[[allow]]
what = "unread_input"
names = ["fill_notice_valid"]
reason = "its valid bit repeats fill_valid two cycles early and is read only by the assertion that checks the two-cycle lead"
