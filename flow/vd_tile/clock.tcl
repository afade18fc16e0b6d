# CLOCK TREE
# Clock wires are estimated on M5 (about 19 ohm/um), not at the platform's average of
# 51. The 93 clock gates of the RTL are sinks of the tree; their gated nets get their
# own branches.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -balance_levels
