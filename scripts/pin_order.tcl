# Prints the block's pins west to east with their edge, layer and centre, from a database:
#   openroad -no_init -exit scripts/pin_order.tcl   (DB defaults to build/flow/final.odb)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/final.odb"}]
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach term [$block getBTerms] {
    set sigtype [$term getSigType]
    if {$sigtype eq "POWER" || $sigtype eq "GROUND"} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
            set edge [expr {$y <= [$die yMin] / [$block getDefUnits] + 1.0 ? "south" : "other"}]
            lappend rows [list $x $y [$term getName] [[$box getTechLayer] getName] $edge]
        }
    }
}
foreach row [lsort -real -index 0 $rows] {
    lassign $row x y name layer edge
    puts [format "%-18s %-7s %-6s %9.3f %8.3f" $name $edge $layer $x $y]
}
