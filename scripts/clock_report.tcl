source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set output_dir [file normalize [file join $checks_dir clock_report]]
set clocks {core_clk hclk}
set corners {slow typ fast}

set failures {}
proc failed {message} {
    lappend ::failures $message
    puts "FAIL $message"
}
proc finish {} {
    if {[llength $::failures] > 0} {
        puts "CLOCK REPORT FAIL ([llength $::failures])"
        exit 1
    }
    puts "CLOCK REPORT PASS"
    exit 0
}

if {![file readable $database]} {
    failed "cannot read $database"
    finish
}
read_db $database

# CORNERS
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $sram_macros {
    lappend corner_libs(typ) $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# CONSTRAINTS
# Functional mode. A constraint that matches nothing would time less than it claims, so every warning fails the
# report.
utl::teeStringBegin
read_sdc $constraint_file
set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} [utl::teeStringEnd]]
if {[llength $warnings] > 0} {
    failed "[llength $warnings] warnings while reading $constraint_file"
    finish
}
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database is judged only with its extracted parasitics, so CHECK_SPEF must name them.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)]} {
    foreach corner $corners {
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
puts "$database, parasitics $parasitics"

# CLOCK NETWORKS
# Each clock is followed from its port through buffers, inverters and clock gates to the register and SRAM
# clock pins.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

proc output_pin {inst} {
    set pins [$inst pin_iterator]
    set found ""
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            set found $pin
        }
    }
    $pins finish
    return $found
}

proc clock_network {port} {
    global clock_gate_cells register_clock_pins
    set tree {}
    set sinks {}
    set srams {}
    set others {}
    set nets [get_nets -quiet $port]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![$pin is_load]} {
                continue
            }
            set inst [$pin instance]
            set cell [[$inst cell] name]
            set liberty [$inst liberty_cell]
            if {[string match RM_IHPSG13_* $cell]} {
                lappend srams $pin
            } elseif {[dict exists $register_clock_pins [get_full_name $pin]]} {
                lappend sinks $pin
            } elseif {$cell in $clock_gate_cells || ($liberty ne "NULL" && ([$liberty is_buffer] || [$liberty is_inverter]))} {
                lappend tree $pin
                set out [output_pin $inst]
                lappend tree $out
                lappend nets {*}[get_nets -quiet -of_objects $out]
            } else {
                lappend others $pin
            }
        }
    }
    return [list $tree $sinks $srams $others]
}

# ARRIVALS AND SLEWS
# The late arrival of the rising clock edge at a pin, for each corner, parsed from the tags of its paths.
proc late_arrivals {pin clock} {
    set arrivals [dict create]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner path_clock] && $path_clock eq $clock} {
            set arrival [expr {[$path arrival] * 1e9}]
            if {![dict exists $arrivals $corner] || $arrival > [dict get $arrivals $corner]} {
                dict set arrivals $corner $arrival
            }
        }
    }
    $paths finish
    return $arrivals
}

proc worst_slew {pin corner} {
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set slew [$vertex slew_scenes_string $transition [list $corner] max 0 4]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# SLEW LIMITS
# The slow corner's slew violators, with the limits that STA takes from the Liberty files
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set violators [sta::redirect_string_end]
set over_limit [dict create]
foreach line [split $violators \n] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)} $line -> name limit slew]} {
        dict set over_limit $name [list $limit $slew]
    }
}

proc decimal {value} {
    if {[string is double -strict $value]} {
        return [format %.3f $value]
    }
    return $value
}

# REPORT
# Arrivals are found on demand, so a slack query runs the search first
sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

file mkdir $output_dir
set pin_file [open $output_dir/clock_pins.txt w]
puts $pin_file [format "%-8s %-6s %-60s %s" clock role pin "slew [join $corners /] (ns)"]
set header [format "%-8s %-5s %5s %7s %7s %7s %7s %5s %7s %7s %5s %9s %9s %9s" clock corner regs \
    "min" "mean" "max" "skew" srams "min" "max" cells "tree slew" "reg slew" "sram slew"]
