source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set output_dir [file normalize [file join $checks_dir regfile_report]]
# Entry flops, and the one-hot read-address registers that start the read through the 32-way AND-OR selection
set regfile_patterns {u_engine?u_regfile?entry* u_engine?u_regfile?addr?_q*}
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing}

set failures {}
proc failed {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc finish {} {
    if {[llength $::failures] > 0} {
        puts "REGFILE REPORT FAIL ([llength $::failures])"
        exit 1
    }
    puts "REGFILE REPORT PASS"
    exit 0
}

if {![file readable $database]} {
    failed "cannot read $database"
    finish
}
read_db $database
read_libraries

# PARASITICS AND CLOCKS
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
    set parasitics "extracted, $::env(CHECK_SPEF)"
} elseif {$routed} {
    failed "$database is routed, and CHECK_SPEF names no parasitics for it"
    finish
} else {
    set_parasitics
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Before the tree is built the clock port drives more pins than the kit's fanout limit of 8, and clocks stay ideal.
# With a tree the constraints are read as sign-off reads them: after the parasitics, with the tree marked as
# built, so that the port budgets count from the tree's mean register arrival and not from an ideal edge.
set clock_loads [llength [get_pins -quiet -of_objects [get_nets core_clk]]]
if {$clock_loads <= 8} {
    set ::clock_tree_built 1
    set clocking propagated
} else {
    set clocking ideal
}

# CONSTRAINTS
# Functional mode, with scan_en and scan_mode held low. A constraint that matches nothing would time less than it
# claims, so every warning fails the report.
utl::teeStringBegin
read_sdc $constraint_file
set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} [utl::teeStringEnd]]
if {[llength $warnings] > 0} {
    failed "[llength $warnings] warnings while reading $constraint_file"
    finish
}
if {$clocking eq "propagated"} {
    set_propagated_clock [all_clocks]
}
puts "$database, slow corner, parasitics $parasitics, clocks $clocking"

# REGISTER FILE FLOPS
proc regfile_name {name} {
    foreach pattern $::regfile_patterns {
        if {[string match $pattern $name]} {
            return $pattern
        }
    }
    return ""
}
set registers [all_registers -cells]
foreach pattern $regfile_patterns {
    set count 0
    foreach cell $registers {
        if {[string match $pattern [get_full_name $cell]]} {
            incr count
        }
    }
    puts "$count register-file flops match $pattern"
    if {$count == 0} {
        failed "no register matches $pattern"
    }
}
if {"regfile" ni [sta::group_path_names]} {
    failed "the constraints define no path group regfile"
    finish
}

# GROUP SLACK
set ends [find_timing_paths -path_group regfile -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
    failed "the path group regfile holds no path"
}
set worst inf
set tns 0.0
set failing 0
foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
    }
}
puts [format "regfile: %d endpoints, %d failing, worst slack %.3f ns, TNS %.3f ns" [llength $ends] $failing $worst $tns]
# The group's paths are timed as sign-off times them (slow corner, the port budgets from the tree's mean arrival),
# so a failing endpoint fails the report.
if {$failing > 0} {
    failed [format "%d endpoints of the group regfile fail setup, worst %.3f ns" $failing $worst]
}

# Path objects are freed by the next search, so the clock paths of a path are kept as pin lists, root first,
# before any other report runs.
proc clock_path_pins {end} {
    set path_pins [[$end path] pins]
    set start_pin [[[$end path] start_path] pin]
    set launch {}
    set index [lsearch -exact $path_pins $start_pin]
    if {$index >= 0} {
        set launch [lreverse [lrange $path_pins [expr {$index + 1}] end]]
    }
    set capture {}
    set target [$end target_clk_path]
    if {$target ne "NULL"} {
        set capture [lreverse [$target pins]]
    }
    return [dict create launch $launch capture $capture endpoint [$end pin] slack [expr {[$end slack] * 1e9}]]
}

