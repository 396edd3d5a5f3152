source [file join [file dirname [info script]] settings.tcl]

load_stage repair
set_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own that arrives
# far earlier than the registers. They are taken off the clock nets here and
# hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $sram_clock_mterms} {
            lappend sram_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "Disconnected [llength $sram_clock_pins] SRAM clock pins"

# CLOCK GATE OUTPUTS
# A clock gate drives its whole branch's first wire with a drive-1 output,
# which cost about 0.5 ns at the slow corner, and the tree builder then
# delayed the ungated registers to match. Each gate gets a trunk buffer beside
# it, so that its branch starts as early as an ungated one.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lassign [$inst getLocation] x y
    buffer_loads $gated $loads $cts_tree_buffer clkbuf_gate_[incr gate_buffers] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]
}
puts "Gave $gate_buffers clock gates a trunk buffer"

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer of the tree's cell at the centre of the loads it takes over
proc buffer_at_centre {net loads name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach iterm $loads {
        lassign [center [[$iterm getInst] getBBox]] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set count [llength $loads]
    buffer_loads $net $loads $::cts_tree_buffer $name [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]
}

# UNGATED REGISTERS BY REGION
# The table strip parts the ungated registers into the south band and the area
# north of the tables. On one H-tree over both, the bottom level joined leaf
# clusters to branch points across the strip, up to 1.1 mm away, and those
# leaf wires reached 0.48 ns of slew once extracted, the late end of the
# core_clk spread. Each side gets a buffer of its own, so that the tree
# builder draws a tree over that side alone. hclk is left whole: only 13 of
# its registers sit south of the tables, and a split added 0.5 ns to its
# insertion delay.
set table_bottom 1e12
foreach role {table0 table1 table2} {
    set table_bottom [expr {min($table_bottom, [[[dict get [find_macros] $role] getBBox] yMin])}]
}
set core_root [[$block findBTerm core_clk] getNet]
set region_loads [dict create south {} north {}]
foreach iterm [$core_root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [center [$inst getBBox]] x y
    dict lappend region_loads [expr {$y < $table_bottom ? "south" : "north"}] $iterm
}
dict for {region loads} $region_loads {
    if {[llength $loads] == 0} {
        continue
    }
    buffer_at_centre $core_root $loads clkbuf_${region}_core_clk
    puts "Gave the [llength $loads] ungated core_clk registers $region of the tables a buffer"
}
detailed_placement

# CLOCK TREE
# The tree builder finds no layout for its dummy load cells on this kit
# (CTS-0118), so the tree is balanced without them.
repair_clock_inverters
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -tree_buf $cts_tree_buffer \
    -sink_clustering_buffer $cts_leaf_buffer \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest leaf net of its own clock net that
# still has room under the fanout limit, so it sees the same number of
# buffers as the registers beside it. A leaf drives registers and no buffer
# or clock gate.
proc clock_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* $master]} {
                lappend pending [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $nets
}

proc clock_leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                incr buffers
            } elseif {$master in $::clock_gate_cells} {
                incr buffers
            } else {
                incr registers
            }
        }
        if {$registers > 0 && $buffers == 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

# A table's ports take the net above the leaf instead, so that their clocks
# arrive a leaf stage ahead of the tap and read-back registers that capture
# their data. A read has about 0.5 ns for wire and skew at the slow corner,
# while the address and data into a port have more.
proc leaf_parents {leaves} {
    set parents {}
    foreach net $leaves {
        set driver [[$net getFirstOutput] getInst]
        set input [[$driver findITerm A] getNet]
        if {[lsearch -exact $parents $input] < 0} {
            lappend parents $input
        }
    }
    return $parents
}

# The nets that drive the buffers driving these nets, one level up the tree. A net driven by a clock gate or a
# port has none.
proc net_parents {nets} {
    set parents {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            continue
        }
        set parent [$input getNet]
        if {$parent ne "NULL" && [lsearch -exact $parents $parent] < 0} {
            lappend parents $parent
        }
    }
    return $parents
}

