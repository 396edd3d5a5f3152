set usage "usage: FLOW_BUILD=DIR SDC=FILE \[THREADS=N (at most 4)\] CHECK_DB=FILE.odb | CHECK_NETLIST=FILE.v\
 \[CHECK_SPEF_SLOW=FILE\] \[CHECK_SPEF_TYP=FILE\] \[CHECK_SPEF_FAST=FILE\] \[CHECK_ESTIMATE=placement|global_routing\]\
 \[CHECK_MARGIN=NS\] \[CHECK_OUTPUT=DIR\] openroad -no_init -no_splash -exit scripts/path_classes.tcl"

# THREADS
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
if {![string is integer -strict $::env(THREADS)] || $::env(THREADS) < 1 || $::env(THREADS) > 4} {
    puts "PATH CLASSES FAIL: THREADS is $::env(THREADS), at most 4\n$usage"
    exit 1
}
foreach name {FLOW_BUILD SDC} {
    if {![info exists ::env($name)]} {
        puts "PATH CLASSES FAIL: $name is not set\n$usage"
        exit 1
    }
}
source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set database [setting CHECK_DB ""]
set netlist [setting CHECK_NETLIST ""]
set estimate [setting CHECK_ESTIMATE ""]
set margin [setting CHECK_MARGIN 0.3]
set hold_margin 0.1
set output_dir [file normalize [setting CHECK_OUTPUT [file join $checks_dir path_classes]]]
set spef_files [dict create]
foreach corner $corners {
    set file [setting CHECK_SPEF_[string toupper $corner] ""]
    if {$file ne ""} {
        dict set spef_files $corner $file
    }
}

proc fail {message} {
    puts "PATH CLASSES FAIL: $message"
    exit 1
}

# INPUTS
if {($database eq "") == ($netlist eq "")} {
    fail "name exactly one of CHECK_DB and CHECK_NETLIST\n$::usage"
}
foreach file [list {*}[dict values $spef_files] $database $netlist $constraint_file] {
    if {$file ne "" && ![file readable $file]} {
        fail "cannot read $file"
    }
}
if {$estimate ni {"" placement global_routing}} {
    fail "CHECK_ESTIMATE is '$estimate'\n$::usage"
}
if {$estimate ne "" && [dict size $spef_files] > 0} {
    fail "CHECK_ESTIMATE and CHECK_SPEF_* exclude each other"
}
if {$estimate ne "" && $netlist ne ""} {
    fail "a netlist has no placement to estimate wires from"
}
if {![string is double -strict $margin]} {
    fail "CHECK_MARGIN is '$margin'"
}

# DESIGN
if {$database ne ""} {
    read_db $database
    read_libraries
    set source $database
} else {
    read_lefs
    read_libraries
    read_verilog $netlist
    link_design $design
    set source $netlist
}
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed && [dict size $spef_files] == 0} {
    fail "$source is routed, and no CHECK_SPEF_* names its extraction"
}
if {$database ne "" && $estimate eq "" && [dict size $spef_files] == 0} {
    set estimate placement
}

# A built tree has a root buffer on the clock port, and the constraints then
# reference the port budgets to the registers' mean arrival.
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail "$source has no core_clk port"
}
set clock_loads [llength [[$clock_port getNet] getITerms]]
set ::clock_tree_built [expr {$clock_loads <= $clock_max_fanout}]
set clocking [expr {$::clock_tree_built ? "propagated" : "ideal"}]

# CONSTRAINTS
# Functional mode as sign-off times it, with scan_en and scan_mode held low.
# scan_controls_free stays unset, and every warning fails, because a
# constraint that matches nothing would time less than it claims.
if {[info exists ::scan_controls_free] && $::scan_controls_free} {
    fail "scan_controls_free is set"
}
utl::teeStringBegin
read_sdc $constraint_file
set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} [utl::teeStringEnd]]
if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings while reading $constraint_file:\n[join $warnings \n]"
}
foreach clock {core_clk hclk} {
    if {[get_clocks -quiet $clock] eq ""} {
        fail "the constraints define no clock $clock"
    }
    set period($clock) [get_property [get_clocks $clock] period]
}