set clock_paths [dict create]
if {[llength $ends] > 0} {
    set worst_path [lindex $ends 0]
    puts [format "regfile worst path: %s -> %s, %.3f ns" [get_full_name [sta::get_property $worst_path startpoint]] \
        [get_full_name [$worst_path pin]] [expr {[$worst_path slack] * 1e9}]]
}
# The group also holds the paths from the last entry flop of a scan chain to its scan_out port, which have no
# capture clock, so the clock paths are those of the worst path that ends at a register
foreach end $ends {
    set paths [clock_path_pins $end]
    if {[llength [dict get $paths capture]] > 0} {
        if {$end ne $worst_path} {
            puts [format "regfile worst register path: %s -> %s, %.3f ns" \
                [get_full_name [sta::get_property $end startpoint]] [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
        }
        dict set clock_paths "regfile worst register path" $paths
        break
    }
}
if {[llength $ends] > 0 && ![dict exists $clock_paths "regfile worst register path"]} {
    failed "no path of the group regfile ends at a register"
}

# The read arc from the read-address registers must be in the group
set address_registers [get_cells -quiet {u_engine?u_regfile?addr?_q*}]
set read_arcs [find_timing_paths -path_group regfile -path_delay max -scenes slow -from $address_registers \
    -group_path_count 1000000 -endpoint_path_count 1]
puts "regfile: [llength $read_arcs] endpoints reached from the read-address registers"
set operand_pattern {u_engine?u_lane*?operand*}
set worst_read_arc ""
foreach end $read_arcs {
    if {[string match $operand_pattern [get_full_name [[$end pin] instance]]] &&
        ($worst_read_arc eq "" || [$end slack] < [$worst_read_arc slack])} {
        set worst_read_arc $end
    }
}
if {$worst_read_arc eq ""} {
    failed "no path from the read-address registers reaches a lane operand register matching $operand_pattern"
} else {
    puts [format "regfile worst read arc: %s -> %s, %.3f ns" [get_full_name [sta::get_property $worst_read_arc startpoint]] \
        [get_full_name [$worst_read_arc pin]] [expr {[$worst_read_arc slack] * 1e9}]]
    dict set clock_paths "read arc" [clock_path_pins $worst_read_arc]
}
if {[llength $read_arcs] == 0} {
    failed "the path group regfile holds no path from the read-address registers"
} else {
    report_checks -path_delay max -scenes slow -path_group regfile -from $address_registers -fields {fanout slew}
}
report_checks -path_delay max -scenes slow -path_group regfile -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -path_group regfile -fields {fanout capacitance slew}

# ENTRY CLOCK GATES
# Each entry's clock gate takes its enable from the write-back decode. The check on its GATE pin belongs to the
# group through the constraints' -to list, whose pattern also matches the gates.
set gate_pattern {u_engine?u_regfile?word*?u_entry_gate?gate}
set gate_pins {}
foreach gate [get_cells -quiet $gate_pattern] {
    foreach pin [get_pins -of_objects $gate] {
        if {[string match */GATE [get_full_name $pin]]} {
            lappend gate_pins $pin
        }
    }
}
puts "[llength $gate_pins] entry clock gates match $gate_pattern"
set gate_ends {}
if {[llength $gate_pins] == 0} {
    failed "no entry clock gate with a GATE pin matches $gate_pattern"
} else {
    set gate_ends [find_timing_paths -to $gate_pins -path_delay max -scenes slow -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
}
if {[llength $gate_pins] > 0 && [llength $gate_ends] == 0} {
    failed "no path reaches the GATE pins of the entry clock gates"
}
if {[llength $gate_ends] > 0} {
    set worst_gate [lindex $gate_ends 0]
    if {![$worst_gate is_check] && ![$worst_gate is_gated_clock]} {
        failed "the worst path to [get_full_name [$worst_gate pin]] ends in no setup or gating check"
    }
    puts [format "entry gate enable: %d of %d GATE pins timed, worst %s -> %s, %s check, %.3f ns" \
        [llength $gate_ends] [llength $gate_pins] [get_full_name [sta::get_property $worst_gate startpoint]] \
        [get_full_name [$worst_gate pin]] [$worst_gate check_role] [expr {[$worst_gate slack] * 1e9}]]
    dict set clock_paths "entry gate enable" [clock_path_pins $worst_gate]
    set grouped [find_timing_paths -path_group regfile -to $gate_pins -path_delay max -scenes slow \
        -group_path_count 1000000 -endpoint_path_count 1]
    puts "entry gate enable: [llength $grouped] of [llength $gate_pins] GATE pins in path group regfile"
    if {[llength $grouped] < [llength $gate_ends]} {
        failed "[expr {[llength $gate_ends] - [llength $grouped]}] entry gate enable checks are outside path group regfile"
    }
}

# CLOCK PATHS
# A full_clock_expanded report lists every clock pin with its arrival, late on the launch side and early on the
# capture side. Each line must parse, so a change of report format fails rather than dropping a figure.
proc parse_path_report {text} {
    set report [dict create group "" slack "" pessimism 0.0 launch {} capture {} unparsed {}]
    set section header
    foreach line [split $text \n] {
        if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s*Delay\s+Time\s+Description$} $line]} {
            continue
        }
        if {[regexp {^(Startpoint|Endpoint|Path Type|Corner|Scene): } $line] || [regexp {^\s+\(.*\)$} $line]} {
            continue
        }
        # At 8.695 ns core_clk has no common period with hclk at 10 ns. The two are asynchronous: the constraints
        # bound their crossings by set_max_delay -ignore_clock_latency and drop their hold checks, so no path of
        # the report needs one. Only this warning, for these two clocks, is passed over.
        if {$line eq {[WARNING STA-1010] No common period was found between clocks core_clk and hclk.}} {
            continue
        }
        if {[regexp {^Path Group: (\S+)$} $line -> group]} {
            dict set report group $group
        } elseif {[regexp {^\s*(?:-?\d+\.\d+\s+)?(-?\d+\.\d+) [\^v] (\S+) \((\S+)\)$} $line -> time pin cell]} {
            if {$section eq "header"} {
                dict lappend report unparsed $line
            } else {
                dict set report $section $pin $time
            }
        } elseif {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([a-z].*)$} $line -> delay time label]} {
            if {[string match "clock * edge)" $label]} {
                set section [expr {$section eq "header" ? "launch" : "capture"}]
            } elseif {$label eq "clock reconvergence pessimism"} {
                dict set report pessimism $delay
            }
        } elseif {[regexp {^\s*(-?\d+\.\d+)\s+([a-z].*)$} $line -> time label]} {
            if {[regexp {^slack \((MET|VIOLATED)\)$} $label]} {
                dict set report slack $time
            }
        } else {
            dict lappend report unparsed $line
        }
    }
    return $report
}

