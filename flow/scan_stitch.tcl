source [file join [file dirname [info script]] settings.tcl]

load_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 20 "no port $name"
    }
    return [$bterm getNet]
}

# CLOCK OF EACH SCAN FLOP
# The clock pin is traced back to its port through clock gates, buffers and
# inverters. Nothing else may sit in a clock path before the tree is built.
proc clock_root {iterm} {
    global clock_gate_cells
    set inverted 0
    while {1} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            utl::error FLW 21 "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $clock_gate_cells $master] >= 0} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master]} {
            set iterm [$inst findITerm A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set iterm [$inst findITerm A]
            set inverted [expr {!$inverted}]
        } else {
            utl::error FLW 22 "clock net [$net getName] is driven by [$inst getName] ($master)"
        }
    }
}

set flops [dict create]
foreach inst [$block getInsts] {
    set data_in [$inst findITerm $scan_data_pin]
    if {$data_in eq "NULL" || [$inst findITerm $scan_enable_pin] eq "NULL"} {
        continue
    }
    lassign [clock_root [$inst findITerm $scan_clock_pin]] clock inverted
    if {$inverted} {
        utl::error FLW 23 "[$inst getName] is clocked on the falling edge of $clock"
    }
    dict lappend flops $clock $inst
}

# ORDER BY LOCATION
# Flops are read in horizontal stripes, alternately west to east and east to
# west.
proc serpentine {insts stripe} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $stripe}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set stripe [expr {round($scan_stripe_height * $dbu)}]
set sequences [dict create]
set total 0
foreach clock [dict keys $flops] {
    if {$clock ni [dict values $scan_chain_clocks]} {
        utl::error FLW 25 "scan flops on $clock, which has no chain"
    }
    dict set sequences $clock [serpentine [dict get $flops $clock] $stripe]
    incr total [llength [dict get $flops $clock]]
}
set share [expr {round(double($total) / $scan_chain_count)}]

# LOCKUP CHAINS
# A lockup chain holds every flop of its own clock and then, behind the latch,
# the rest of its share from the other clock. The remainder is taken from
# whichever end of that clock's sequence lies nearer the latch.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set tails [dict create]
foreach {index clock} $scan_lockup_chains {
    set own_clock [dict get $scan_chain_clocks $index]
    if {[llength [lsearch -all -exact [dict values $scan_chain_clocks] $own_clock]] != 1} {
        utl::error FLW 30 "chain $index runs on behind a lockup latch, but $own_clock has other chains"
    }
    if {![dict exists $sequences $own_clock] || ![dict exists $sequences $clock]} {
        utl::error FLW 24 "no scan flop on $own_clock or $clock"
    }
    set last [lindex [dict get $sequences $own_clock] end]
    set sequence [dict get $sequences $clock]
    set count [expr {$share - [llength [dict get $sequences $own_clock]]}]
    if {$count < 1 || $count >= [llength $sequence]} {
        utl::error FLW 31 "chain $index would take $count flops of $clock"
    }
    if {[distance $last [lindex $sequence 0]] <= [distance $last [lindex $sequence end]]} {
        dict set tails $index [lrange $sequence 0 [expr {$count - 1}]]
        dict set sequences $clock [lrange $sequence $count end]
    } else {
        dict set tails $index [lreverse [lrange $sequence end-[expr {$count - 1}] end]]
        dict set sequences $clock [lrange $sequence 0 end-$count]
    }
}

