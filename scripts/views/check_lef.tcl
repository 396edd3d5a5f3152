set_thread_count $::env(THREADS)
set failures 0
proc failed {message} {
    incr ::failures
    puts "FAIL $message"
}

foreach name {DB LEF PIN_TABLE} {
    if {![file readable $::env($name)]} {
        puts "VIEWS LEF FAIL: cannot read $::env($name)"
        exit 1
    }
}
read_db $::env(DB)
read_lef -library $::env(LEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster dpd_top]
if {$master eq "NULL"} {
    puts "VIEWS LEF FAIL: $::env(LEF) holds no macro dpd_top"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# SIZE
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    failed "LEF size [$master getWidth] x [$master getHeight] differs from the die, [$die dx] x [$die dy] (dbu)"
}

# PINS
# Every pin of the database is in the LEF with its direction, use, layer and shape, and the LEF has no other.
proc shapes_of_bterm {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
proc shapes_of_mterm {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

set signal_pins {}
set lef_names [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
set database_names {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend database_names $name
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        failed "pin $name of the database is not in the LEF"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType] && [$bterm getSigType] ni {POWER GROUND}} {
        failed "pin $name is [$mterm getIoType] in the LEF and [$bterm getIoType] in the database"
    }
    if {[$mterm getSigType] ne [$bterm getSigType]} {
        failed "pin $name is [$mterm getSigType] in the LEF and [$bterm getSigType] in the database"
    }
    set shapes [shapes_of_bterm $bterm]
    if {[shapes_of_mterm $mterm] ne $shapes} {
        failed "pin $name has other shapes in the LEF than in the database"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach shape $shapes {
            if {[lindex $shape 0] ne "TopMetal1"} {
                failed "supply pin $name has a shape on [lindex $shape 0]"
            }
        }
        continue
    }
    foreach shape [shapes_of_mterm $mterm] {
        lassign $shape layer x0 y0 x1 y1
        if {$y0 != [$die yMin]} {
            failed "pin $name is not on the south edge (y [expr {double($y0) / $dbu}] um)"
        }
        lappend signal_pins [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $name $layer]
    }
}
foreach name $lef_names {
    if {$name ni $database_names} {
        failed "pin $name of the LEF is not in the database"
    }
}
foreach supply {VDD VSS} {
    if {$supply ni $lef_names} {
        failed "the LEF has no $supply pin"
    }
}

# OBSTRUCTIONS
# Metal1 to Metal5 are blocked over the whole core, no pin of the block is covered on its own layer, and nothing
# is drawn on TopMetal2.
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set edges [list [$core xMin] [$core xMax]]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 > [$core xMin] && $x0 < [$core xMax]} {
            lappend edges $x0
        }
        if {$x1 > [$core xMin] && $x1 < [$core xMax]} {
            lappend edges $x1
        }
    }
    set edges [lsort -integer -unique $edges]
    set gaps 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set reached [$core yMin]
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] > $reached} {
                break
            }
            set reached [expr {max($reached, [lindex $span 1])}]
        }
        if {$reached < [$core yMax]} {
            incr gaps
        }
    }
    if {$gaps > 0} {
        failed "the $layer obstructions leave $gaps strips of the core open"
    }
}
foreach pin $signal_pins {
    lassign $pin x y name layer
    lassign [lindex [shapes_of_mterm [$master findMTerm $name]] 0] layer x0 y0 x1 y1
    if {![dict exists $obstructions $layer]} {
        continue
    }
    foreach box [dict get $obstructions $layer] {
        lassign $box ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
            failed "pin $name is covered by a $layer obstruction"
        }
    }
}
foreach layer [dict keys $obstructions] {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
        failed "the LEF has obstructions on $layer"
    }
}