# The net of the candidates whose driver is nearest to a point and still has room under the fanout limit
proc nearest_net {candidates pin_x pin_y} {
    set best ""
    set best_distance 1e12
    foreach net $candidates {
        if {[sink_count $net] >= $::clock_max_fanout} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [center [[$driver getInst] getBBox]] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    return [list $best $best_distance]
}

set sram_leaves 0
foreach entry $sram_clock_pins {
    lassign $entry iterm root
    lassign [center [$iterm getBBox]] pin_x pin_y
    set early [expr {[string match $early_clock_macros [[$iterm getInst] getName]]
        && [[$iterm getMTerm] getName] in $early_clock_mterms}]
    set candidates [clock_leaf_nets $root]
    if {$sram_clock_leaves eq "own"} {
        # own: the pin gets a leaf buffer of its own beside the macro, driven from the level above the
        # registers' leaves (two levels above for a pin that is clocked a leaf stage early), so it keeps its
        # stage count and shares no leaf with another unit's registers
        set levels [expr {$early ? 2 : 1}]
        for {set level 0} {$level < $levels} {incr level} {
            set parents [net_parents $candidates]
            if {[llength $parents] == 0} {
                utl::error FLW 41 "the tree of [$root getName] has no level $level above its leaves for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set candidates $parents
        }
    } elseif {$early} {
        # shared: a table's ports take the net above the leaf instead
        set candidates [leaf_parents $candidates]
    }
    lassign [nearest_net $candidates $pin_x $pin_y] best best_distance
    if {$best eq ""} {
        utl::error FLW 40 "no leaf of [$root getName] has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {$sram_clock_leaves eq "own"} {
        # The buffer stands below the macro's bottom edge, where its pins are, clear of the halo; detailed
        # placement makes it legal.
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set macro_bottom [[[$iterm getInst] getBBox] yMin]
        set buffer_y [expr {($macro_bottom - ($macro_halo + 2.0) * $dbu) / double($dbu)}]
        set name clkbuf_sram_[incr sram_leaves]
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $sram_leaf_buffer] $name]
        $buffer setLocation [expr {round($pin_x)}] [expr {round($buffer_y * $dbu)}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $output
        $iterm connect $output
        puts [format "%s/%s on its own leaf %s, driven from %s %.1f um away" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $name [$best getName] [expr {$best_distance / 1000.0}]]
        continue
    }
    $iterm connect $best
    # A leaf that takes an SRAM clock pin drives a long wire to it, so it gets
    # a stronger buffer to keep that pin's slew with the registers'.
    set leaf [[$best getFirstOutput] getInst]
    if {[[$leaf getMaster] getName] ne $sram_leaf_buffer} {
        $leaf swapMaster [[ord::get_db] findMaster $sram_leaf_buffer]
    }
    puts [format "%s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {$best_distance / 1000.0}]]
}

# REGISTERS ON TRUNK NETS
# The tree builder leaves a few registers on nets that also drive clock
# buffers, far from the driver and with a slow edge. Each one gets a leaf
# buffer of its own beside it.
proc drives_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set clock_roots {}
foreach clock_port {core_clk hclk} {
    lappend clock_roots [[$block findBTerm $clock_port] getNet]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_cells} {
        lappend clock_roots [[$inst findITerm GCLK] getNet]
    }
}

set dbu [$block getDbUnitsPerMicron]
set trunk_registers 0
foreach root $clock_roots {
    foreach net [clock_nets $root] {
        if {![drives_buffers $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
                continue
            }
            lassign [center [$inst getBBox]] x y
            buffer_loads $net [list $iterm] $trunk_leaf_buffer clkbuf_trunk_[incr trunk_registers] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
        }
    }
}
puts "Gave $trunk_registers registers on trunk nets a leaf buffer"

# CLOCK FANOUT
# A gated net of a hundred flops gets an H-tree whose upper levels are too
# short for a buffer, so its root drove 16 or 32 leaf buffers, twice or four
# times the kit's fanout limit. The loads of each clock net over the limit are
# halved by position until each group is within it, and every group gets a
# buffer at its centre.
proc split_by_position {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set placed {}
    foreach iterm $loads {
        lappend placed [list $iterm {*}[center [[$iterm getInst] getBBox]]]
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $placed]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
    set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
    return [concat [split_by_position $first $limit] [split_by_position $second $limit]]
}

set split_buffers 0
set crowded 1
while {$crowded} {
    set crowded 0
    foreach root $clock_roots {
        foreach net [clock_nets $root] {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] <= $clock_max_fanout} {
                continue
            }
            set crowded 1
            foreach group [split_by_position $loads $clock_max_fanout] {
                buffer_at_centre $net $group clkbuf_split_[incr split_buffers]
            }
            puts "Split the [llength $loads] loads of [$net getName] over the fanout limit"
        }
    }
}
puts "Added $split_buffers buffers on clock nets over the fanout limit"

