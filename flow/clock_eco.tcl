source [file join [file dirname [info script]] settings.tcl]

# LAST ECO ON THE ROUTED DATABASE
# A scripted ECO on the routed database of the detailed-route stage, for four causes that the earlier stages do
# not see. Each change is listed in reports/clock_eco.txt; a design with none is saved unchanged.
#
# Clock leaves across the table row. A leaf whose registers stand on both sides of the table row reaches the far
# ones with a wire round the row, through the gap or the channel. In the layout of 0cf5a0d the leaf
# clknet_4_11__leaf_clkbuf_gate_40_out (a buf_8 at y = 98 um) drove two of the table writer's registers beside it
# and three north of the row, on 0.21 pF of wire, and sign-off read 198.95 ps of slew at typical on their clock
# pins against its 150 ps (runs/release_1_4.rst). The tree builder clusters sinks by distance and does not see
# the row.
#
# Clock leaves over the slew limit. The tree builder can also give a leaf a sink far from the rest: in the
# derivative's layout at dcf4027 clknet_leaf_17_clkbuf_south_core_clk_out drove seven tap registers within
# 190 um of its buf_4 and u_core_ctrl.clip_hi[14] 526 um away, and sign-off read 186.12 ps at typical on its
# clock pins; a second leaf with eight sinks over 315 um read 161 ps (runs/release_1_4.rst). A leaf whose
# clock-pin slew at typical, on the detailed-route stage's extraction, exceeds clock_leaf_slew (90% of
# sign-off's 150 ps) is split in two by the sinks' places, and the group that does not hold the sink nearest the
# driver moves to a new buffer.
#
# In both cases the far sinks get a new buffer of the leaf driver's cell at their centre, legalized with every
# other cell locked, driven from the net that drives the leaf driver, so that their arrival keeps the leaf's
# level of the tree.
#
# Pins over their slew limit. The detailed-route stage's rounds double the drive of a net's driver only where
# they can name it, and they read a violator's pin name as a word: a bus pin (u_table1.macro/B_DIN[16] at 0.6059
# ns against its 0.5952 at slow, in the derivative at dcf4027) was never named, so it stayed over in every round.
# Here the driver of each net with a pin over the library's limit at any corner, on the same extraction, gets the
# cell of the same function at twice the drive, legalized with every other cell locked.
#
# Input ports without a buffer at their pin. The plan puts each port buffer at its pin, sized for the wire that it
# drives. In the derivative's layouts up to 3470a32 the repair stage's buffer_ports gave hresetn no buffer: from
# its pin at x = 40 um on the south edge the port net ran about 470 um (0.10 pF at slow) to two buf_1 fanout
# buffers that timing-driven placement had inserted, and the hand-off model read hresetn's recovery check 144.1 ps
# later than flat timing at slow (runs/release_1_4.rst, "Views of the derivative"). Each input whose net has more
# than one load, or a load farther than port_buffer_reach from its pin, gets a buffer of port_buffer_cell (the cell
# that dpd_top's repair gave hresetn) beside the pin, legalized with every other cell locked, and the buffer
# drives all of the net's loads.
#
# Only the changed nets are routed again: the incremental global route takes the edits, and the detailed router
# routes only the nets that have no wires (848 s at 4 threads for the row leaves of 0cf5a0d, most of it pin
# access).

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

# Row leaves, each with the word row
set row_leaves [expr {[llength $leaves] / 2}]
set tagged {}
foreach {net far} $leaves {
    lappend tagged $net $far row
}
set leaves $tagged

# EXTRACTED SLEWS
# The detailed-route stage leaves the extraction of its last round beside its database, scaled to each corner.
foreach {corner factor} $rc_corner_scale {
    set spef $build_dir/eco_$corner.spef
    if {![file readable $spef]} {
        utl::error FLW 62 "cannot read $spef, the extraction of the detailed-route stage"
    }
    read_spef -corner $corner $spef
}

