source [file join [file dirname [info script]] settings.tcl]

load_stage scan_stitch

# DESIGN CHECKS
check_macros
check_constraints

# PORT BUFFERS
# buffer_ports skips an input under case analysis, and scan_en and scan_mode
# switch in shift mode.
test_controls_free
buffer_ports -inputs -outputs
test_controls_low

# SRAM OUTPUT BUFFERS
# An SRAM data output may drive 64 fF, and its logic sits across the channel or
# the row, so each output drives only a buffer below its pin.
set block [ord::get_db_block]
set sram_buffers 0
set moved_registers 0
set row_height [row_height_um]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 0} {
            continue
        }
        lassign [sram_output_buffer_site $iterm] x y
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        set buffer [buffer_loads $net $loads $sram_output_buffer sram_output_[incr sram_buffers] $x $y]

        # A read-back register sits beside its buffer, because the read has
        # only about 0.5 ns for wire and skew after the SRAM's clock-to-output.
        if {[llength $loads] == 1 && [string match $sram_readback_registers [[[lindex $loads 0] getInst] getName]]} {
            set register [[lindex $loads 0] getInst]
            $register setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] \
                [expr {round(($y - 2 * $row_height) * [$block getDbUnitsPerMicron])}]
            incr moved_registers
        }
    }
}
puts "Inserted $sram_buffers buffers at SRAM outputs and placed $moved_registers read-back registers beside them"

# ELECTRICAL RULES
strengthen_long_net_drivers
set_repair_limits
estimate_parasitics -placement
repair_electrical
detailed_placement

# SETUP
estimate_parasitics -placement
repair_setup -repair_tns 100
detailed_placement
check_placement -verbose

# Supplies are checked on legal rows, with the new buffers connected.
global_connect
check_supplies
check_macros

# TIMING REPORT
# Setup at the slow corner, from ideal clocks
estimate_parasitics -placement
set report_file $build_dir/reports/repair_timing.txt
proc heading {text} {
    set report [open $::report_file a]
    puts $report "\n==== $text"
    close $report
}
close [open $report_file w]

heading "Worst and total negative slack"
report_worst_slack -max >> $report_file
report_tns -max >> $report_file
report_worst_slack -min >> $report_file
heading "Path groups"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report_file
heading "Worst path of each group"
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} >> $report_file
heading "Register file"
report_checks -path_delay max -scenes slow -path_group regfile -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -scenes slow -path_group regfile -fields {fanout slew} >> $report_file

foreach {role inst} [find_macros] {
    heading "SRAM read path of $role ([$inst getName])"
    set outputs [get_pins [$inst getName]/*_DOUT*]
    report_checks -path_delay max -scenes slow -through $outputs -fields {fanout slew} >> $report_file
}

# Nets that cross the table strip pass the channel or the gap between the tables.
set strip [[dict get [find_macros] table0] getBBox]
set crossing 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set south [expr {[llength [$net getBTerms]] > 0}]
    set north 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$box yMax] <= [$strip yMin]} {
            set south 1
        } elseif {[$box yMin] >= [$strip yMax]} {
            set north 1
        }
    }
    incr crossing [expr {$south && $north}]
}
heading "Nets through the table strip: $crossing"
report_design_area >> $report_file

save_stage repair
