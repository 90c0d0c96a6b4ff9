source [file dirname [info script]]/common.tcl
load_design pdn

# timing-driven global placement with ideal clocks, cells spread to the core's share
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# port buffers, then electrical and setup repair at the slow corner
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin 0
detailed_placement

# a second round on the legal placement mends the long wires that the first one left
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.txt

save_stage place