# LEGAL PLACEMENT
detailed_placement
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder hangs every clock gate on its parent tree as one sink, whatever the depth of the branch behind
# it, so a large branch arrives late and a small one early: in the derivative's first pass the capture unit's 135
# registers behind their gate were 0.30 ns after the core_clk mean at the tree stage and register-file words of 18
# registers behind theirs up to 0.30 ns before it. With balance_gated_branches set, each gate whose registers'
# mean arrival at the slow corner (placement parasitics) is more than half a stage from the mean of all core_clk
# registers is moved: a late one up its parent tree, to the ancestor net whose driver's arrival best takes up the
# difference and that has room under the fanout limit; an early one behind a delay buffer (gate_delay_buffer) at
# a time, in rounds. The SRAM clock pins are not moved.
proc branch_registers {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_*df* $master]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}
# Latest arrival over the corners (the slow one's) in ns
proc slow_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {[get_property $pin arrival_max_rise] / 1.0}]
}
proc register_mean {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [slow_arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}
if {$balance_gated_branches} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set core_registers [branch_registers [[$block findBTerm core_clk] getNet]]
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $clock_gate_cells} {
            lappend gates $inst
        }
    }
    set delay_buffers 0
    for {set round 1} {$round <= $gate_balance_rounds} {incr round} {
        estimate_parasitics -placement
        # every register behind core_clk, through its gates
        set all {}
        foreach gate $gates {
            lappend all {*}[branch_registers [[$gate findITerm GCLK] getNet]]
        }
        lappend all {*}$core_registers
        set target [register_mean $all]
        set moved 0
        foreach gate $gates {
            set registers [branch_registers [[$gate findITerm GCLK] getNet]]
            if {[llength $registers] == 0} {
                continue
            }
            set excess [expr {[register_mean $registers] - $target}]
            set clock_pin [$gate findITerm CLK]
            set clock_net [$clock_pin getNet]
            if {$excess > $gate_balance_stage / 2} {
                # up the parent tree: the ancestor whose driver's output arrives closest to the gate's own clock
                # arrival less the excess
                set wanted [expr {[slow_arrival $clock_pin] - $excess}]
                set best ""
                set best_error [expr {abs($excess)}]
                set net $clock_net
                while {1} {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
                        break
                    }
                    set net [[[$driver getInst] findITerm A] getNet]
                    set parent_driver [$net getFirstOutput]
                    if {$parent_driver eq "NULL"} {
                        break
                    }
                    set error [expr {abs([slow_arrival $parent_driver] - $wanted)}]
                    if {$error < $best_error && [sink_count $net] < $clock_max_fanout} {
                        set best $net
                        set best_error $error
                    }
                }
                if {$best ne ""} {
                    $clock_pin disconnect
                    $clock_pin connect $best
                    incr moved
                    puts [format "Round %d: %s %.3f ns late, clock moved up to %s" $round [$gate getName] $excess \
                        [$best getName]]
                }
            } elseif {$excess < -$gate_balance_stage / 2} {
                lassign [center [$gate getBBox]] x y
                set dbu [$block getDbUnitsPerMicron]
                buffer_loads $clock_net [list $clock_pin] $gate_delay_buffer clkbuf_balance_[incr delay_buffers] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
                [$block findNet clkbuf_balance_${delay_buffers}_out] setSigType CLOCK
                incr moved
                puts [format "Round %d: %s %.3f ns early, clock behind %s" $round [$gate getName] $excess \
                    clkbuf_balance_$delay_buffers]
            }
        }
        puts "Round $round of branch balance: mean [format %.3f $target] ns, $moved gates changed"
        if {$moved == 0} {
            break
        }
        detailed_placement
    }
}

# PROPAGATED CLOCKS
# Port budgets move to the mean register arrival once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_repair_limits
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# TIMING REPAIR
repair_setup -repair_tns 100 -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
set report_file $build_dir/reports/cts.txt
close [open $report_file w]
proc heading {text} {
    set report [open $::report_file a]
    puts $report "\n==== $text"
    close $report
}

heading "Worst and total negative slack over every corner"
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
heading "Worst hold path"
test_controls_free
report_checks -path_delay min -fields {fanout slew} >> $report_file
test_controls_low
report_design_area >> $report_file
save_stage cts
report_clock_tree $report_file
