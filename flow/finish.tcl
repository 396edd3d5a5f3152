source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage clock_eco
set_layers

# FILL
# Fill cells only. The decap cells break Metal1 spacing (M1.b) beside some
# cells.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach {corner factor} $rc_corner_scale {
    exec python3 $script_dir/scale_spef.py $build_dir/final.spef $build_dir/final_$corner.spef $factor
    read_spef -corner $corner $build_dir/final_$corner.spef
}

# REPORTS
set report_file $build_dir/reports/finish.txt
close [open $report_file w]
proc heading {text} {
    set report [open $::report_file a]
    puts $report "\n==== $text"
    close $report
}
heading "Worst and total negative slack over every corner, extracted parasitics"
report_worst_slack -max >> $report_file
report_tns -max >> $report_file
report_worst_slack -min >> $report_file
report_tns -min >> $report_file
# Sign-off times setup with scan_en and scan_mode low. The flow leaves them
# free, and their own paths are not judged.
heading "Setup over every corner with scan_en and scan_mode low, as sign-off times it"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_worst_slack -max >> $report_file
report_tns -max >> $report_file
unset_case_analysis [get_ports {scan_en scan_mode}]
heading "Setup by path group at slow"
report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $report_file
foreach corner $corners {
    heading "Hold by path group at $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report_file
}
heading "Worst setup path"
report_checks -path_delay max -scenes slow -fields {fanout slew} >> $report_file
heading "Worst hold path"
report_checks -path_delay min -fields {fanout slew} >> $report_file
heading "Antennas"
check_antennas -report_file $build_dir/reports/finish_antennas.txt
report_design_area >> $report_file
report_clock_tree $report_file
