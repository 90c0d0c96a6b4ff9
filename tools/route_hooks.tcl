# options of laypnr's own for the clock tree, which OpenROAD's clock_tree_synthesis lacks.
# the stage scripts source this file when FLOW_HOOKS names it, and pass tree_limits on.
# the top's tree stays timing-driven: with -no_timing its mean insertion delay fell from 604 to
# about 450 ps at SS, but the tree no longer held registers back to spare hold cells, and the
# routing stage's hold repair then added 9,276 buffers, overflowed global routing and left
# 1,420 router markers
set tree_limits [dict get {pcs_tile {-max_skew 25} quenda_pcs {-max_skew 30}} $level]