# PIN ORDER
# The pin table of the integration notes lists the pins west to east, a bus as a range from its westmost bit,
# with the x of its first and last pin. Every row must match the database. Each part has a table of its own,
# whose title starts with PIN_TABLE_TITLE ("South-edge pin order" for dpd_top) followed by ", west to east".
set title [expr {[info exists ::env(PIN_TABLE_TITLE)] ? $::env(PIN_TABLE_TITLE) : "South-edge pin order"}]
set table_file [open $::env(PIN_TABLE)]
set lines [split [read $table_file] \n]
close $table_file
set start -1
set index 0
foreach line $lines {
    if {[string first ".. list-table:: $title, west to east" $line] == 0} {
        set start $index
        break
    }
    incr index
}
if {$start < 0} {
    puts "VIEWS LEF FAIL: $::env(PIN_TABLE) has no table titled $title, west to east"
    exit 1
}
if {![regexp {\((\w+), pin centres at y = ([0-9.]+) um\)} [lindex $lines $start] -> table_layer table_y]} {
    puts "VIEWS LEF FAIL: the pin table's title gives no layer and y: [lindex $lines $start]"
    exit 1
}
set header_rows 0
set rows {}
set cells {}
foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^\s*:header-rows:\s*(\d+)} $line -> header_rows]} {
        continue
    }
    if {[regexp {^   \* - (.*)$} $line -> cell]} {
        if {[llength $cells]} {
            lappend rows $cells
        }
        set cells [list [string trim $cell]]
    } elseif {[regexp {^     - (.*)$} $line -> cell]} {
        lappend cells [string trim $cell]
    } elseif {[string trim $line] eq ""} {
        continue
    } elseif {[regexp {^\S} $line]} {
        break
    } else {
        puts "VIEWS LEF FAIL: unparsed line in the pin table: $line"
        exit 1
    }
}
if {[llength $cells]} {
    lappend rows $cells
}
set rows [lrange $rows $header_rows end]

set table_pins {}
set table_x {}
foreach row $rows {
    lassign $row pins coordinates
    if {[llength $row] != 2} {
        puts "VIEWS LEF FAIL: pin table row with [llength $row] cells: $row"
        exit 1
    }
    set coordinates [string map {, {}} $coordinates]
    if {[regexp {^(\w+)\[(\d+)\] to (\w+)\[(\d+)\]$} $pins -> bus first other last] && $bus eq $other} {
        set step [expr {$last >= $first ? 1 : -1}]
        set names {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend names "$bus\[$bit\]"
        }
    } elseif {[regexp {^[\w\[\]]+$} $pins]} {
        set names [list $pins]
    } else {
        puts "VIEWS LEF FAIL: unparsed pins in the pin table: $pins"
        exit 1
    }
    if {[regexp {^([0-9.]+) to ([0-9.]+)$} $coordinates -> x_first x_last]} {
    } elseif {[regexp {^([0-9.]+)$} $coordinates -> x_first]} {
        set x_last $x_first
    } else {
        puts "VIEWS LEF FAIL: unparsed coordinates in the pin table: $coordinates"
        exit 1
    }
    lappend table_x [list [lindex $names 0] $x_first] [list [lindex $names end] $x_last]
    lappend table_pins {*}$names
}

set signal_pins [lsort -real -index 0 $signal_pins]
set ordered [lmap pin $signal_pins {lindex $pin 2}]
if {$ordered ne $table_pins} {
    foreach database_pin $ordered table_pin $table_pins {
        if {$database_pin ne $table_pin} {
            failed "pin order differs from the table: the database has $database_pin where the table has $table_pin"
            break
        }
    }
}
foreach pin $signal_pins {
    lassign $pin x y name layer
    set position($name) $x
    if {$layer ne $table_layer || abs($y - $table_y) > 0.0005} {
        failed "pin $name is on $layer at y = $y um, and the table gives $table_layer at y = $table_y um"
    }
}
foreach entry $table_x {
    lassign $entry name x
    if {![info exists position($name)]} {
        failed "the table names $name, which is no pin"
    } elseif {abs($position($name) - $x) > 0.0005} {
        failed "pin $name is at x = [format %.3f $position($name)] um, and the table gives $x um"
    }
}

if {$failures > 0} {
    puts "VIEWS LEF FAIL: $failures differences"
    exit 1
}
puts "VIEWS LEF PASS: [llength $signal_pins] signal pins on the south edge in the order of the pin table,\
    [llength [dict keys $obstructions]] obstructed layers, size [expr {double([$die dx]) / $dbu}] x [expr {double([$die dy]) / $dbu}] um"