# The worst slew in ns at a pin at one corner, over both edges
proc pin_slew {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set scene [list [sta::find_scene $corner]]
    set worst 0.0
    foreach edge {rise fall} {
        set value [string trim [$vertex slew_scenes_string $edge $scene max 0 6]]
        if {[string is double -strict $value] && $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Leaves over the clock-pin slew limit at typical: buffer-driven clock nets whose sinks are registers. The SRAMs'
# clock pins are left to their Liberty limit, as sign-off's clock-pin rule leaves them.
set clock_leaf_slew 0.135
set row_nets [lmap {net far kind} $leaves {set net}]
set slew_leaves [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set slew [pin_slew $pin typ]
    if {$slew <= $clock_leaf_slew} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net in $row_nets} {
        continue
    }
    if {![dict exists $slew_leaves $net] || [dict get $slew_leaves $net] < $slew} {
        dict set slew_leaves $net $slew
    }
}

# Two groups of a leaf's sinks by place: the sink nearest the driver and the one farthest from it start the two
# groups, and each sink joins the nearer group centre until no sink changes group. Returns the sinks of the group
# that does not hold the sink nearest the driver, or nothing where a sink is not a register or macro.
proc far_group {net} {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] dx dy
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return {}
        }
        lappend sinks $iterm
    }
    if {[llength $sinks] < 2} {
        return {}
    }
    set by_distance [lsort -real -index 1 [lmap iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]
    }]]
    set near_sink [lindex $by_distance 0 0]
    set centres [list [[$near_sink getInst] getLocation] [[[lindex $by_distance end 0] getInst] getLocation]]
    set groups {}
    for {set pass 0} {$pass < 20} {incr pass} {
        set next [dict create 0 {} 1 {}]
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            set best 0
            set best_distance -1
            foreach index {0 1} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            dict lappend next $best $iterm
        }
        if {$next eq $groups} {
            break
        }
        set groups $next
        set centres {}
        foreach index {0 1} {
            set members [dict get $groups $index]
            if {![llength $members]} {
                return {}
            }
            set sx 0.0
            set sy 0.0
            foreach iterm $members {
                lassign [[$iterm getInst] getLocation] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            lappend centres [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
        }
    }
    set keep [expr {$near_sink in [dict get $groups 0] ? 0 : 1}]
    return [dict get $groups [expr {1 - $keep}]]
}

dict for {net slew} $slew_leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        utl::warn FLW 63 "[$net getName] ([format %.3f $slew] ns at typical) has no buffer driver: it is not split"
        continue
    }
    set far [far_group $net]
    if {![llength $far]} {
        utl::warn FLW 64 "[$net getName] ([format %.3f $slew] ns at typical) has no two groups of register sinks: it is not split"
        continue
    }
    lappend leaves $net $far [format "slew %.3f ns at typical" $slew]
}

# Drivers of nets with a pin over the library's slew limit at a corner
proc over_limit_drivers {} {
    set block [ord::get_db_block]
    set drivers {}
    foreach corner $::corners {
        utl::teeStringBegin
        report_check_types -max_slew -violators -scenes $corner -digits 4
        set text [utl::teeStringEnd]
        foreach line [split $text \n] {
            if {![regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name term]} {
                continue
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [set iterm [$inst findITerm $term]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
                utl::warn FLW 65 "slew violator $inst_name/$term at $corner is not in the database"
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                utl::warn FLW 66 "slew violator $inst_name/$term at $corner has no driver"
                continue
            }
            set entry [list [[$driver getInst] getName] "$inst_name/$term at $corner"]
            if {[lindex $entry 0] ni [lmap e $drivers {lindex $e 0}]} {
                lappend drivers $entry
            }
        }
    }
    return $drivers
}
test_controls_free
set upsizes {}
foreach entry [over_limit_drivers] {
    lassign $entry inst_name pin
    set inst [$block findInst $inst_name]
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $name -> stem drive]
        || [set master [[ord::get_db] findMaster $stem[expr {2 * $drive}]]] eq "NULL"
        || [$master getName] in $dont_use_cells} {
        utl::warn FLW 67 "$inst_name ($name) drives $pin over its slew limit and has no usable cell of twice its drive"
        continue
    }
    lappend upsizes $inst $master $pin
}
test_controls_low

