source [file join [file dirname [info script]] settings.tcl]

load_stage scan_stitch

# DESIGN CHECKS
check_macros
check_constraints

# ELECTRICAL RULES
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Supplies are checked on legal rows, with the new buffers connected.
global_connect
check_supplies
check_macros

# TIMING REPORT
estimate_parasitics -placement
set report_file $build_dir/reports/repair_timing.txt
set report [open $report_file w]
close $report
report_worst_slack -max > $report_file
report_tns -max >> $report_file
report_worst_slack -min >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report_file
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay max -scenes slow -path_group regfile -fields {fanout slew} >> $report_file

# SRAM read paths, from each macro's clock through its data outputs
foreach {role inst} [find_macros] {
    set outputs [get_pins -quiet [$inst getName]/*_DOUT*]
    puts "SRAM $role ([$inst getName]):"
    report_checks -path_delay max -scenes slow -through $outputs -format end -group_path_count 1 >> $report_file
    report_checks -path_delay max -scenes slow -through $outputs >> $report_file
}
report_design_area >> $report_file

save_stage repair
