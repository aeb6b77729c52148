# ----------------------------------------------------------------------------
# post_resize.tcl : setup repair before detailed placement
# ----------------------------------------------------------------------------

# Setup only: before the tree, hold would be judged on ideal clocks.
estimate_parasitics -placement
repair_timing_helper -setup