proc pin_cell {pin} {
    if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> instance]} {
        return "port [get_full_name $pin]"
    }
    return "$instance ([get_property [$pin instance] ref_name])"
}

proc report_clock_paths {title clock_paths} {
    set launch [dict get $clock_paths launch]
    set capture [dict get $clock_paths capture]
    if {[llength $launch] == 0 || [llength $capture] == 0} {
        failed "$title: no launch or capture clock path"
        return ""
    }
    set shared 0
    while {$shared < min([llength $launch], [llength $capture]) && [lindex $launch $shared] eq [lindex $capture $shared]} {
        incr shared
    }
    if {$shared == 0} {
        failed "$title: the launch and capture clock paths share no pin"
        return ""
    }
    set common [lindex $launch [expr {$shared - 1}]]

    utl::redirectStringBegin
    set status [catch {report_checks -path_delay max -scenes slow -from [lindex $launch end] \
        -to [dict get $clock_paths endpoint] -format full_clock_expanded -fields input_pins -digits 3} message]
    set text [utl::redirectStringEnd]
    if {$status} {
        failed "$title: report_checks failed: $message"
        return ""
    }
    set report [parse_path_report $text]
    dict set report text $text
    if {[llength [dict get $report unparsed]] > 0} {
        failed "$title: unparsed report line '[lindex [dict get $report unparsed] 0]'"
        return $report
    }
    if {[dict get $report slack] eq "" || abs([dict get $report slack] - [dict get $clock_paths slack]) > 0.0015} {
        failed "$title: the expanded report shows slack '[dict get $report slack]', not the path's\
            [format %.3f [dict get $clock_paths slack]] ns"
        return $report
    }

    puts "$title: common point [get_full_name $common], [pin_cell $common]"
    if {$::clocking eq "ideal"} {
        puts "$title: clocks are ideal, so there is no insertion delay"
        return $report
    }
    set delays {}
    foreach side {launch capture} {
        set arrivals [dict get $report $side]
        set pins [set $side]
        set clock_pin [lindex $pins end]
        foreach pin [list $common $clock_pin] {
            if {![dict exists $arrivals [get_full_name $pin]]} {
                failed "$title: the $side clock path in the report has no line for [get_full_name $pin]"
                return $report
            }
        }
        set delay [expr {[dict get $arrivals [get_full_name $clock_pin]] - [dict get $arrivals [get_full_name $common]]}]
        lappend delays $delay
        set masters [dict create]
        set gates {}
        foreach pin [lrange $pins $shared end-1] {
            if {[$pin is_driver]} {
                set master [get_property [$pin instance] ref_name]
                dict incr masters $master
                if {$master in $::clock_gate_cells} {
                    lappend gates [pin_cell $pin]
                }
            }
        }
        set cells [lmap {master count} $masters {list $count $master}]
        puts [format "  %-7s %6.3f ns to %s through %d cells%s%s" $side $delay [get_full_name $clock_pin] \
            [tcl::mathop::+ 0 {*}[dict values $masters]] [expr {[llength $cells] ? " ([join $cells {, }])" : ""}] \
            [expr {[llength $gates] ? ", gates [join $gates {, }]" : ""}]]
    }
    puts [format "  launch minus capture %.3f ns, reconvergence pessimism %.3f ns" \
        [expr {[lindex $delays 0] - [lindex $delays 1]}] [dict get $report pessimism]]
    return $report
}

