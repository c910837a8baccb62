# Layout picture

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw cells and macros without the supply straps, which would hide them
save_image -resolution 1.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