# PARASITICS
if {[dict size $spef_files] > 0} {
    dict for {corner file} $spef_files {
        read_spef -corner $corner $file
    }
    set parasitics "extracted ([join [lmap {corner file} $spef_files {format "%s %s" $corner $file}] {, }])"
} elseif {$estimate eq "placement"} {
    set_parasitics
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} elseif {$estimate eq "global_routing"} {
    set_parasitics
    set_layers
    if {![grt::have_routes]} {
        fail "$source has no global routes"
    }
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
} else {
    set parasitics "none"
}

# The test controls must be constant, so no path may start at them.
set control_paths [find_timing_paths -from [get_ports {scan_en scan_mode}] -path_delay max -scenes slow]
if {[llength $control_paths] > 0} {
    fail "[llength $control_paths] paths start at scan_en or scan_mode, which the constraints hold low"
}

# PATH CLASSES
# Each endpoint takes the class of the first rule that its worst path meets.
# A rule names the startpoint (from), the endpoint (to), either one (any),
# the clocks (crossing) or a port at either end (port). Cell patterns match
# instance names, and from_pin and to_pin match library pin names.
set classes {
    crossing     "crossings (core_clk and hclk)"      {crossing}
    port         "port paths"                         {port}
    regfile_read "register-file read" {
        from {u_engine*u_regfile*addr*_q* u_engine*u_regfile*entry*} to u_engine*u_lane*operand*
    }
    entry_gate   "register-file entry-gate enables"   {to u_engine*u_regfile*u_entry_gate*}
    regfile_write "register-file write"               {to u_engine*u_regfile*entry*}
    table_a      "table port A into the tap registers" {from u_table?.macro to u_tx_dpd*u_tap*}
    table_b      "table writer to port B"             {to u_table?.macro to_pin B_*}
    table_b_read "table port B reads"                 {from u_table?.macro from_pin B_*}
    capture      "capture SRAMs" {
        any {u_engine*u_capture_x.macro u_engine*u_capture_y.macro u_engine*u_capture.*}
    }
    gram         "gram SRAM"                          {any u_engine*u_gram.macro}
    transmit     "transmit arithmetic"                {to {u_tx_dpd* u_tx_front*}}
    transmit_a   "transmit arithmetic"                {to u_table?.macro to_pin A_*}
    basis_lanes  "basis generator into the lanes"     {from u_engine*u_basis* to u_engine*u_lane*}
    issue        "sequencer issue fields into the lanes" {from u_engine*u_seq* to u_engine*u_lane*}
    lanes        "lanes (mac_lane)"                   {to u_engine*u_lane*}
    basis        "basis generator"                    {to u_engine*u_basis*}
    sequencer    "sequencer"                          {to u_engine*u_seq*}
    normalizer   "normalizer and divider"             {to {u_engine*u_normalizer* u_engine*u_divider*}}
    other        "other"                              {}
}

# Patterns that must match instances in the design, with the least count
set required_cells {
    u_engine*u_regfile*addr*_q*        "read-address registers"         1
    u_engine*u_regfile*entry*          "register-file entries"          576
    u_engine*u_lane*operand*           "lane operand registers"         1
    u_table?.macro                     "table SRAMs"                    3
    u_tx_dpd*u_tap*read_data*          "tap read registers"             96
    u_tx_front*                        "transmit front end"             1
    u_engine*u_capture_x.macro         "capture_x SRAM"                 1
    u_engine*u_capture_y.macro         "capture_y SRAM"                 1
    u_engine*u_capture.*               "capture unit"                   1
    u_engine*u_gram.macro              "gram SRAM"                      1
    u_engine*u_lane*                   "lanes"                          1
    u_engine*u_basis*                  "basis generator"                1
    u_engine*u_seq*                    "sequencer"                      1
    u_engine*u_seq*u_table_writer*     "table writer"                   1
    u_engine*u_normalizer*             "normalizer"                     1
    u_engine*u_divider*                "divider"                        1
}
set instance_names [lmap inst [$block getInsts] {$inst getName}]
foreach {pattern title least} $required_cells {
    set count [llength [lsearch -all -glob $instance_names $pattern]]
    puts [format "%-36s %-26s %6d instances" $pattern $title $count]
    if {$count < $least} {
        fail "$pattern ($title) matches $count instances, at least $least expected"
    }
}
foreach port {core_clk hclk} {
    if {[get_ports -quiet $port] eq ""} {
        fail "no port $port"
    }
}

