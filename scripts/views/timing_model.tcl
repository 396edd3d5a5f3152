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
write_timing_model -library_name dpd_top_$corner -cell_name dpd_top $views_dir/dpd_top_$corner.lib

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

puts "VIEWS PASS ($corner): model and chip SDC checked against the layout"
