# Picture of a placed DEF

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Layers/* false} -display_option {Nets/* false} \
    $::env(IMAGE_OUT)
