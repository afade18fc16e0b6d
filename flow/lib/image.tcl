source flow/lib/common.tcl

read_db $build/$::env(STAGE).odb
save_layout_image $reports/$::env(STAGE).png
exit
