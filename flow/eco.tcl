# The detailed-route stage sources this script once the design is routed. A
# router started in a new session does not take over the wires of a routed
# database (it routes every guide again on top of them), so the repair and its
# incremental route run in the router's own session.
set_repair_limits
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routed wires are extracted with the kit's rules and the capacitance is
# scaled to the max-RC and min-RC corners, so that repair sees what sign-off
# will time. Placement estimates stand for the nets that repair changes.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_nominal.spef
foreach {corner factor} $rc_corner_scale {
    exec python3 $script_dir/scale_spef.py $build_dir/eco_nominal.spef $build_dir/eco_$corner.spef $factor
    read_spef -corner $corner $build_dir/eco_$corner.spef
}

set report_file $build_dir/reports/eco.txt
close [open $report_file w]
proc heading {text} {
    set report [open $::report_file a]
    puts $report "\n==== $text"
    close $report
}
heading "Before the repair, extracted parasitics"
report_worst_slack -max >> $report_file
report_tns -max >> $report_file
report_worst_slack -min >> $report_file
report_tns -min >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file

# NET SIGNATURES
# A net keeps its wires only if its pins and their cells, with the same
# masters, are where they were. A resized cell's pins have other shapes.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set signatures [dict create]
set masters [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

# Only new and resized cells may move, so the routed neighbours keep their
# wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router would keep the old wires of a net that repair split or whose
# cells changed, so they are removed.
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "Wires removed from $rerouted changed nets"
global_route -end_incremental
global_connect

# INCREMENTAL ROUTE
# The router reroutes only the nets whose pins or cells changed.
set route_args [list \
    -output_drc $build_dir/reports/eco_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -or_seed $route_seed \
    -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/eco_antennas.txt
global_connect
if {![design_is_routed]} {
    utl::error FLW 44 "unrouted nets remain after the ECO"
}

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_nominal.spef
foreach {corner factor} $rc_corner_scale {
    exec python3 $script_dir/scale_spef.py $build_dir/eco_nominal.spef $build_dir/eco_$corner.spef $factor
    read_spef -corner $corner $build_dir/eco_$corner.spef
}
heading "After the repair and the incremental route of $rerouted nets, extracted parasitics"
report_worst_slack -max >> $report_file
report_tns -max >> $report_file
report_worst_slack -min >> $report_file
report_tns -min >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file
heading "Setup by path group at slow"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report_file
heading "Hold by path group at fast"
report_checks -path_delay min -scenes fast -group_path_count 1 -format end >> $report_file
heading "Worst setup path"
report_checks -path_delay max -scenes slow -fields {fanout slew} >> $report_file
heading "Worst hold path"
report_checks -path_delay min -scenes fast -fields {fanout slew} >> $report_file
report_design_area >> $report_file

save_stage eco
