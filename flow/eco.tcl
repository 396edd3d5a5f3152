# The detailed-route stage sources this script once the design is routed. A
# router started in a new session does not take over the wires of a routed
# database (it routes every guide again on top of them), so the repairs and
# their incremental routes run in the router's own session.

# SLEW LIMIT
# The 1.0 ns limit of the earlier stages keeps estimated wires robust. On
# extracted wires the rounds repair to 80% of the library's 2.5 ns, as 1.1
# did, so that a round changes the nets that timing or sign-off's limits need.
# With 1.0 ns the first round changed 1,708 nets, and the router was still at
# 88 violations after seven iterations.
set eco_max_slew 2.0
set_max_transition $eco_max_slew [current_design]
set block [ord::get_db_block]
set report_file $build_dir/reports/eco.txt
close [open $report_file w]
proc heading {text} {
    set report [open $::report_file a]
    puts $report "\n==== $text"
    close $report
}

# EXTRACTION IN A SEPARATE PROCESS
# Extraction inside this session drops the router's patches from the database,
# so the design is written out and extracted by a process of its own. The
# capacitance is scaled to each corner as sign-off does, and new nets keep
# their placement estimates until the next extraction.
proc extract_apart {round} {
    global build_dir rcx_rules rc_corner_scale script_dir
    write_db $build_dir/eco_extract.odb
    exec env EXTRACT_DB=$build_dir/eco_extract.odb EXTRACT_RULES=$rcx_rules EXTRACT_SPEF=$build_dir/eco_nominal.spef \
        openroad -no_init -no_splash -exit [file join [file dirname $script_dir] flow extract.tcl] \
        > $build_dir/logs/eco_extract_$round.log 2>@1
    file delete $build_dir/eco_extract.odb
    # REPAIR TREES FROM PLACEMENT
    # With global routing as its parasitics source, the resizer builds each
    # net's buffer tree from the global route, and on the derivative's routed
    # layout that stopped the repair (RSZ-0074, "found route to 1 pins") at
    # nets of the ADC front end whose global route it could not follow, also
    # after a fresh global route. With the placement source it builds Steiner
    # trees and repairs those nets (runs/four_lane.rst, Closure). So the source
    # is set to placement before the extracted parasitics are read, every
    # round; timing and the checks still read the extraction.
    estimate_parasitics -placement
    foreach {corner factor} $rc_corner_scale {
        exec python3 $script_dir/scale_spef.py $build_dir/eco_nominal.spef $build_dir/eco_$corner.spef $factor
        read_spef -corner $corner $build_dir/eco_$corner.spef
    }
}

# Worst setup and hold slack in ns over every corner, and the count of slew and
# capacitance violators
proc eco_figures {} {
    test_controls_free
    set violators 0
    foreach type {max_slew max_capacitance} {
        utl::teeStringBegin
        report_check_types -$type -violators
        set text [utl::teeStringEnd]
        incr violators [regexp -all -line {\(VIOLATED\)} $text]
        if {$type eq "max_slew"} {
            set ::earlier_slew_drivers $::slew_drivers
            set ::slew_drivers [slew_violator_drivers $text]
        }
    }
    set ::near_limit [lmap inst [near_limit_drivers] {$inst getName}]
    incr violators [llength $::near_limit]
    late_port_registers
    foreach line $::late_port_lines {
        puts "ECO: port register late: $line"
    }
    incr violators [llength $::late_port_lines]
    set hold [sta::worst_slack_cmd min]
    test_controls_low
    set setup [sta::worst_slack_cmd max]
    return [list [expr {$setup * 1e9}] [expr {$hold * 1e9}] $violators]
}

# DRIVERS NEAR THEIR CAPACITANCE LIMIT
# The flow's timer and sign-off's check differ by about 1 fF at the 0.3 pF
# limit of the drive-1 cells, and the last round's reroute can push a long net
# up to it with no repair after. A drive-1 output whose extracted load is above
# 95% of that limit counts as a violator, and the next round takes it to the
# drive-2 cell of the same function. The swap comes after the round's repairs,
# because repair stops on its parasitics (EST-0104) once a master has been
# swapped under the extracted parasitics.
set drive_one_limit 0.3
set drive_one_margin 0.95

