# options of laypnr's own for the clock tree, which OpenROAD's clock_tree_synthesis lacks.
# the stage scripts source this file when FLOW_HOOKS names it, and pass tree_limits on.
# the top's tree stays timing-driven: with -no_timing its mean insertion delay fell from 604 to
# about 450 ps at SS, but the tree no longer held registers back to spare hold cells, and the
# routing stage's hold repair then added 9,276 buffers, overflowed global routing and left
# 1,420 router markers
set tree_limits [dict get {pcs_tile {-max_skew 25} quenda_pcs {-max_skew 30}} $level]

# the ECO stage's repair on the routed database: laypnr's own routed repair, which times the
# extracted wires, routes and extracts incrementally and takes back a round that loses. on the
# top it took setup from -43.8 to -28.4 ps and hold from -7.3 to +0.2 ps in three rounds, where
# OpenROAD's repair with every placed cell locked reached -43.9 and -1.0. slew and load repair
# stay out, since at the top it buffers nets over the tiles by the ten thousand
proc eco_repair {} {
    global platform
    repair_routed_timing -rounds 6 -hold_margin 2 -skip_design \
        -extract_args "-ext_model_file $platform/rcx_patterns.rules"
}
