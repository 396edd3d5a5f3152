source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

set failures 0
proc verdict {passed item detail} {
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

# UTILIZATION AND SHAPE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
# flow/place.tcl keeps the cell area at the start of placement, before the timing-driven mode's resizing
set start_property [odb::dbDoubleProperty_find $block start_cell_area]
set after_placement [expr {[info exists ::env(AFTER_PLACEMENT)] && $::env(AFTER_PLACEMENT)}]
if {$start_property ne "NULL" && !$after_placement} {
    puts [format "NOTE utilization: cell area %.0f um2 at the start of placement (%.0f um2 in %s)" \
        [$start_property getValue] $cell_area [file tail $database]]
    set cell_area [$start_property getValue]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
# The target holds at the start of placement. A later database carries repair
# buffers, the clock tree and fill, so there it is only reported.
if {[info exists ::env(AFTER_PLACEMENT)] && $::env(AFTER_PLACEMENT)} {
    puts [format "NOTE utilization: %.2f%% after placement, not judged here; check-floorplan judges it on place.odb" \
        [expr {100 * $utilization}]]
} else {
    verdict [expr {abs($utilization - $core_utilization) <= 0.01}] utilization \
        [format "%.2f%% of %.0f x %.0f um, target %.0f%% +-1" [expr {100 * $utilization}] \
        $core_width $core_height [expr {100 * $core_utilization}]]
}
set aspect [expr {$core_width / $core_height}]
verdict [expr {$aspect >= 1.8 && $aspect <= 2.2}] aspect [format "%.2f:1, long edge south" $aspect]

# MACROS
if {[catch {find_macros} macros]} {
    verdict 0 macros $macros
    set macros [dict create]
}
foreach {role inst} $macros {
    set master [$inst getMaster]
    set south 1
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape yMin] != 0} {
                    set south 0
                }
            }
        }
    }
    set facing [expr {[$inst getOrient] eq "R0" && $south}]
    verdict $facing "macro $role" "[$inst getName] in [$inst getOrient], signal pins [expr {$facing ? "facing south" : "not facing south"}]"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "macro $role fixed" [$inst getPlacementStatus]
    set box($role) [$inst getBBox]
}

proc near {value target} { return [expr {abs($value - $target) <= 0.5}] }

if {[dict size $macros] == 6} {
    set row_y [$box(table0) yMin]
    verdict [expr {[$box(table1) yMin] == $row_y && [$box(table2) yMin] == $row_y && $row_y > [$core yMin]}] \
        "table strip" [format "tables at y = %.2f um, above the south band" [um $row_y]]
    verdict [expr {[$box(table0) xMin] == [$core xMin] && [$box(table2) xMax] == [$core xMax]}] \
        "table edges" "table0 on the west edge, table2 on the east edge"
    set gap [um [expr {[$box(table1) xMin] - [$box(table0) xMax]}]]
    set channel [um [expr {[$box(table2) xMin] - [$box(table1) xMax]}]]
    foreach library [[ord::get_db] getLibs] {
        set site [$library findSite $site_name]
        if {$site ne "NULL"} {
            break
        }
    }
    lassign [table_row_openings $core_width [um [$box(table0) getDX]] [um [$site getWidth]]] planned_gap planned_channel
    verdict [expr {[near $gap $planned_gap] && [near $channel $planned_channel]}] "table spacing" \
        [format "gap %.2f um, channel %.2f um (planned %.2f and %.2f)" $gap $channel $planned_gap $planned_channel]
    set north_top 1
    foreach role {gram capture_x capture_y} {
        if {[$box($role) yMax] != [$core yMax]} {
            set north_top 0
        }
    }
    verdict [expr {$north_top && [$box(gram) xMin] == [$core xMin] && \
        [$box(gram) xMax] < [$box(capture_x) xMin] && [$box(capture_x) xMax] < [$box(capture_y) xMin]}] \
        "north strip" "gram, capture_x and capture_y west to east on the north edge"
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
foreach {role inst} $macros {
    set keepout [$inst getHalo]
    if {$keepout eq "NULL"} {
        verdict 0 "halo $role" "none"
        continue
    }
    set passed [expr {min([$keepout xMin], [$keepout yMin], [$keepout xMax], [$keepout yMax]) >= $halo}]
    set x0 [expr {[$box($role) xMin] - [$keepout xMin]}]
    set y0 [expr {[$box($role) yMin] - [$keepout yMin]}]
    set x1 [expr {[$box($role) xMax] + [$keepout xMax]}]
    set y1 [expr {[$box($role) yMax] + [$keepout yMax]}]
    set rows 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            incr rows
        }
    }
    verdict [expr {$passed && $rows == 0}] "halo $role" \
        [format "%.1f %.1f %.1f %.1f um, %d rows inside" [um [$keepout xMin]] [um [$keepout yMin]] \
        [um [$keepout xMax]] [um [$keepout yMax]] $rows]
}

if {[dict size $macros] == 6} {
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMin] >= [$box(table1) xMax] && [$area xMax] <= [$box(table2) xMin] &&
            [$area yMin] < [$box(table2) yMin] && [$area yMax] > [$box(table2) yMax]} {
            set covered 1
        }
    }
    verdict $covered "channel blockage" "soft blockage over the channel and both mouths"
}

# PINS
set expected {}
foreach {group names} $pin_groups {
    lappend expected {*}[ports_in_order $names]
}
set found {}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    set on_edge [expr {[llength $bpins] == 1}]
    foreach bpin $bpins {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getName] ni {Metal2 Metal3} || [$pin_box yMin] != [$die yMin]
                || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                set on_edge 0
            }
            lappend found [list [$pin_box xMin] [$bterm getName]]
        }
    }
    if {!$on_edge} {
        lappend misplaced [$bterm getName]
    }
}
verdict [expr {[llength $misplaced] == 0}] "pin edge" \
    "[expr {[llength $expected] - [llength $misplaced]}] of [llength $expected] signal pins on the south edge on Metal2 or Metal3 [lrange $misplaced 0 4]"
set order {}
foreach item [lsort -integer -index 0 $found] {
    lappend order [lindex $item 1]
}
verdict [expr {$order eq $expected}] "pin order" "west to east as planned"
if {[dict size $macros] == 6} {
    set inside 1
    foreach name {core_clk core_rst_n} {
        set pin_box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        if {[$pin_box xMin] < [$box(table1) xMax] || [$pin_box xMax] > [$box(table2) xMin]} {
            set inside 0
        }
    }
    verdict $inside "channel mouth" "core_clk and core_rst_n under the channel"
}

# LAYERS
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
verdict [expr {$highest eq $top_signal_layer && [$block getMaxRoutingLayer] == $top_level &&
    [$block getMinRoutingLayer] >= 1}] "routing layers" \
    "signals on [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

set top_shapes 0
set supply_pins_ok 1
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire_box [$swire getWires] {
            set layer [$wire_box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && [$layer getName] ne $supply_layer} {
                incr top_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND} && $layer ne $supply_layer} {
                set supply_pins_ok 0
            }
        }
    }
}
verdict [expr {$top_shapes == 0}] "top layers" "$top_shapes supply shapes above $top_signal_layer other than $supply_layer"
verdict $supply_pins_ok "supply pins" "VDD and VSS pins on $supply_layer"

if {$failures > 0} {
    puts "Floorplan check: $failures failures on $database"
    exit 1
}
puts "Floorplan check: all passed on $database"
