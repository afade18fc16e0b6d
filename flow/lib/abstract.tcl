source flow/lib/common.tcl

# The final tile's LEF. Its Liberty comes from flow/lib/views.tcl.
read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $build/$top.lef
