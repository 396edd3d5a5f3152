source [file join [file dirname [info script]] settings.tcl]

# CLOCK LEAVES ACROSS THE TABLE ROW
# A scripted ECO on the routed database of the detailed-route stage. A leaf of the clock tree whose registers
# stand on both sides of the table row reaches the far ones with a wire round the row, through the gap or the
# channel. In the layout of 0cf5a0d the leaf clknet_4_11__leaf_clkbuf_gate_40_out (a buf_8 at y = 98 um) drove
# two of the table writer's registers beside it and three north of the row, on 0.21 pF of wire, and sign-off read
# 198.95 ps of slew at typical on their clock pins against its 150 ps (runs/release_1_4.rst). The tree builder
# clusters sinks by distance and does not see the row.
#
# Each such leaf keeps the sinks on its own side. The far sinks get a new buffer of the leaf driver's cell at
# their centre, legalized with every other cell locked, driven from the net that drives the leaf driver, so that
# their arrival keeps the leaf's level of the tree. Only the changed nets are routed again: the incremental
# global route takes the edits, and the detailed router, in a new session, routes only the nets that have no
# wires (848 s at 4 threads in the trial, most of it pin access). A design with no such leaf is saved unchanged.

set ::clock_tree_built 1
load_stage eco
set_layers
set_route_adjustments

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tables [find_macros]
set row_y0 [expr {[[[dict get $tables table0] getBBox] yMin] / double($dbu)}]
set row_y1 [expr {[[[dict get $tables table0] getBBox] yMax] / double($dbu)}]

# N north of the table row, S south of it, M beside it (the gap, the channel and the die margins' height)
proc row_side {inst} {
    set y [expr {[lindex [$inst getLocation] 1] / double($::dbu)}]
    if {$y < $::row_y0} {
        return S
    }
    if {$y > $::row_y1} {
        return N
    }
    return M
}

# Leaves: clock nets driven by a buffer, with register or macro sinks on the other side of the row than the
# driver
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver_inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
        continue
    }
    set driver_side [row_side $driver_inst]
    if {$driver_side eq "M"} {
        continue
    }
    set far {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$iterm eq $driver || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set side [row_side $inst]
        if {$side ne "M" && $side ne $driver_side} {
            lappend far $iterm
        }
    }
    if {[llength $far] > 0} {
        lappend leaves $net $far
    }
}

set report_file $build_dir/reports/clock_eco.txt
set report [open $report_file w]
puts $report "Clock leaves with sinks across the table row: [expr {[llength $leaves] / 2}]"

if {[llength $leaves] > 0} {
    global_route -start_incremental
    set index 0
    set touched {}
    foreach {net far} $leaves {
        set driver_inst [[$net getFirstOutput] getInst]
        set parent [[$driver_inst findITerm A] getNet]
        if {$parent eq "NULL"} {
            utl::error FLW 60 "the clock buffer [$driver_inst getName] has no input net"
        }
        set x 0.0
        set y 0.0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
        }
        set x [expr {round($x / [llength $far])}]
        set y [expr {round($y / [llength $far])}]
        set name clkbuf_row_[incr index]
        set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set locked {}
        foreach inst [$block getInsts] {
            if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $output
        set names {}
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        lassign [$buffer getLocation] bx by
        puts $report [format "%s: %d sinks of %s (driver %s, %s of the row) to %s (%s) at %.2f %.2f um, driven from %s" \
            [$net getName] [llength $far] [$net getName] [$driver_inst getName] [row_side $driver_inst] $name \
            [[$buffer getMaster] getName] [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] [$parent getName]]
        puts $report "  [join $names "\n  "]"
        lappend touched $net $parent
    }
    global_connect
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    check_placement -verbose

    set route_args [list \
        -output_drc $build_dir/reports/clock_eco_drc.rpt \
        -droute_end_iter $route_end_iteration \
        -or_seed $route_seed \
        -verbose 1]
    detailed_route {*}$route_args
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
        detailed_route {*}$route_args
    }
    check_antennas -report_file $build_dir/reports/clock_eco_antennas.txt
    global_connect
    if {![design_is_routed]} {
        utl::error FLW 61 "unrouted nets remain after the clock ECO"
    }
}
close $report

save_stage clock_eco
