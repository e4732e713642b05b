# Remote-line cache endpoint top after the kit-update ECO
include = ["signoff/rlc_top.limits.toml", "signoff/rlc_top_bumps.toml"]
design = "designs/rlc_top.json"
# Every tool's time-out tripled: the timing audit of the top ran out of its hour beside the other top's run
# (runs 026 and 028), and make signoff runs both tops side by side
patience = 3

# The ECO bank's abstract and timing views, and the ECO's layout
# -D layout=base -D bank_views=build/rlc_top/views -D bank_layout=base times the frozen layout with the kit
# update's extraction.
[vars]
bank_views = "build/rlc_top/eco/views"
layout = "eco"
bank_layout = "eco"

[files]
synth = "build/rlc_top/netlist/rlc_top.v"
def = "build/rlc_top/results/asap7/rlc_top/$layout/6_final.def"
gds = "build/rlc_top/results/asap7/rlc_top/$layout/6_final.gds"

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

# The ECO starts from the frozen routed top and may only size, swap and add buffers
[frozen]
start = "build/rlc_top/results/asap7/rlc_top/base/6_final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the kit update is taken by ECO on the routed top: outline, pins, pin order and function stay as signed off"

[[mode]]
name = "func"
sdc = ["constraints/rlc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlc_top_shift.sdc"]

# Every port's driver and load, and the budgets of the scan ports and of shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Hardened bank, placed four times
[[macro]]
name = "rlc_bank"
report = "build/signoff/rlc_bank_eco/report.json"
lef = "$bank_views/rlc_bank.lef"
gds = "build/rlc_bank/results/asap7/rlc_bank/$bank_layout/6_final.gds"
lib = { slow = "$bank_views/rlc_bank_slow.lib", typical = "$bank_views/rlc_bank_typical.lib", fast = "$bank_views/rlc_bank_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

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

# Reserved port bits
[[allow]]
what = "constant_output"
names = ["link_miss_data[46]", "link_miss_data[47]", "link_miss_data[48]", "link_miss_data[49]", "link_miss_data[50]", "link_miss_data[51]", "link_miss_data[52]", "link_miss_data[53]", "link_miss_data[54]", "link_miss_data[55]", "link_miss_data[56]", "link_miss_data[57]", "link_miss_data[58]", "link_miss_data[59]", "link_miss_data[60]", "link_miss_data[61]", "link_miss_data[62]", "link_miss_data[63]"]
reason = "bits 63:46 of a miss request are zero by the interface (doc/interface.rst, Miss request)"

[[allow]]
what = "unread_input"
names = ["client0_req_data[55]", "client0_req_data[56]", "client0_req_data[57]", "client0_req_data[58]", "client0_req_data[59]", "client0_req_data[60]", "client0_req_data[61]", "client0_req_data[62]", "client0_req_data[63]", "client1_req_data[55]", "client1_req_data[56]", "client1_req_data[57]", "client1_req_data[58]", "client1_req_data[59]", "client1_req_data[60]", "client1_req_data[61]", "client1_req_data[62]", "client1_req_data[63]"]
reason = "bits 63:55 of a client request are reserved and ignored by the interface (doc/interface.rst, Request)"

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_slave.request"]
reason = "the ring request level enters the core domain through u_ring_access.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slave.request_write", "u_ring_slave.request_address", "u_ring_slave.request_data"]
reason = "held from the capture until the acknowledge returns, and read only once u_request_sync shows the request"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_access.acknowledge"]
reason = "the acknowledge level enters the ring domain through u_ring_slave.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_access.response_data", "u_ring_access.response_error"]
reason = "held while the acknowledge is high, and read only once u_acknowledge_sync shows it"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously, released through u_reset.u_core_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "asserted asynchronously, released through u_reset.u_ring_sync and, for the core half of the handshake, u_reset.u_handshake_sync"
