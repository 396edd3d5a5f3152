# Congestion of the global route on Metal2 to Metal4, as CSV maps and a summary over the solver band.
#
#   env DPD_CONFIG=... DPD_CORE_PERIOD=... FLOW_BUILD=DIR SDC=FILE THREADS=N CHECK_DB=DIR/cts.odb OUT=DIR \
#       openroad -no_init -no_splash -exit scripts/congestion_map.tcl
#   python3 scripts/congestion_map.py DIR
#
# The global router's usage is not kept in the database, so the cts database is routed again here with the flow's
# layers and adjustments (the groute stage's first route, before its repairs). The router's heatmap is not filled
# without the GUI, so this writes the route's segments (OUT/segments.txt), the gcell grid and the solver band
# (OUT/grid.txt, in um), and scripts/congestion_map.py makes the maps from them.

source [file join [file dirname [info script]] .. flow settings.tcl]
foreach name {CHECK_DB OUT} {
    if {![info exists ::env($name)]} {
        error "congestion_map.tcl: $name is not set"
    }
}
read_db $::env(CHECK_DB)
read_libraries
read_constraints
set_parasitics
set_layers
set ::clock_tree_built 1
set_route_adjustments
global_route -allow_congestion
file mkdir $::env(OUT)
grt::write_segments $::env(OUT)/segments.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [find_macros]
set band_y0 [expr {[[[dict get $macros table0] getBBox] yMax] / double($dbu) + $macro_halo}]
set band_y1 1e12
foreach role {gram capture_x capture_y} {
    set band_y1 [expr {min($band_y1, [[[dict get $macros $role] getBBox] yMin] / double($dbu) - $macro_halo)}]
}

# GCELL GRID AND BAND
set grid [$block getGCellGrid]
set die [$block getDieArea]
set handle [open $::env(OUT)/grid.txt w]
puts $handle "dbu $dbu"
puts $handle "x [lmap value [concat [$grid getGridX] [$die xMax]] {expr {$value / double($dbu)}}]"
puts $handle "y [lmap value [concat [$grid getGridY] [$die yMax]] {expr {$value / double($dbu)}}]"
puts $handle "band $band_y0 $band_y1"
puts $handle "adjustments $route_adjustments"
puts $handle "source $::env(CHECK_DB)"
close $handle
