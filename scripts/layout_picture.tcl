# usage: openroad -exit scripts/layout_picture.tcl with DATABASE and PICTURE in the environment
read_db $::env(DATABASE)
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
