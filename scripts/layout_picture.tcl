read_db $::env(DATABASE)
save_image -width 1100 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
