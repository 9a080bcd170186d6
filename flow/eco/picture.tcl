read_db $::env(DATABASE)
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