# The classes named by both ends must hold timed paths, whatever their slack
proc cells_matching {cells pattern} {
    set found {}
    foreach cell $cells {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

set tables [cells_matching [get_cells *] u_table?.macro]

proc macro_pins {pattern} {
    set found {}
    foreach table $::tables {
        foreach pin [get_pins -of_objects $table] {
            if {[string match $pattern [get_property $pin lib_pin_name]]} {
                lappend found $pin
            }
        }
    }
    return $found
}

set registers [all_registers -cells]
set required_paths [list \
    "register-file read" [cells_matching $registers u_engine*u_regfile*addr*_q*] \
        [cells_matching $registers u_engine*u_lane*operand*] \
    "table port A into the tap registers" $tables [cells_matching $registers u_tx_dpd*u_tap*read_data*] \
    "table writer to port B" [cells_matching $registers u_engine*u_seq*u_table_writer*] [macro_pins B_*] \
    "table port B reads" $tables [cells_matching $registers u_core_ctrl*] \
    "transmit into port A" [cells_matching $registers u_tx_dpd*] [macro_pins A_*]]
foreach {title from to} $required_paths {
    if {[llength $from] == 0 || [llength $to] == 0} {
        fail "$title: no startpoint or no endpoint matches"
    }
    if {[llength [find_timing_paths -from $from -to $to -path_delay max -scenes slow -unconstrained]] == 0} {
        fail "$title: no path from [llength $from] startpoints to [llength $to] endpoints"
    }
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc classify {record} {
    dict with record {}
    foreach {key title rule} $::classes {
        if {[llength $rule] == 0} {
            return $key
        }
        set met 1
        foreach {kind value} [concat $rule [expr {[llength $rule] % 2 ? "{}" : ""}]] {
            switch -- $kind {
                crossing { set met [expr {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock}] }
                port     { set met [expr {$start_port || $end_port}] }
                from     { set met [matches $start_inst $value] }
                to       { set met [matches $end_inst $value] }
                to_pin   { set met [matches $end_lib_pin $value] }
                from_pin { set met [matches $start_lib_pin $value] }
                any      { set met [expr {[matches $start_inst $value] || [matches $end_inst $value]}] }
            }
            if {!$met} {
                break
            }
        }
        if {$met} {
            return $key
        }
    }
}

proc class_title {key} {
    foreach {other title rule} $::classes {
        if {$other eq $key} {
            return $title
        }
    }
}

# ENDPOINT RECORDS
# Path objects are freed by the next search, so everything needed is copied
# out at once. The worst path of an endpoint decides its class, and an
# endpoint met in several path groups is kept once.
proc pin_inst {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    get_full_name [$pin instance]
}

proc clock_name {end property} {
    set clock [get_property $end $property]
    expr {$clock eq "" || $clock eq "NULL" ? "" : [get_full_name $clock]}
}

# The launch clock pin follows the startpoint in the path's pins, which run
# from the endpoint back to the clock source.
proc path_stages {end} {
    set path [$end path]
    set start [$path start_path]
    set start_arrival [expr {$start eq "NULL" ? 0.0 : [$start arrival] * 1e9}]
    set clock_pin ""
    if {$start ne "NULL" && ![[$start pin] is_top_level_port]} {
        set pins [$path pins]
        set index [lsearch -exact $pins [$start pin]]
        if {$index >= 0 && $index + 1 < [llength $pins]} {
            set clock_pin [lindex $pins [expr {$index + 1}]]
        }
    }
    set points {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        lappend points [list $pin [get_property $point arrival]]
    }
    set capture ""
    if {[$end target_clk_path] ne "NULL"} {
        set capture [expr {[$end target_clk_delay] * 1e9}]
    }
    dict create start_arrival $start_arrival start_tag [expr {$start eq "NULL" ? "" : [$start tag]}] \
        clock_pin $clock_pin capture $capture points $points \
        margin [expr {[$end margin] * 1e9}] path_delay [$end is_path_delay] output_delay [$end is_output_delay] \
        arrival [expr {[$end data_arrival_time] * 1e9}] required [expr {[$end data_required_time] * 1e9}]
}

# Arrival at the launch clock pin of the clock edge, corner and side that the
# data path starts from, as its tag names them, and the edge's time. An ideal
# clock arrives at its edge.
proc launch_arrival {clock_pin start_tag side} {
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^])} $start_tag -> corner clock edge]} {
        fail "cannot read the path tag '$start_tag'"
    }
    set clock_object [sta::find_clock $clock]
    set edge_time [expr {[$clock_object time [expr {$edge eq "^" ? "rise" : "fall"}]] * 1e9}]
    if {![$clock_object is_propagated]} {
        return [list $edge_time $edge_time]
    }
    set vertex [lindex [$clock_pin vertices] 0]
    set found ""
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock} [$path tag] -> path_corner path_clock path_edge]
                && $path_corner eq $corner && $path_clock eq $clock && $path_edge eq $edge} {
                set arrival [expr {[$path arrival] * 1e9}]
                if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
                    set found $arrival
                }
            }
        }
        $paths finish
    }
    return [list $found $edge_time]
}

