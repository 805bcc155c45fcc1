# ==============================================================================
# setup_repair.tcl : setup repair of the failing paths behind the tree
# ==============================================================================

# Behind the clock tree the router's setup repair buffers every path short of
# the slack it keeps in hand, which took over 3,000 buffers for six failing
# ends of the top (runs/r29). -few_cells keeps it to the failing paths, a few
# timed cells at a time.
repair_timing -setup -setup_margin 0 -few_cells
