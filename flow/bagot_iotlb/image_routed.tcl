# Usage: IMAGE_DB=6_final.odb IMAGE=picture.png openroad -exit -no_init flow/bagot_iotlb/image_routed.tcl

# The supply mesh on M7 to M9 would hide the cells and the signal wires.
read_db $::env(IMAGE_DB)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
