# Barred cells from the floorplan on

# Apply the flow's dont-use list before the floorplan's timing repair, which would otherwise size gates into it.
set_dont_use $::env(DONT_USE_CELLS)