proc endpoint_records {ends} {
    set records [dict create]
    foreach end $ends {
        set end_pin [$end pin]
        set end_name [get_full_name $end_pin]
        if {[dict exists $records $end_name]} {
            continue
        }
        set start_pin [get_property $end startpoint]
        set record [dict create \
            slack [expr {[$end slack] * 1e9}] \
            start [get_full_name $start_pin] end $end_name end_pin $end_pin \
            start_inst [pin_inst $start_pin] end_inst [pin_inst $end_pin] \
            start_port [$start_pin is_top_level_port] end_port [$end_pin is_top_level_port] \
            start_clock [clock_name $end startpoint_clock] end_clock [clock_name $end endpoint_clock] \
            end_lib_pin [expr {[$end_pin is_top_level_port] ? "" : [get_property $end_pin lib_pin_name]}] \
            start_lib_pin [expr {[$start_pin is_top_level_port] ? "" : [get_property $start_pin lib_pin_name]}] \
            start_ref [expr {[$start_pin is_top_level_port] ? "port"
                : [get_property [$start_pin instance] ref_name]}] \
            check [$end check_role]]
        dict set record class [classify $record]
        dict set record stages [path_stages $end]
        dict set records $end_name $record
    }
    return $records
}

# CAUSE
# A path is broken down into launch and capture clock arrival, the start's
# clock-to-output or input delay, its cells and wires, the delay cells in it
# and its slow stages (output slew above slow_slew), each with the distance
# to the next pin. The label names what stands out.
set slow_slew 0.6
set long_wire 300.0

