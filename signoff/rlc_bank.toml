# Remote-line cache bank partition
include = "signoff/rlc_bank.limits.toml"
design = "designs/rlc_bank.json"

[files]
synth = "build/rlc_bank/synth/rlc_bank.v"
def = "build/rlc_bank/results/asap7/rlc_bank/base/6_final.def"
gds = "build/rlc_bank/results/asap7/rlc_bank/base/6_final.gds"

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
