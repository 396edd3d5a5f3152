source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set output_dir [file normalize [file join $build_dir .. checks regfile_report]]
# Entry flops, and the read-address registers that start the read through the 32-way selection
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

# Before the tree is built the clock port drives more pins than the kit's fanout limit of 8, and clocks stay ideal
set clock_loads [llength [get_pins -quiet -of_objects [get_nets core_clk]]]
if {$clock_loads <= 8} {
    set_propagated_clock [all_clocks]
    set clocking propagated
} else {
    set clocking ideal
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
if {[llength $ends] > 0} {
    set worst_path [lindex $ends 0]
    puts [format "regfile worst path: %s -> %s, %.3f ns" [get_full_name [sta::get_property $worst_path startpoint]] \
        [get_full_name [$worst_path pin]] [expr {[$worst_path slack] * 1e9}]]
}
# The read arc from the read-address registers must be in the group
set address_registers [get_cells -quiet {u_engine?u_regfile?addr?_q*}]
set read_arcs [find_timing_paths -path_group regfile -path_delay max -scenes slow -from $address_registers \
    -group_path_count 1000000 -endpoint_path_count 1]
puts "regfile: [llength $read_arcs] endpoints reached from the read-address registers"
if {[llength $read_arcs] == 0} {
    failed "the path group regfile holds no path from the read-address registers"
} else {
    report_checks -path_delay max -scenes slow -path_group regfile -from $address_registers -fields {fanout slew}
}
report_checks -path_delay max -scenes slow -path_group regfile -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -path_group regfile -fields {fanout capacitance slew}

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