proc location {pin} {
    set block [ord::get_db_block]
    if {[$pin is_top_level_port]} {
        set object [$block findBTerm [get_full_name $pin]]
    } else {
        set object [sta::sta_to_db_pin $pin]
    }
    if {$object eq "NULL" || $object eq ""} {
        return ""
    }
    set box [$object getBBox]
    set dbu [$block getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {from_pin to_pin} {
    set from [location $from_pin]
    set to [location $to_pin]
    if {$from eq "" || $to eq ""} {
        return 0.0
    }
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc breakdown {record} {
    set stages [dict get $record stages]
    set points [dict get $stages points]
    set capture [dict get $stages capture]
    set side [expr {[dict get $record check] in {hold removal} ? "min" : "max"}]
    lassign [lindex $points 0] first_pin first_arrival
    set launch_time [dict get $stages start_arrival]
    set launch ""
    if {[dict get $stages clock_pin] ne ""} {
        lassign [launch_arrival [dict get $stages clock_pin] [dict get $stages start_tag] $side] launch_time edge_time
        if {$launch_time eq ""} {
            fail "no launch edge at [get_full_name [dict get $stages clock_pin]] before [dict get $record start]"
        }
        set launch [expr {$launch_time - $edge_time}]
    }
    set output_time [expr {$first_arrival - $launch_time}]

    # Stages and wires
    set cells 0.0
    set wires 0.0
    set cell_count 0
    set delay_cells 0.0
    set slow_count 0
    set slow_delay 0.0
    set slowest {0.0 "" 0.0 0.0}
    set longest {0.0 0.0 "" ""}
    set slowest_open 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] from_pin from_arrival
        lassign [lindex $points $index] to_pin to_arrival
        set delay [expr {$to_arrival - $from_arrival}]
        if {[$from_pin is_driver] && ![$to_pin is_driver]} {
            set wires [expr {$wires + $delay}]
            set length [distance $from_pin $to_pin]
            if {$length > [lindex $longest 0]} {
                set longest [list $length $delay [get_full_name $from_pin] [get_full_name $to_pin]]
            }
            if {$slowest_open} {
                lset slowest 3 $length
                set slowest_open 0
            }
            continue
        }
        set cells [expr {$cells + $delay}]
        incr cell_count
        set reference [get_property [$to_pin instance] ref_name]
        set slew [get_property $to_pin slew_max]
        if {[string match sg13g2_dlygate* $reference]} {
            set delay_cells [expr {$delay_cells + $delay}]
        }
        if {$slew > $::slow_slew} {
            incr slow_count
            set slow_delay [expr {$slow_delay + $delay}]
        }
        set slowest_open 0
        if {$delay > [lindex $slowest 0]} {
            set slowest [list $delay "[get_full_name $to_pin] ($reference)" $slew 0.0]
            set slowest_open 1
        }
    }
    set skew ""
    if {$capture ne "" && $launch ne "" && ![dict get $stages path_delay]} {
        set skew [expr {$capture - $launch}]
    }
    set parts [dict create launch $launch capture $capture skew $skew output_time $output_time cells $cells \
        cell_count $cell_count wires $wires delay_cells $delay_cells slow_count $slow_count slow_delay $slow_delay \
        slowest $slowest longest $longest margin [dict get $stages margin]]

    # Label
    set causes {}
    if {$side eq "min"} {
        if {$skew ne "" && $skew > 0.1} {
            lappend causes [format "clock skew %+.2f ns" $skew]
        }
        lappend causes [expr {$cell_count ? "short path, $cell_count cells" : "no cell between the registers"}]
        dict set parts causes [join $causes ", "]
        return $parts
    }
    if {[dict get $record start_ref] in $::sram_macros} {
        lappend causes [format "SRAM clock-to-output %.2f ns" $output_time]
    }
    if {[dict get $record start_port] || [dict get $stages output_delay]} {
        lappend causes "port budget"
    }
    if {[dict get $stages path_delay]} {
        lappend causes "crossing bound"
    }
    if {$skew ne "" && $skew < -0.15} {
        lappend causes [format "clock skew %+.2f ns" $skew]
    }
    if {$delay_cells > 0.3} {
        lappend causes [format "delay cells %.2f ns" $delay_cells]
    }
    if {$slow_delay > 1.0} {
        lappend causes [format "weak drivers, %d stages above %.1f ns slew take %.2f ns" $slow_count $::slow_slew \
            $slow_delay]
    }
    if {[lindex $longest 0] > $::long_wire} {
        lappend causes [format "wire of %.0f um" [lindex $longest 0]]
    }
    if {$cell_count >= 12 || [llength $causes] == 0} {
        lappend causes "logic depth $cell_count cells"
    }
    dict set parts causes [join $causes ", "]
    return $parts
}

# REPORTS
proc ns {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.3f $value
}

proc write_classes {check corner records limit} {
    global output_dir
    set summary [dict create]
    foreach {key title rule} $::classes {
        dict set summary $key [dict create worst "" failing 0 near 0 tns 0.0 record ""]
    }
    dict for {name record} $records {
        set key [dict get $record class]
        set slack [dict get $record slack]
        set entry [dict get $summary $key]
        dict incr entry near
        if {$slack < 0} {
            dict incr entry failing
            dict set entry tns [expr {[dict get $entry tns] + $slack}]
        }
        if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
            dict set entry worst $slack
            dict set entry record $record
        }
        dict set summary $key $entry
    }

    set file [open $output_dir/${check}_classes.txt w]
    set lines [list "$check at $corner, $::source, parasitics $::parasitics, clocks $::clocking" \
        [format "%d endpoints below %.3f ns" [dict size $records] $limit] \
        [format "%-38s %8s %7s %7s %9s  %s" class worst "< 0" "< $limit" TNS "worst path and cause"]]
    set merged [dict create]
    foreach {key title rule} $::classes {
        set entry [dict get $summary $key]
        if {[dict exists $merged $title]} {
            set other [dict get $merged $title]
            foreach count {failing near} {
                dict set other $count [expr {[dict get $other $count] + [dict get $entry $count]}]
            }
            dict set other tns [expr {[dict get $other tns] + [dict get $entry tns]}]
            set worst [dict get $entry worst]
            if {$worst ne "" && ([dict get $other worst] eq "" || $worst < [dict get $other worst])} {
                dict set other worst [dict get $entry worst]
                dict set other record [dict get $entry record]
            }
            dict set merged $title $other
        } else {
            dict set merged $title $entry
        }
    }
    dict for {title entry} $merged {
        set detail ""
        if {[dict get $entry record] ne ""} {
            set record [dict get $entry record]
            set parts [breakdown $record]
            set detail [format "%s -> %s: %s" [dict get $record start] [dict get $record end] [dict get $parts causes]]
            lappend ::worst_paths [list $check $corner $title $record $parts]
        }
        lappend lines [format "%-38s %8s %7d %7d %9.3f  %s" $title [ns [dict get $entry worst]] \
            [dict get $entry failing] [dict get $entry near] [dict get $entry tns] $detail]
    }
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file

    set file [open $output_dir/${check}_endpoints.txt w]
    puts $file [format "%8s  %-38s %-60s %s" slack class endpoint startpoint]
    set ordered [lsort -real -index 0 [lmap {name record} $records {list [dict get $record slack] $record}]]
    set rank 0
    foreach item $ordered {
        set record [lindex $item 1]
        set line [format "%8.3f  %-38s %-60s %s" [dict get $record slack] [class_title [dict get $record class]] \
            [dict get $record end] [dict get $record start]]
        puts $file $line
        if {[incr rank] <= 10} {
            puts $line
        }
    }
    close $file
}