# CHAINS OF EQUAL LENGTH
set chains [dict create]
dict for {clock ordered} $sequences {
    set indices {}
    foreach {index chain_clock} $scan_chain_clocks {
        if {$chain_clock eq $clock} {
            lappend indices $index
        }
    }
    set count [llength $ordered]
    set start 0
    set position 0
    foreach index $indices {
        incr position
        set end [expr {$position * $count / [llength $indices]}]
        dict set chains $index [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }
}
foreach {index clock} $scan_chain_clocks {
    if {![dict exists $chains $index]} {
        utl::error FLW 24 "no scan flop on $clock"
    }
}

# CHAIN ENDS
# The first stage of a synchronizer must drive nothing but its second stage in
# functional mode. It therefore never ends a chain, where it would drive the
# scan output, nor sits ahead of a lockup latch. Such a flop is moved away from
# the end of its part of the chain.
proc first_stage {inst} {
    global synchronizer_first_stages
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $synchronizer_first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc clear_end {part label} {
    for {set position [expr {[llength $part] - 1}]} {$position >= 0} {incr position -1} {
        if {![first_stage [lindex $part $position]]} {
            break
        }
    }
    if {$position < 0} {
        utl::error FLW 26 "$label holds only synchronizer first stages"
    }
    set last [lindex $part $position]
    return [concat [lreplace $part $position $position] [list $last]]
}

set synchronizers 0
foreach inst [concat {*}[dict values $chains] {*}[dict values $tails]] {
    incr synchronizers [first_stage $inst]
}
if {$synchronizers == 0} {
    utl::error FLW 29 "no scan flop matches the synchronizer patterns $synchronizer_first_stages"
}

foreach index [dict keys $chains] {
    dict set chains $index [clear_end [dict get $chains $index] "chain $index"]
}
foreach index [dict keys $tails] {
    dict set tails $index [clear_end [dict get $tails $index] "the lockup part of chain $index"]
}

# STITCHING
set scan_enable [port_net $scan_enable_port]

proc stitch {insts previous} {
    global scan_data_pin scan_enable_pin scan_output_pin scan_enable
    foreach inst $insts {
        [$inst findITerm $scan_data_pin] connect $previous
        [$inst findITerm $scan_enable_pin] connect $scan_enable
        set output [$inst findITerm $scan_output_pin]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    return $previous
}

# Added cells start on a flop and are legalized with the repair
proc new_cell {master_name name beside} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 32 "no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lassign [$beside getLocation] x y
    $inst setOrient [$beside getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set latches [dict create]
foreach index [lsort -integer [dict keys $chains]] {
    set previous [stitch [dict get $chains $index] [port_net [format $scan_in_port $index]]]

    if {[dict exists $tails $index]} {
        # The latch is open while the clock of the last flop is low, so it holds
        # that flop's old value through the high phase, when the next clock's
        # flops take it, and then passes the new one.
        set last [lindex [dict get $chains $index] end]
        set name "scan_lockup_$index"
        set latch [new_cell $scan_lockup_cell $name $last]
        lassign $scan_tie_high tie_cell tie_pin
        set tie [new_cell $tie_cell ${name}_tie $last]
        set high [odb::dbNet_create $block ${name}_reset_b]
        [$tie findITerm $tie_pin] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm GATE_N] connect [[$last findITerm $scan_clock_pin] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous
        dict set latches $index $latch
        set previous [stitch [dict get $tails $index] $previous]
    }

    # The RTL ties each scan output low. The tie cell goes and the port takes
    # the last flop's output.
    set port [$block findBTerm [format $scan_out_port $index]]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [llength [$tied getITerms]] > 1} {
            utl::error FLW 27 "[$port getName] is not driven by a tie cell alone"
        }
        odb::dbInst_destroy $inst
    }
    $port disconnect
    odb::dbNet_destroy $tied
    $port connect $previous
}

# CHAIN REPORT
proc wire_length {insts} {
    set wire 0
    foreach a [lrange $insts 0 end-1] b [lrange $insts 1 end] {
        incr wire [distance $a $b]
    }
    return $wire
}

set report [open $build_dir/reports/scan_chains.txt w]
set lengths {}
foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set clock [dict get $scan_chain_clocks $index]
    set flop_count [llength $chain]
    if {[dict exists $tails $index]} {
        set chain [concat $chain [dict get $tails $index]]
        set clock "$clock+[dict get $scan_lockup_chains $index]"
        set flop_count "[llength [dict get $chains $index]]+[llength [dict get $tails $index]]"
    }
    lappend lengths [llength $chain]
    puts $report [format "chain %d  %-13s %5d flops (%s)  %8.0f um  ends on %s" $index $clock \
        [llength $chain] $flop_count [expr {[wire_length $chain] / double($dbu)}] [[lindex $chain end] getName]]
}
foreach index [lsort -integer [dict keys $chains]] {
    puts $report "\nchain $index"
    foreach inst [dict get $chains $index] {
        puts $report "  [$inst getName]"
    }
    if {[dict exists $tails $index]} {
        set latch [dict get $latches $index]
        puts $report "  [$latch getName] ([[$latch getMaster] getName], lockup latch)"
        foreach inst [dict get $tails $index] {
            puts $report "  [$inst getName]"
        }
    }
}
close $report

# BALANCE
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "Scan chain lengths: $lengths"
if {$longest > (1.0 + $scan_balance_tolerance) * $shortest} {
    utl::error FLW 28 "chains range from $shortest to $longest flops"
}

save_stage scan_stitch
