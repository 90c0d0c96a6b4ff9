# options of laypnr's own for the clock tree, which OpenROAD's clock_tree_synthesis lacks.
# the stage scripts source this file when FLOW_HOOKS names it, and pass tree_limits on.
# the top's tree is built without timing. built timing-driven, its mean insertion delay at SS
# was 425 ps on one placement and 548 and 582 ps on two others that differed only in the M8
# and M9 strap widths, the whole tree moving together. without timing the second placement
# gave 470 ps, and after the ECO the credit inputs missed setup by 5.0 ps and met hold (router's
# extraction), against 8.3 ps and 1.1 ps timing-driven. an earlier flow had failed routing with
# such a tree (9,276 hold buffers, 1,420 router markers), and this one routed with none
set tree_limits [dict get {pcs_tile {-max_skew 25} quenda_pcs {-max_skew 30 -no_timing}} $level]

# the ECO stage's repair on the routed database: laypnr's own routed repair, which times the
# extracted wires, routes and extracts incrementally and takes back a round that loses. on the
# top it took setup from -43.8 to -28.4 ps and hold from -7.3 to +0.2 ps in three rounds, where
# OpenROAD's repair with every placed cell locked reached -43.9 and -1.0. slew and load repair
# stay out, since at the top it buffers nets over the tiles by the ten thousand. a stage may
# pass more of the repair's options, such as a setup margin
proc eco_repair {args} {
    global platform
    repair_routed_timing -rounds 6 -hold_margin 2 -skip_design {*}$args \
        -extract_args "-ext_model_file $platform/rcx_patterns.rules"
}
