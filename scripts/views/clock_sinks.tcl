source /opt/signoff/sdc.tcl

# CLOCK SINKS
# The latency in ns of every clock pin that each clock reaches, as {clock {registers {...} sram {...}}}. The SRAM
# clock pins are kept apart and out of the mean register arrival, as sign-off keeps macros out of its own.
proc clock_sinks {} {
    set sram_masters [lmap cell [get_lib_cells */RM_IHPSG13_*] {get_name $cell}]
    set sinks [dict create]
    dict for {clock pins} [::clock_arrival::latencies] {
        set registers {}
        set sram {}
        dict for {pin corners} $pins {
            set latency [expr {[lindex [dict values $corners] 0] * 1e9}]
            if {[[[$pin instance] cell] name] in $sram_masters} {
                lappend sram $latency
            } else {
                lappend registers $latency
            }
        }
        dict set sinks $clock [dict create registers $registers sram $sram]
    }
    return $sinks
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
