# Layout hook of the place-and-route tool, sourced by flow/common/post_cts.tcl where a level
# evens out its clock tree on global routes (CLOCK_EVEN_ON_ROUTES): the tool's own tree
# repair, on the parasitics in force (the global routes), without looking at data paths.
repair_clock_tree -no_timing