dict for {title paths} $clock_paths {
    set report [report_clock_paths $title $paths]
    if {$title eq "entry gate enable" && $report ne ""} {
        # Printed a line at a time, because one puts of more than 4 kB comes out garbled past that point
        foreach line [split [dict get $report text] \n] {
            puts $line
        }
        puts "entry gate enable: the worst check is reported in path group [dict get $report group]"
        if {[dict get $report group] ne "regfile"} {
            failed "the worst entry gate enable check is reported in path group '[dict get $report group]', not regfile"
        }
    }
}

# EXCEPTIONS
# The exceptions are read back from the constraints that STA holds. One touches the register file if it names
# a register-file flop or pin, if the register file lies in the fan-out or fan-in of the objects it names, or if
# it is given on clocks alone and can apply between two core_clk registers.
file mkdir $output_dir
write_sdc $output_dir/constraints.sdc
set file [open $output_dir/constraints.sdc]
regsub -all {\\\n\s*} [read $file] " " text
close $file

set captured {}
foreach command $exception_commands {
    rename $command ::saved_$command
    proc $command {args} "lappend ::captured \[list $command \$args\]"
}
foreach line [split $text \n] {
    if {[regexp {^(\S+)} $line -> command] && $command in $exception_commands} {
        eval $line
    }
}
foreach command $exception_commands {
    rename $command {}
    rename ::saved_$command $command
}

proc names_regfile {objects} {
    foreach object $objects {
        if {[regfile_name [get_full_name $object]] ne ""} {
            return [get_full_name $object]
        }
    }
    return ""
}

# A path from a register starts at its outputs, and a path to a cell ends at its inputs
proc path_pins {objects side} {
    set pins {}
    foreach object $objects {
        set type [sta::object_type $object]
        if {$type eq "Instance"} {
            foreach pin [get_pins -of_objects $object] {
                if {($side eq "to") != [$pin is_driver]} {
                    lappend pins $pin
                }
            }
        } elseif {$type eq "Pin" && $side eq "from" && [dict exists $::register_clock_pins [get_full_name $object]]} {
            foreach pin [get_pins -of_objects [$object instance]] {
                if {[$pin is_driver]} {
                    lappend pins $pin
                }
            }
        } else {
            lappend pins $object
        }
    }
    return $pins
}

set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

proc touches {arguments} {
    set from {}
    set to {}
    set through {}
    set key ""
    foreach argument $arguments {
        if {[string match -* $argument]} {
            set key $argument
            continue
        }
        set found {}
        foreach item $argument {
            if {[sta::is_object $item]} {
                lappend found $item
            }
        }
        if {[string match *from $key]} {
            lappend from {*}$found
        } elseif {[string match *to $key]} {
            lappend to {*}$found
        } else {
            lappend through {*}$found
        }
        set key ""
    }
    set objects {}
    set clocks {from {} to {}}
    foreach side {from to through} {
        foreach object [set $side] {
            if {[sta::object_type $object] eq "Clock"} {
                dict lappend clocks $side [get_full_name $object]
            } else {
                dict lappend objects $side $object
            }
        }
    }
    set named [names_regfile [concat {*}[dict values $objects]]]
    if {$named ne ""} {
        return "names $named"
    }
    if {[dict size $objects] == 0} {
        set from_open [expr {[llength [dict get $clocks from]] == 0 || "core_clk" in [dict get $clocks from]}]
        set to_open [expr {[llength [dict get $clocks to]] == 0 || "core_clk" in [dict get $clocks to]}]
        return [expr {$from_open && $to_open ? "can apply between core_clk registers" : ""}]
    }
    foreach side {from through} {
        if {[dict exists $objects $side]} {
            set pins [path_pins [dict get $objects $side] from]
            set reached [names_regfile [get_fanout -from $pins -flat -endpoints_only]]
            if {$reached ne ""} {
                return "reaches $reached"
            }
        }
    }
    foreach side {to through} {
        if {[dict exists $objects $side]} {
            set pins [path_pins [dict get $objects $side] to]
            set reached [names_regfile [get_fanin -to $pins -flat -startpoints_only]]
            if {$reached ne ""} {
                return "starts at $reached"
            }
        }
    }
    return ""
}

set touching 0
foreach exception $captured {
    lassign $exception command arguments
    set reason [touches $arguments]
    if {$reason ne ""} {
        failed "$command $reason"
        incr touching
    }
}
puts "[llength $captured] timing exceptions, $touching touching the register file"
finish
