# Cell density inside each placement guide's region at any stage of the flow.
#
#   env CHECK_DB=DIR/STAGE.odb openroad -no_init -no_splash -exit scripts/guide_density.tcl
#
# flow/place.tcl keeps each guide's region box in the database as a property of the block (guide_NAME, in um)
# after it removes the region itself. For each, this prints the standard-cell area whose cell centre lies in the
# box, as a share of the box's area. GUIDE_BOXES="NAME X0 Y0 X1 Y1 ..." names boxes for a database placed before
# the property was kept. Fails if there is no box.
foreach name {CHECK_DB} {
    if {![info exists ::env($name)]} {
        puts "GUIDE DENSITY FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set boxes {}
foreach property [odb::dbProperty_getProperties $block] {
    if {[string match guide_* [$property getName]]} {
        lappend boxes [string range [$property getName] 6 end] [$property getValue]
    }
}
if {[info exists ::env(GUIDE_BOXES)]} {
    foreach {name x0 y0 x1 y1} $::env(GUIDE_BOXES) {
        lappend boxes $name [list $x0 $y0 $x1 $y1]
    }
}
if {[llength $boxes] == 0} {
    puts "GUIDE DENSITY FAIL: $::env(CHECK_DB) holds no guide box"
    exit 1
}
foreach {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* [$master getName]]
            || [string match *decap* [$master getName]]} {
            continue
        }
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            incr cells
        }
    }
    puts [format "guide %-8s box %.0f %.0f to %.0f %.0f um: %d cells, %.0f um2, %.1f%% of the box" $name $x0 $y0 $x1 $y1 \
        $cells $area [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}
