sta::set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set chip_sdc $::env(CHIP_SDC)

proc fail {message} {
    puts "VIEWS FAIL ($::corner): $message"
    exit 1
}

# DESIGN
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $views_dir/dpd_top.v
link_design dpd_top

# PARASITICS
# Drivers without a load (unread inputs, unused SRAM outputs) have no extracted network. Any other driver must
# be annotated, or the model would carry estimated wires.
sta::redirect_string_begin
read_spef $views_dir/dpd_top_$corner.spef
set log [sta::redirect_string_end]
puts -nonewline $log
if {[regexp -line {^Warning.*$} $log warning]} {
    fail "reading the SPEF: $warning"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $log -> count names partial]} {
    fail "the parasitic annotation report was not read:\n$log"
}
if {$partial > 0} {
    fail "$partial drivers are partly annotated"
}
set loaded 0
foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        puts "unannotated: $name"
        incr loaded
    }
}
if {$loaded > 0} {
    fail "$loaded drivers with loads have no extracted parasitics"
}
puts "$count drivers without a load are not annotated, every other one is"

# CONSTRAINTS
# A chip SDC that names an object which is not in the netlist would time less than it claims.
set dpd_top_corner $corner
sta::redirect_string_begin
read_sdc $chip_sdc
set log [sta::redirect_string_end]
puts -nonewline $log
set warnings [regexp -all -inline -line {^Warning.*$} $log]
if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings while reading $chip_sdc:\n[join $warnings \n]"
}

# TIMING MODEL
# The model is written before anything else is timed. After a full timing update, write_timing_model keeps the
# SDC's 20 fF on each output under the loads of its own tables, and every clock-to-output came out 0.1 ns long at
# the slow corner.
write_timing_model -library_name dpd_top_$corner -cell_name dpd_top $::env(NOMINAL_MODEL)

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [sta::redirect_string_end]
if {[string trim $log] ne ""} {
    fail "check_setup with $chip_sdc:\n$log"
}

# CLOCK ARRIVAL
# The figures of the chip SDC are rounded to 1 ps, so a larger difference means the file was not written from
# this layout.
source [file join [file dirname [info script]] clock_sinks.tcl]
set sinks [clock_sinks]
set stale {}
dict for {clock expected} [dict get $register_arrival $corner] {
    if {![dict exists $sinks $clock] || ![llength [dict get $sinks $clock registers]]} {
        lappend stale "$clock reaches no register through a propagated tree"
        continue
    }
    set measured [mean [dict get $sinks $clock registers]]
    if {abs($measured - $expected) > 0.001} {
        lappend stale [format "mean arrival of %s is %.4f ns, and %s gives %.3f ns" $clock $measured $chip_sdc $expected]
    }
}
if {[llength $stale] > 0} {
    fail [join $stale "\n"]
}

# ARC FIGURES
# write_timing_model ignores every set_timing_derate and gives each output one clock-to-output arc, from its
# longest path. The flat block is therefore timed here with the SDC's derates and without them, and model_ocv.py
# derates each arc of the model by the difference and adds the shortest clock-to-output. Each input is launched
# by one clock at a time with no exception from its port, as write_timing_model times it, so that the recovery
# arcs of core_rst_n and hresetn are measured against their clock as well.
set data_inputs [all_inputs -no_clocks]
foreach port $data_inputs {
    unset_path_exceptions -from $port
}

proc input_figures {clock} {
    set figures [dict create]
    foreach other [all_clocks] {
        unset_input_delay -clock $other $::data_inputs
    }
    set_input_delay 0 -clock $clock $::data_inputs
    foreach port $::data_inputs {
        foreach {side check} {max setup min hold} {
            foreach edge {rise fall} {
                foreach path [find_timing_paths -${edge}_from $port -to $clock -path_delay $side -group_path_count 1 \
                                  -endpoint_path_count 1] {
                    set key [list input [get_full_name $port] [get_name $clock] $check $edge]
                    set slack [get_property $path slack]
                    if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
                        dict set figures $key $slack
                    }
                }
            }
        }
    }
    return $figures
}

proc output_figures {} {
    set figures [dict create]
    foreach port [all_outputs] {
        foreach side {max min} {
            foreach edge {rise fall} {
                foreach path [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                    set launch [get_property $path startpoint_clock]
                    if {$launch eq "NULL"} {
                        continue
                    }
                    set arrival [get_property [lindex [get_property $path points] end] arrival]
                    dict set figures [list output [get_full_name $port] [get_name $launch] $side $edge] $arrival
                }
            }
        }
    }
    return $figures
}

# Least and greatest insertion delay of each clock edge, as the model's clock tree paths give them
proc clock_figures {} {
    set figures [dict create]
    foreach clock [all_clocks] {
        set port [get_full_name [get_property $clock sources]]
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -digits 5
        set report [sta::redirect_string_end]
        set edge ""
        foreach line [split $report \n] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
                continue
            }
            if {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> least greatest] && $edge ne ""} {
                dict set figures [list clock $port [get_name $clock] min $edge] $least
                dict set figures [list clock $port [get_name $clock] max $edge] $greatest
                set edge ""
            }
        }
        foreach side {min max} {
            foreach edge {rise fall} {
                if {![dict exists $figures [list clock $port [get_name $clock] $side $edge]]} {
                    fail "report_clock_latency gives no $side $edge latency of [get_name $clock]:\n$report"
                }
            }
        }
    }
    return $figures
}

proc figures {} {
    set figures [dict merge [output_figures] [clock_figures]]
    foreach clock [all_clocks] {
        set figures [dict merge $figures [input_figures $clock]]
    }
    return $figures
}

set derated [figures]
unset_timing_derate
set nominal [figures]

if {[lsort [dict keys $nominal]] ne [lsort [dict keys $derated]]} {
    fail "timing with and without the derates reaches different arcs"
}
set file [open $::env(ARC_FIGURES) w]
dict for {key value} $nominal {
    puts $file [format "%s %.5f %.5f" [join $key] $value [dict get $derated $key]]
}
close $file
puts "[dict size $nominal] arc figures written to $::env(ARC_FIGURES)"

puts "VIEWS PASS ($corner): model and chip SDC checked against the layout"