proc near_limit_drivers {} {
    global drive_one_limit drive_one_margin
    set_max_capacitance [expr {$drive_one_limit * $drive_one_margin}] [current_design]
    utl::teeStringBegin
    report_check_types -max_capacitance -violators -digits 4
    set text [utl::teeStringEnd]
    set_max_capacitance 1000 [current_design]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/\S+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [string match *_1 [[$inst getMaster] getName]]} {
            lappend drivers $inst
        }
    }
    return $drivers
}

proc upsize_drivers {names} {
    set upsized 0
    foreach inst_name $names {
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        set name [[$inst getMaster] getName]
        if {![string match *_1 $name]} {
            continue
        }
        set master [[ord::get_db] findMaster [regsub {_1$} $name _2]]
        if {$master eq "NULL"} {
            utl::warn FLW 45 "[$inst getName] ($name) is near its capacitance limit and has no drive-2 cell"
            continue
        }
        $inst swapMaster $master
        incr upsized
    }
    return $upsized
}

# SLEW VIOLATORS THAT A REPAIR LEFT
# The repair builds its trees from placement, so a net whose routed wire runs far beyond its Steiner tree keeps
# its slew violation round after round. In the derivative two such nets, which the global route took about 5 mm
# round the table row to a wire buffer south of it (0.85 and 0.88 pF on drive-4 cells, 2.59 and 2.35 ns at
# slow), stayed in every round (runs/four_lane.rst, Release run). The driver of a net that has a slew violator in
# two extractions in a row, so that one repair has left it, gets the cell of the same function at twice the
# drive. Its slew there is mostly the driver's resistance into the wire's capacitance.
set slew_drivers {}
set earlier_slew_drivers {}

proc slew_violator_drivers {text} {
    set block [ord::get_db_block]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\w+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name term]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [set iterm [$inst findITerm $term]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] getName] ni $drivers} {
            lappend drivers [[$driver getInst] getName]
        }
    }
    return $drivers
}

proc double_drive {names} {
    set upsized 0
    foreach inst_name $names {
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL" || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> stem drive]} {
            continue
        }
        set master [[ord::get_db] findMaster $stem[expr {2 * $drive}]]
        if {$master eq "NULL" || [$master getName] in $::dont_use_cells} {
            utl::warn FLW 46 "$inst_name ([[$inst getMaster] getName]) has no usable cell of twice its drive"
            continue
        }
        puts "ECO: $inst_name [[$inst getMaster] getName] -> [$master getName]"
        $inst swapMaster $master
        incr upsized
    }
    return $upsized
}

# PORT REGISTERS' CLOCKS
# Sign-off holds the clock of every register that faces a data port within 0.5 ns of the clock's mean register
# arrival. On the derivative's release-run layout at commit cc67014 u_adc_front/sample_valid's clock came 0.60 ns
# after the mean at slow (3.45 against 2.854 ns), behind a drive-4 leaf buffer with eight sinks whose parent drove
# 0.55 pF with 0.42 ns of slew (runs/four_lane.rst, Release run at commit cc67014). The rule of commit 433e2b8
# gave the leaf buffer and its parent twice their drive: that moved every register below the parent earlier,
# hold repair then put delay cells into the transmit front's counter paths between registers below it and
# registers beside it, and setup fell from -0.070 to -0.598 ns (runs/four_lane.rst, Release run at commit
# 433e2b8). A late port register now moves alone: its clock pin joins the leaf net of the same clock tree, among
# those whose buffer stands within port_clock_radius um of it, whose registers' mean arrival is nearest the
# clock's mean. Only leaves of the register's own tree (clkbuf_leaf_N_ROOT, the same ROOT) are taken, so no
# register changes its clock gate. The ECO's timing carries the 5% late derate, so its 0.5 ns is about 0.48 ns
# in sign-off's terms; dpd_top's port registers stand within 0.4 ns of the mean in its ECO, so this leaves its
# build alone.
set port_clock_late 0.5
set port_clock_radius 150.0

# The late arrival in ns of the rising clock edge at a clock pin at a scene, from the tags of its paths
proc clock_pin_arrival {pin scene clock} {
    set arrival ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_scene path_clock]
            && $path_scene eq $scene && $path_clock eq $clock} {
            set value [expr {[$path arrival] * 1e9}]
            if {$arrival eq "" || $value > $arrival} {
                set arrival $value
            }
        }
    }
    $paths finish
    return $arrival
}

