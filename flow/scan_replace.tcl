source [file join [file dirname [info script]] settings.tcl]

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_dont_use $dont_use_cells

# ABC BUFFERS
remove_buffers

# SCAN FLOPS
# Swapped before the power grid exists, since scan_replace fails on IHP once
# the grid is built. The chains are stitched after global placement.
set_dft_config -max_chains $scan_chain_count -clock_mixing no_mix
scan_replace

# TIE CELLS
# Every constant input gets its own tie cell. They are added here so that the
# core is sized with them.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# AREA BY MODULE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set path [split [string map {\\ {}} [$inst getName]] /.]
    set module [expr {[llength $path] > 1 ? [lindex $path 0] : "(unnamed)"}]
    if {![info exists cells($module)]} {
        set cells($module) 0
        set area($module) 0.0
    }
    incr cells($module)
    set area($module) [expr {$area($module) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
file mkdir $build_dir/reports
set report [open $build_dir/reports/module_area.txt w]
puts $report [format "%-24s %8s %12s" module cells area_um2]
foreach module [lsort [array names cells]] {
    puts $report [format "%-24s %8d %12.1f" $module $cells($module) $area($module)]
}
close $report

save_stage scan_replace
