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
# west, and each clock's sequence is cut into its chains of equal length.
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
set chains [dict create]
foreach clock [lsort -unique [dict values $scan_chain_clocks]] {
    set indices {}
    foreach {index chain_clock} $scan_chain_clocks {
        if {$chain_clock eq $clock} {
            lappend indices $index
        }
    }
    if {![dict exists $flops $clock]} {
        utl::error FLW 24 "no scan flop on $clock"
    }
    set ordered [serpentine [dict get $flops $clock] $stripe]
    set count [llength $ordered]
    set start 0
    set position 0
    foreach index $indices {
        incr position
        set end [expr {$position * $count / [llength $indices]}]
        dict set chains $index [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }
    dict unset flops $clock
}
if {[dict size $flops] > 0} {
    utl::error FLW 25 "scan flops on clocks without a chain: [dict keys $flops]"
}

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer, so such a flop is
# moved away from the end of its chain.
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

set synchronizers 0
foreach inst [concat {*}[dict values $chains]] {
    incr synchronizers [first_stage $inst]
}
if {$synchronizers == 0} {
    utl::error FLW 29 "no scan flop matches the synchronizer patterns $synchronizer_first_stages"
}

foreach index [dict keys $chains] {
    set chain [dict get $chains $index]
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        if {![first_stage [lindex $chain $position]]} {
            break
        }
    }
    if {$position < 0} {
        utl::error FLW 26 "chain $index holds only synchronizer first stages"
    }
    set last [lindex $chain $position]
    set chain [concat [lreplace $chain $position $position] [list $last]]
    dict set chains $index $chain
}

# STITCHING
set scan_enable [port_net $scan_enable_port]
foreach index [lsort -integer [dict keys $chains]] {
    set previous [port_net [format $scan_in_port $index]]
    foreach inst [dict get $chains $index] {
        [$inst findITerm $scan_data_pin] connect $previous
        [$inst findITerm $scan_enable_pin] connect $scan_enable
        set output [$inst findITerm $scan_output_pin]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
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
set report [open $build_dir/reports/scan_chains.txt w]
set lengths {}
foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set wire 0.0
    set previous ""
    foreach inst $chain {
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            set wire [expr {$wire + (abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / double($dbu)}]
        }
        set previous [list $x $y]
    }
    puts $report [format "chain %d  %-8s %5d flops  %8.0f um  ends on %s" $index \
        [dict get $scan_chain_clocks $index] [llength $chain] $wire [[lindex $chain end] getName]]
}
foreach index [lsort -integer [dict keys $chains]] {
    puts $report "\nchain $index"
    foreach inst [dict get $chains $index] {
        puts $report "  [$inst getName]"
    }
}
close $report

# BALANCE
foreach clock [lsort -unique [dict values $scan_chain_clocks]] {
    set lengths {}
    foreach {index chain_clock} $scan_chain_clocks {
        if {$chain_clock eq $clock} {
            lappend lengths [llength [dict get $chains $index]]
        }
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "Scan chains on $clock: $lengths"
    if {$longest > (1.0 + $scan_balance_tolerance) * $shortest} {
        utl::error FLW 28 "chains on $clock range from $shortest to $longest flops"
    }
}

save_stage scan_stitch
