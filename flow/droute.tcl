source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage groute
set_layers

# ENTRY CHECK
# Detailed routing takes most of the run, so it starts only from a clean
# global route and a setup slack that extraction can still recover.
set wns_limit -0.8
if {![grt::have_routes]} {
    utl::error FLW 41 "groute.odb has no global routes"
}
estimate_parasitics -global_routing
set wns [sta::worst_slack_cmd max]
set forced [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)}]
if {$wns * 1e9 < $wns_limit && !$forced} {
    utl::error FLW 42 [format "setup slack %.3f ns at global route is below %.2f ns" [expr {$wns * 1e9}] $wns_limit]
}

# DETAILED ROUTE
# An overflowing global route leaves violations that no iteration clears, so
# such a run stops early.
if {$forced} {
    set route_end_iteration [expr {min($route_end_iteration, 12)}]
}
# ROUTE_END_ITERATION caps the router's iterations for a pass that must reach
# sign-off however dirty: the route keeps the violations left after that many
# iterations, antennas are not repaired, and the ECO only extracts and reports
# (round 0).
set capped [expr {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""}]
if {$capped} {
    if {![string is integer -strict $::env(ROUTE_END_ITERATION)] || $::env(ROUTE_END_ITERATION) < 1} {
        utl::error FLW 45 "ROUTE_END_ITERATION is $::env(ROUTE_END_ITERATION), not a count of iterations"
    }
    set route_end_iteration [expr {min($route_end_iteration, $::env(ROUTE_END_ITERATION))}]
    set eco_rounds 0
    puts "Capped pass: at most $route_end_iteration router iterations, no antenna repair, ECO round 0 only"
}
set route_args [list \
    -output_drc $build_dir/reports/droute_drc.rpt \
    -output_maze $build_dir/logs/droute_maze.log \
    -droute_end_iter $route_end_iteration \
    -or_seed $route_seed \
    -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# A repair reroutes only the nets that got a diode or a jumper.
set antenna_rounds [expr {$capped ? 0 : ($forced ? 1 : 3)}]
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/droute_antennas.txt
global_connect

if {![design_is_routed]} {
    utl::error FLW 43 "unrouted nets remain"
}
report_design_area

save_stage route

# ECO
source [file join [file dirname [info script]] eco.tcl]