set rows {}
foreach clock $clocks {
    lassign [clock_network $clock] tree sinks srams others
    set cells 0
    foreach pin $tree {
        set liberty [[$pin instance] liberty_cell]
        if {[$pin is_driver] && $liberty ne "NULL" && ([$liberty is_buffer] || [$liberty is_inverter])} {
            incr cells
        }
    }
    if {[llength $sinks] + [llength $srams] == 0} {
        failed "$clock reaches no register or SRAM"
        continue
    }
    if {$cells == 0} {
        failed "$clock has no tree: no buffer or inverter drives its [llength $sinks] registers and [llength $srams] SRAM pins"
    }
    if {[llength $others] > 0} {
        puts "$clock also reaches [llength $others] other pins, such as [get_full_name [lindex $others 0]]"
    }

    foreach role {tree reg sram} pins [list $tree $sinks $srams] {
        foreach pin $pins {
            set slews {}
            foreach corner $corners {
                lappend slews [format %.3f [worst_slew $pin $corner]]
            }
            puts $pin_file [format "%-8s %-6s %-60s %s" $clock $role [get_full_name $pin] [join $slews " "]]
        }
    }

    foreach corner $corners {
        set statistics {}
        foreach pins [list $sinks $srams] {
            set arrivals {}
            foreach pin $pins {
                set late [late_arrivals $pin $clock]
                if {[dict exists $late $corner]} {
                    lappend arrivals [dict get $late $corner]
                }
            }
            if {[llength $arrivals] < [llength $pins]} {
                failed "$clock reaches [llength $arrivals] of [llength $pins] sinks at the $corner corner"
            }
            if {[llength $arrivals] == 0} {
                lappend statistics 0.0 0.0 0.0
                continue
            }
            lappend statistics [tcl::mathfunc::min {*}$arrivals] \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]
        }
        lassign $statistics register_min register_mean register_max sram_min sram_mean sram_max
        set worst {}
        foreach pins [list $tree $sinks $srams] {
            set value 0.0
            foreach pin $pins {
                set value [expr {max($value, [worst_slew $pin $corner])}]
            }
            lappend worst $value
        }
        if {[llength $srams] == 0} {
            lassign {- -} sram_min sram_max
            lset worst 2 -
        }
        lappend rows [format "%-8s %-5s %5d %7.3f %7.3f %7.3f %7.3f %5d %7s %7s %5d %9.3f %9.3f %9s" \
            $clock $corner [llength $sinks] $register_min $register_mean $register_max \
            [expr {$register_max - $register_min}] [llength $srams] [decimal $sram_min] [decimal $sram_max] $cells \
            {*}[lrange $worst 0 1] [decimal [lindex $worst 2]]]
    }

    # Every register and SRAM clock pin keeps within its Liberty slew limit at the slow corner
    set over 0
    foreach pin [concat $sinks $srams] {
        set name [get_full_name $pin]
        if {[dict exists $over_limit $name]} {
            if {[incr over] <= 5} {
                lassign [dict get $over_limit $name] limit slew
                puts "$clock: $name has $slew ns of slew at the slow corner, limit $limit ns"
            }
        }
    }
    if {$over > 0} {
        failed "$clock: $over register and SRAM clock pins exceed their slew limit at the slow corner"
    }
}
close $pin_file

puts "\nLate arrival of the rising edge at register and SRAM clock pins, and worst slew, in ns"
puts $header
foreach row $rows {
    puts $row
}
puts "Slew at every clock pin: $output_dir/clock_pins.txt"

# SRAM CLOCKS AGAINST THEIR REGISTERS
# Each table's read port is clocked a leaf stage ahead of the tap registers that capture its data, and its write
# port close to the table writer's registers, which launch its controls. Offsets are the SRAM pin's late arrival
# less the mean of its registers', in ns.
set sram_register_groups {
    u_table0.macro/A_CLK u_tx_dpd/u_tap0/read_data*/CLK
    u_table1.macro/A_CLK u_tx_dpd/u_tap1/read_data*/CLK
    u_table2.macro/A_CLK u_tx_dpd/u_tap2/read_data*/CLK
    u_table0.macro/B_CLK u_engine.u_seq.u_table_writer.*/CLK
    u_table1.macro/B_CLK u_engine.u_seq.u_table_writer.*/CLK
    u_table2.macro/B_CLK u_engine.u_seq.u_table_writer.*/CLK
}
puts "\nSRAM clock pins against the registers on their data paths, late arrival in ns"
puts [format "%-24s %-5s %7s %7s %5s %8s" pin corner sram "mean" regs offset]
foreach {name pattern} $sram_register_groups {
    set pin [get_pins -quiet $name]
    set registers {}
    foreach register [all_registers -clock core_clk -clock_pins] {
        if {[string match $pattern [get_full_name $register]]} {
            lappend registers $register
        }
    }
    if {$pin eq "" || [llength $registers] == 0} {
        failed "$name or its registers $pattern match nothing"
        continue
    }
    foreach corner $corners {
        set sram [dict get [late_arrivals $pin core_clk] $corner]
        set arrivals {}
        foreach register $registers {
            lappend arrivals [dict get [late_arrivals $register core_clk] $corner]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "%-24s %-5s %7.3f %7.3f %5d %+8.3f" $name $corner $sram $mean [llength $arrivals] [expr {$sram - $mean}]]
    }
}
finish
