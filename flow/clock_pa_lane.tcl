# ==============================================================================
# clock_pa_lane.tcl : lane clock trees
# ==============================================================================

# Core, free-running core, transmit and receive clocks from their own ports.
# The skew bound keeps the builder from spending skew on timing.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
  -max_skew 20 -apply_ndr none
