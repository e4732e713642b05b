# Remote-line cache endpoint top: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is about 16,000 cells of the top's own; the bar is twice that
cells = 32000

[limits]
# The 2.5% static drop per rail is shared: 2.0% at the top, 0.5% inside each bank
ir_drop_pct = 2.0

[routing]
# Top signals on M1 to M7, M8 and M9 for power
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power.macro_mw]
fakeregfile_128x64 = 1.5

# Core clock, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Ring clock, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Client ports, fabric stop adjacent
[[timing.port]]
name = ["client*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Link ports, link layer across the die
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Hit latency on an idle endpoint, in core cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# Two lines returned a cycle, sustained over both client ports
[[goal]]
figure = "bench_hit_lines_per_kcycle"
min = 1900

# One fill installed a cycle, sustained
[[goal]]
figure = "bench_fill_installs_per_kcycle"
min = 950

# One lookup a cycle into each bank, sustained by a stream of hits into that bank alone
[[goal]]
figure = "bench_bank_hit_lines_per_kcycle"
min = 950

# One invalidation a cycle into each bank, sustained by a stream of invalidations into that bank alone
[[goal]]
figure = "bench_bank_invalidations_per_kcycle"
min = 950

# Outline at RTL freeze: two partition widths and one channel of 10.368 um, by two partition heights and the spine
[[goal]]
figure = "die_area_um2"
max = 190100
