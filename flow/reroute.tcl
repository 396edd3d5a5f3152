source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage eco
set_layers
set block [ord::get_db_block]

# FULL ROUTE OF THE REPAIRED DESIGN
# The ECO's incremental route writes the design back without the first
# route's patches, which leaves about 9,700 min-area markers. The repaired
# design is therefore routed again from its guides by a router of its own
# session, which writes its patches.
set removed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "Wires removed from $removed nets"

set route_args [list \
    -output_drc $build_dir/reports/reroute_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -or_seed $route_seed \
    -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/reroute_antennas.txt
global_connect
if {![design_is_routed]} {
    utl::error FLW 46 "unrouted nets remain after the second route"
}
report_design_area

save_stage reroute