# Inputs without a buffer at the pin: signal nets of input ports, with their pin's place
set port_buffer_cell sg13g2_buf_4
set port_buffer_reach 30.0
set unbuffered_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} {
        utl::error FLW 68 "the input port [$bterm getName] has no placed pin"
    }
    set farthest 0.0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
        if {$distance > $farthest} {
            set farthest $distance
        }
    }
    if {[llength $loads] > 1 || $farthest > $port_buffer_reach} {
        lappend unbuffered_ports $bterm $px $py $farthest
    }
}

set report_file $build_dir/reports/clock_eco.txt
set report [open $report_file w]
puts $report "Clock leaves with sinks across the table row: $row_leaves"
puts $report "Clock leaves over [format %.3f $clock_leaf_slew] ns of clock-pin slew at typical: [expr {[llength $leaves] / 3 - $row_leaves}]"
puts $report "Drivers of pins over their slew limit: [expr {[llength $upsizes] / 3}]"
puts $report "Input ports without a buffer at their pin: [expr {[llength $unbuffered_ports] / 4}]"

# Legalizes one placed cell with every other placed cell locked, so that only it moves
proc legalize_alone {inst} {
    set locked {}
    foreach other [[ord::get_db_block] getInsts] {
        if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend locked $other
        }
    }
    detailed_placement
    foreach other $locked {
        $other setPlacementStatus PLACED
    }
}

if {[llength $leaves] > 0 || [llength $upsizes] > 0 || [llength $unbuffered_ports] > 0} {
    global_route -start_incremental
    set index 0
    set touched {}
    foreach {net far kind} $leaves {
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
        set name [expr {$kind eq "row" ? "clkbuf_row" : "clkbuf_slew"}]_[incr index]
        set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        legalize_alone $buffer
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
        set why [expr {$kind eq "row" ? "[row_side $driver_inst] of the row" : $kind}]
        puts $report [format "%s: %d sinks of %s (driver %s, %s) to %s (%s) at %.2f %.2f um, driven from %s" \
            [$net getName] [llength $far] [$net getName] [$driver_inst getName] $why $name \
            [[$buffer getMaster] getName] [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] [$parent getName]]
        puts $report "  [join $names "\n  "]"
        lappend touched $net $parent
    }
    # Each upsized driver keeps its place where the larger cell fits; the legalizer moves only it
    foreach {inst master pin} $upsizes {
        set old [[$inst getMaster] getName]
        $inst swapMaster $master
        legalize_alone $inst
        lassign [$inst getLocation] x y
        puts $report [format "%s: %s -> %s at %.2f %.2f um, for %s" [$inst getName] $old [$master getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched $net
            }
        }
    }
    # Each port buffer starts on the core's first row under its pin; the legalizer moves only it
    set core_y [[$block getCoreArea] yMin]
    set port_index 0
    foreach {bterm px py farthest} $unbuffered_ports {
        set net [$bterm getNet]
        set loads [$net getITerms]
        set name port_buffer_[incr port_index]
        set master [[ord::get_db] findMaster $port_buffer_cell]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$px - [$master getWidth] / 2}] $core_y
        $buffer setPlacementStatus PLACED
        legalize_alone $buffer
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType SIGNAL
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        lassign [$buffer getLocation] bx by
        puts $report [format "%s: %d loads up to %.1f um from the pin at %.2f %.2f um, to %s (%s) at %.2f %.2f um" \
            [$bterm getName] [llength $loads] $farthest [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
            $name $port_buffer_cell [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
        lappend touched $net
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
