# Remote-line cache bank partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is about 26,000 cells; the bar is twice that
cells = 52000

[limits]
# The 2.5% static drop per rail is shared: 0.5% inside the bank, 2.0% at the top
ir_drop_pct = 0.5

[routing]
# Partition signals on M1 to M6
top_layer = "M6"

# SRAM power for IR analysis
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_128x64 = 1.2

# Core clock, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the 1:2 partition at 50% utilization, 259.2 um by 129.6 um on the row and track grid
[[goal]]
figure = "die_area_um2"
max = 33600
