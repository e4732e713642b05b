# Top layout picture

foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)

# Hide the supply grid and the layers above the cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8 Pad} { gui::set_display_controls "Layers/$layer" visible false }
gui::set_display_controls "Instances/Physical/*" visible false

# Save the spine with the cells' own shapes, and the whole die with cell outlines only
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 $::env(TOP_SPINE_BOTTOM) [expr {[$die xMax] / double($dbu)}] $::env(TOP_SPINE_TOP)] \
    -resolution 0.1 $::env(TOP_IMAGE)_spine.png
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} { gui::set_display_controls "Layers/$layer" visible false }
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -resolution 0.25 \
    $::env(TOP_IMAGE).png
puts "Picture: $::env(TOP_IMAGE).png and $::env(TOP_IMAGE)_spine.png"
