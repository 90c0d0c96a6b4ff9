# options of laypnr's own for the clock tree, which OpenROAD's clock_tree_synthesis lacks.
# the stage scripts source this file when FLOW_HOOKS names it, and pass tree_limits on
set tree_limits [dict get {pcs_tile {-max_skew 25} quenda_pcs {-max_skew 30}} $level]
