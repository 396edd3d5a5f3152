sta::set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set template $::env(TEMPLATE)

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

sta::redirect_string_begin
read_spef $views_dir/dpd_top_$corner.spef
set log [sta::redirect_string_end]
puts -nonewline $log
if {[regexp -line {^Warning.*$} $log warning]} {
    fail "reading the SPEF: $warning"
}

# CONSTRAINTS
# The template's port budgets wait for the arrivals measured here. A budget moves no clock edge, so the template
# is read with every arrival at zero.
set clocks {core_clk hclk}
set dpd_top_corner $corner
set register_arrival [dict create $corner [concat {*}[lmap clock $clocks {list $clock 0.0}]]]
sta::redirect_string_begin
read_sdc $template
set log [sta::redirect_string_end]
puts -nonewline $log
set warnings [regexp -all -inline -line {^Warning.*$} $log]
if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings while reading $template:\n[join $warnings \n]"
}
set defined [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$defined ne [lsort $clocks]} {
    fail "$template creates the clocks $defined, and the arrivals are measured for $clocks"
}

# CLOCK REPORT
source [file join [file dirname [info script]] clock_sinks.tcl]
set sinks [clock_sinks]
foreach clock $clocks {
    if {![dict exists $sinks $clock] || ![llength [dict get $sinks $clock registers]]} {
        fail "$clock reaches no register through a propagated tree"
    }
}

set report [open $::env(OUT) w]
puts $report [format "%-9s %-6s %-9s %6s %7s %7s %7s %7s" clock corner sinks count min mean max spread]
foreach clock $clocks {
    foreach {label group} {registers registers "SRAM pins" sram} {
        set values [dict get $sinks $clock $group]
        if {![llength $values]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $report [format "%-9s %-6s %-9s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner $label [llength $values] \
            $low [mean $values] $high [expr {$high - $low}]]
    }
}
foreach clock $clocks {
    sta::redirect_string_begin
    report_net -digits 4 $clock
    regexp {Total capacitance: \S+-(\S+)} [sta::redirect_string_end] -> capacitance
    puts $report [format "%-9s clock pin capacitance %s pF" $clock $capacitance]
}
close $report
puts "clock arrivals at $corner written to $::env(OUT)"
