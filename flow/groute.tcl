source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage cts
set_layers
set_repair_limits
set block [ord::get_db_block]

# SRAM ANTENNA DIODES
# The SRAM abstracts carry no antenna areas, so check_antennas cannot see the
# gates behind an SRAM input or the long wires from its outputs. A diode goes
# beside every SRAM input that logic drives and beside every gate that an SRAM
# output drives.
set diode_master [[ord::get_db] findMaster $diode_cell]
proc is_tie {iterm} {
    string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]
}

proc add_diode {net x y} {
    global block diode_master
    set name "sram_diode_[incr ::diode_count]"
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

set ::diode_count 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_bottom [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$iterm isInputSignal]} {
            set driven 1
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [is_tie $other]} {
                    set driven 0
                }
            }
            if {$driven} {
                add_diode $net $pin_x [expr {max([$core yMin], $macro_bottom - 20000)}]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    lassign [[$sink getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "Placed $::diode_count antenna diodes at the SRAM pins"
detailed_placement
check_placement -verbose
global_connect

# GLOBAL ROUTE
set_route_adjustments
set report_file $build_dir/reports/groute.txt
# ALLOW_CONGESTION=1 keeps an overflowing route for a first look at the
# layout. Such a database is not fit for sign-off. Every whole route
# would spend all its iterations on the overflow, so they are cut short.
set forced [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)}]
set route_args [list -congestion_report_file $build_dir/reports/groute_congestion.rpt -verbose]
if {$forced} {
    lappend route_args -allow_congestion -congestion_iterations 5
} else {
    lappend route_args -congestion_iterations 50
}
utl::teeStringBegin
global_route {*}$route_args
set route_log [utl::teeStringEnd]
set report [open $report_file w]
puts $report "==== Global route"
foreach line [split $route_log \n] {
    if {![string match {\[INFO GRT-0*} $line] || [string match *overflow* [string tolower $line]]} {
        puts $report $line
    }
}
close $report

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Nets that cross the table strip detour through the channel, so some wires
# are far longer than placement estimated.
# Each block of repair runs inside an incremental route, so that the nets it
# changes are routed again before they are timed. The incremental route
# allows congestion, and the block ends with a whole route. Without
# -allow_congestion, an update with overflow reroutes the congested nets in up
# to 30 rounds and then stops the stage (GRT-0232): in the derivative it took
# over 90 minutes, or stopped repair_electrical after power recovery on a
# one-track overflow over the register file. The whole route removes such an
# overflow with its extra iterations.
proc start_incremental_route {} {
    global_route -start_incremental -allow_congestion
}

# A whole route that still overflows after its extra iterations is run again
# with congestion allowed, and up to 100 edges of overflow are left to the
# detailed router. In the derivative at d8d5b97 the route after power recovery
# and hold repair ended with 37 edges (Metal3 8, Metal5 29, at most 4 tracks
# an edge) in gcell columns over the register file.
set overflow_left 0
proc end_incremental_route {} {
    global route_args
    global_route -end_incremental -allow_congestion
    if {[catch {global_route {*}$route_args} message]} {
        puts "Whole route: $message"
        utl::teeStringBegin
        global_route {*}$route_args -allow_congestion
        set log [utl::teeStringEnd]
        if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) /\s*(\d+) /\s*(\d+)\s*$} $log -> max_h max_v overflow]} {
            utl::error FLW 50 "the whole route's congestion report was not found"
        }
        if {$overflow > 100} {
            utl::error FLW 51 "the whole route left $overflow edges of overflow, above 100"
        }
        puts "Whole route: $overflow edges of overflow left to the detailed router"
        set ::overflow_left $overflow
    }
}

start_incremental_route
strengthen_long_net_drivers
estimate_parasitics -global_routing
repair_electrical -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
end_incremental_route

start_incremental_route
estimate_parasitics -global_routing
repair_timing -setup -skip_buffering -repair_tns 100 -setup_margin $setup_margin

# POWER RECOVERY
# Cells on paths with slack above the setup margin are downsized here, on
# global-route parasitics, so that every later route and extraction sees them.
# Recovery can take a path under the margin, so setup is repaired once more.
# It also ignores the slew limit: in the first 1.2 candidate it resized 1,725
# cells and left 1,364 pins over 1.0 ns, among them the drive-1 drivers of the
# table writer's B_WEN net, which then moved 1.45 ns from this estimate to the
# extracted route. Electrical repair therefore runs again after it.
report_design_area
report_power -corner typ
# The SRAM output buffers stay as placed, because the reads into the tap and
# read-back registers have about 0.5 ns for wire and skew.
set sram_output_buffers [get_cells sram_output_*]
set_dont_touch $sram_output_buffers
repair_timing -recover_power $power_recovery_percent -setup_margin $setup_margin -hold_margin $hold_margin
unset_dont_touch $sram_output_buffers
repair_electrical -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -skip_buffering -repair_tns 100 -setup_margin $setup_margin
report_design_area
report_power -corner typ

repair_hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
end_incremental_route
check_placement -verbose
global_connect

# ANTENNAS
# On an overflowing route the incremental reroutes of the repair do not end
# in reasonable time, so the repair is left to the detailed route. That holds
# for a whole route that left overflow too: in the derivative at bc9c1cc, with
# 37 edges left, the repair inserted 127 diodes and was still rerouting its
# 1,271 nets in FastRoute's congestion loop 2 h 15 min later.
if {!$forced && $overflow_left == 0} {
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
    check_placement -verbose
    global_connect
}
check_antennas -report_file $build_dir/reports/groute_antennas.txt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
proc heading {text} {
    set report [open $::report_file a]
    puts $report "\n==== $text"
    close $report
}
heading "Worst and total negative slack over every corner, global-route parasitics"
report_worst_slack -max >> $report_file
report_tns -max >> $report_file
test_controls_free
report_worst_slack -min >> $report_file
report_tns -min >> $report_file
test_controls_low
heading "Setup by path group at slow, scan_en and scan_mode low"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report_file
test_controls_free
foreach corner $corners {
    heading "Hold by path group at $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report_file
}
test_controls_low
heading "Worst setup path"
report_checks -path_delay max -scenes slow -fields {fanout slew} >> $report_file
report_design_area >> $report_file

save_stage groute
