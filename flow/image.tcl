# Placement picture of kenitra_bpc
read_db $::env(RESULTS)/4_place.odb
set image [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : "$::env(RESULTS)/place.png"}]
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