# Registers that take a data input port or drive an output port, by their clock pins (the endpoints of the
# inputs' fanout and the startpoints of the outputs' fanin); the test controls, scan
# ports, resets and clocks are left out
proc port_register_clock_pins {} {
    set skip {core_clk hclk core_rst_n hresetn scan_en scan_mode scan_in* scan_out*}
    set inputs {}
    set outputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[lsearch -glob $skip $name] < 0 && ![string match scan_* $name]} {
            lappend inputs $port
        }
    }
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set pins {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
        if {[llength $clock_pin] && [get_full_name $clock_pin] ni [lmap p $pins {get_full_name $p}]} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

# The clock pins of late port registers, each with a line of figures; for each clock, the mean register arrival
# of each leaf net of the clock's trees, and the clock's mean
proc late_port_registers {} {
    global port_clock_late
    set ::late_port_lines {}
    set ::late_port_pins {}
    set ::leaf_arrivals [dict create]
    set port_pins [port_register_clock_pins]
    # The arrivals are read from the timer's paths, so the timing is brought up to date first.
    sta::worst_slack_cmd max
    foreach clock {core_clk hclk} {
        set arrivals {}
        set leaves [dict create]
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set arrival [clock_pin_arrival $pin slow $clock]
            if {$arrival ne ""} {
                lappend arrivals $arrival
                dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $arrival
            }
        }
        # A repair, not a check: with no arrival found the round goes on without it, and sign-off's clock check
        # still judges the port registers.
        if {![llength $arrivals]} {
            utl::warn FLW 47 "no register arrival of $clock at slow: port registers' clocks are not repaired"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict for {net values} $leaves {
            dict set ::leaf_arrivals $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
        foreach pin $port_pins {
            set arrival [clock_pin_arrival $pin slow $clock]
            if {$arrival eq "" || $arrival - $mean <= $port_clock_late} {
                continue
            }
            lappend ::late_port_lines [format "%s: %s at %.3f ns, mean %.3f ns" $clock [get_full_name $pin] $arrival $mean]
            lappend ::late_port_pins [list [sta::sta_to_db_pin $pin] $arrival $mean]
        }
    }
}

# Each late port register's clock pin joins the nearby leaf net of its own tree whose registers arrive nearest
# the clock's mean, where that gains at least 0.1 ns; returns the count of pins moved
proc move_late_clock_pins {} {
    global port_clock_radius
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach entry $::late_port_pins {
        lassign $entry iterm arrival mean
        set leaf [$iterm getNet]
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [[$driver getInst] getName] -> root]} {
            utl::warn FLW 48 "[[$iterm getInst] getName] is not on a leaf buffer of a clock tree: its clock pin stays"
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_gap [expr {$arrival - $mean - 0.1}]
        dict for {name leaf_mean} $::leaf_arrivals {
            set net [$block findNet $name]
            if {$net eq "NULL" || $name eq [$leaf getName]} {
                continue
            }
            set net_driver [$net getFirstOutput]
            if {$net_driver eq "NULL" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [[$net_driver getInst] getName] -> net_root]
                || $net_root ne $root} {
                continue
            }
            lassign [[$net_driver getInst] getLocation] bx by
            if {(abs($bx - $x) + abs($by - $y)) / double($dbu) > $port_clock_radius} {
                continue
            }
            set gap [expr {abs($leaf_mean - $mean)}]
            if {$gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            utl::warn FLW 49 "[[$iterm getInst] getName]: no leaf of its tree within $port_clock_radius um arrives nearer the mean"
            continue
        }
        puts [format "ECO: %s/CLK from %s to %s (its registers' mean %.3f ns, the clock's %.3f ns)" \
            [[$iterm getInst] getName] [$leaf getName] [$best getName] [dict get $::leaf_arrivals [$best getName]] $mean]
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
    return $moved
}

# Setup with scan_en and scan_mode low, as sign-off times it, and hold with
# both free, so that the shift paths are seen too
proc report_round {title} {
    global report_file
    heading $title
    report_worst_slack -max >> $report_file
    report_tns -max >> $report_file
    test_controls_free
    report_worst_slack -min >> $report_file
    report_tns -min >> $report_file
    test_controls_low
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        test_controls_free
        set hold [sta::worst_slack_scene $scene min]
        test_controls_low
        set setup [sta::worst_slack_scene $scene max]
        set report [open $report_file a]
        puts $report [format "corner %s: setup %.3f ns with scan_en and scan_mode low, hold %.3f ns with both free" \
            $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
        close $report
    }
    heading "Worst setup path with scan_en and scan_mode low"
    report_checks -path_delay max -scenes slow -format end >> $report_file
    report_checks -path_delay max -scenes slow -fields {fanout cap slew} >> $report_file
    test_controls_free
    report_check_types -max_slew -max_capacitance -violators >> $report_file
    test_controls_low
}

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

# ROUNDS
# Each round repairs on the wires as routed, reroutes what changed and extracts
# again. The loop ends once the extracted figures meet the acceptance margins,
# whose derivation is in the specification.
set route_args [list \
    -output_drc $build_dir/reports/eco_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -or_seed $route_seed \
    -verbose 1]
set round 0
extract_apart $round
# Setup is repaired by sizing first. A path whose long routed wires sizing
# cannot mend is then buffered: in dpd_top at 5f5b465 the core's register
# read path into u_access_cdc extracted 0.87 ns slower than its global-route
# estimate, across nets of 0.12 to 0.23 pF, and sizing alone took it from
# -0.738 to -0.781 ns in a round.
proc eco_repairs {} {
    global route_slew_margin route_cap_margin eco_setup_margin eco_hold_margin
    repair_electrical -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    repair_timing -setup -skip_buffering -repair_tns 100 -setup_margin $eco_setup_margin
    if {[sta::worst_slack_cmd max] * 1e9 < $eco_setup_margin} {
        repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
    }
    repair_hold -hold_margin $eco_hold_margin -max_buffer_percent 5
}

report_round "Round 0: detailed route, extracted parasitics"
lassign [eco_figures] setup hold violators
puts [format "ECO round 0: setup %.3f ns, hold %.3f ns, %d slew and capacitance violators" $setup $hold $violators]

while {$round < $eco_rounds
       && ($setup < $eco_accept_setup || $hold < $eco_accept_hold || $violators > 0)} {
    incr round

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

    # Repair
    global_route -start_incremental
    eco_repairs
    puts "ECO round $round: [upsize_drivers $::near_limit] drivers near their capacitance limit upsized"
    set left [lmap name $::slew_drivers {expr {$name in $::earlier_slew_drivers ? $name : [continue]}}]
    puts "ECO round $round: [double_drive $left] drivers of slew violators that a repair left upsized"
    puts "ECO round $round: [move_late_clock_pins] clock pins of late port registers moved to an earlier leaf"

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
    # cells changed, so they are removed. Resizing already drops the wires of
    # the cell's nets, and new nets have none, so those are counted as well.
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "ECO round $round: $rerouted changed nets to route"
    global_route -end_incremental
    global_connect

    # Incremental route
    detailed_route {*}$route_args
    for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas]} {incr antenna_round} {
        repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
        detailed_route {*}$route_args
    }
    global_connect
    if {![design_is_routed]} {
        utl::error FLW 44 "unrouted nets remain after ECO round $round"
    }

    extract_apart $round
    report_round "Round $round: repair and incremental route of $rerouted changed nets, extracted parasitics"
    lassign [eco_figures] setup hold violators
    puts [format "ECO round %d: setup %.3f ns, hold %.3f ns, %d slew and capacitance violators" \
        $round $setup $hold $violators]
}

# FIGURES OF THE DATABASE THAT SIGN-OFF READS
set met [expr {$setup >= $eco_accept_setup && $hold >= $eco_accept_hold && $violators == 0}]
set report [open $report_file a]
puts $report [format "\n==== Last round %d: setup %.3f ns, hold %.3f ns, %d violators, margins %s" \
    $round $setup $hold $violators [expr {$met ? "met" : "NOT met"}]]
close $report
puts [format "ECO ends after round %d: setup %.3f ns, hold %.3f ns, margins %s" $round $setup $hold \
    [expr {$met ? "met" : "not met"}]]
check_antennas -report_file $build_dir/reports/eco_antennas.txt
heading "Setup by path group at slow"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report_file
foreach corner $corners {
    heading "Hold by path group at $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report_file
}
heading "Worst setup path"
report_checks -path_delay max -scenes slow -fields {fanout slew} >> $report_file
heading "Worst hold path"
report_checks -path_delay min -fields {fanout slew} >> $report_file
report_design_area >> $report_file

save_stage eco
