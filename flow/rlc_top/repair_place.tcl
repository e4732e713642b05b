# Setup repair after global placement

# Repair setup on the placed wires
# The flow repairs only slew and load before the clock tree, but the spine's long buses already need buffers
# sized for timing, so the placed layout shows what the tree and routing start from.
estimate_parasitics -placement
repair_timing_helper -setup
