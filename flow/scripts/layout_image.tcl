read_db $::env(LAYOUT_ODB)
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
