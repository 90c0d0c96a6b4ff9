# options of laypnr's own for the clock tree, which OpenROAD's clock_tree_synthesis lacks.
# the stage scripts source this file when FLOW_HOOKS names it, and pass tree_limits on.
# the top's tree is built without looking at the data paths: timing-driven, it took 27 levels
# and a mean insertion delay of 604 ps at SS against 17 levels and 432 ps, for the same slack
# after repair, and the 5% derates take a tenth of the insertion delay from every port window
set tree_limits [dict get {pcs_tile {-max_skew 25} quenda_pcs {-max_skew 30 -no_timing}} $level]
