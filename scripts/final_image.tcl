# Picture of a routed DEF

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Show the cells and signal wiring, without the supply grid and fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_OUT)
puts "Picture: $::env(IMAGE_OUT)"