file mkdir $output_dir
set ::worst_paths {}
puts "$source: clocks $clocking ($clock_loads loads on core_clk), parasitics $parasitics"
puts [format "core_clk %.3f ns, hclk %.3f ns, margin %.3f ns" $period(core_clk) $period(hclk) $margin]

# SETUP AT SLOW
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
set setup_records [endpoint_records $ends]
write_classes setup slow $setup_records $margin
if {[llength [find_timing_paths -path_delay max -scenes slow]] == 0} {
    fail "no setup path is timed at slow"
}

# HOLD WITH EXTRACTED PARASITICS
foreach corner {fast typ} {
    if {![dict exists $spef_files $corner]} {
        continue
    }
    set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $hold_margin -sort_by_slack]
    write_classes hold_$corner $corner [endpoint_records $ends] $hold_margin
}

# WORST PATH OF EACH CLASS
# The breakdown first, then the timer's own report of the same endpoint
set file [open $output_dir/worst_paths.txt w]
foreach item $::worst_paths {
    lassign $item check corner title record parts
    puts $file [format "\n==== %s at %s, %s: %.3f ns" $check $corner $title [dict get $record slack]]
    puts $file "[dict get $record start] -> [dict get $record end] ([dict get $record check])"
    puts $file [format "launch clock %s, capture clock %s, skew %s, clock-to-output or input %.3f ns" \
        [ns [dict get $parts launch]] [ns [dict get $parts capture]] [ns [dict get $parts skew]] \
        [dict get $parts output_time]]
    puts $file [format "cells %.3f ns in %d, delay cells %.3f ns, %d stages above %.1f ns slew %.3f ns, wires %.3f ns" \
        [dict get $parts cells] [dict get $parts cell_count] [dict get $parts delay_cells] [dict get $parts slow_count] \
        $::slow_slew [dict get $parts slow_delay] [dict get $parts wires]]
    lassign [dict get $parts slowest] delay stage slew length
    puts $file [format "slowest stage %.3f ns at %s, slew %.3f ns, %.0f um to the next pin" $delay $stage $slew $length]
    lassign [dict get $parts longest] length delay from to
    puts $file [format "longest wire %.0f um from %s to %s, %.3f ns; setup or hold time %.3f ns" $length $from $to \
        $delay [dict get $parts margin]]
    puts $file "cause: [dict get $parts causes]"
}
close $file
foreach item $::worst_paths {
    lassign $item check corner title record parts
    set path_delay [expr {$check eq "setup" ? "max" : "min"}]
    set pin [dict get $record end_pin]
    set file [open $output_dir/worst_paths.txt a]
    puts $file "\n==== Timer report, $check at $corner, $title"
    close $file
    report_checks -path_delay $path_delay -scenes $corner -to $pin -format full_clock_expanded \
        -fields {input_pins fanout capacitance slew} -digits 3 >> $output_dir/worst_paths.txt
}

puts "PATH CLASSES DONE: $output_dir"
exit 0
