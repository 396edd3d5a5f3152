source [file join [file dirname [info script]] .. .. flow settings.tcl]

set views_dir $::env(VIEWS_DIR)
read_db $build_dir/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}
proc rect {box} {
    return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# NETLISTS
write_verilog -remove_cells $fill_cells $views_dir/dpd_top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/dpd_top_pg.v

# ANTENNA AREAS OF THE CELLS
# The chip's antenna check sees the gates and diffusions that a pin reaches inside the block only if the LEF
# gives them, so they are summed from the cell LEF for every signal pin.
set gate_area [dict create]
set diff_area [dict create]
# A pin that names its area on two layers means the same gate twice, so the larger value is kept.
proc note_area {table key area} {
    upvar #0 $table areas
    if {[dict exists $areas $key]} {
        set area [expr {max([dict get $areas $key], $area)}]
    }
    dict set areas $key $area
}
set cell_lef [open $platform_dir/lef/sg13g2_stdcell.lef]
while {[gets $cell_lef line] >= 0} {
    regexp {^MACRO\s+(\S+)} $line -> macro
    regexp {^\s+PIN\s+(\S+)} $line -> pin
    if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
        note_area gate_area $macro/$pin $area
    } elseif {[regexp {ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} {
        note_area diff_area $macro/$pin $area
    }
}
close $cell_lef

proc pin_areas {bterm} {
    set gate 0.0
    set diff 0.0
    foreach iterm [[$bterm getNet] getITerms] {
        set mterm [$iterm getMTerm]
        set key [[$mterm getMaster] getName]/[$mterm getName]
        if {[dict exists $::gate_area $key]} {
            set gate [expr {$gate + [dict get $::gate_area $key]}]
        }
        if {[dict exists $::diff_area $key]} {
            set diff [expr {$diff + [dict get $::diff_area $key]}]
        }
    }
    return [list $gate $diff]
}

# LEF ABSTRACT
set lef [open $views_dir/dpd_top.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO dpd_top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN dpd_top 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $bterm
    } else {
        lappend signal_pins $bterm
    }
}
set signal_pins [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $signal_pins]

foreach bterm $signal_pins {
    set name [$bterm getName]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE [$bterm getSigType] ;"
    lassign [pin_areas $bterm] gate diff
    if {$diff > 0} {
        puts $lef "    ANTENNADIFFAREA [format %.4f $diff] ;"
    }
    if {$gate > 0} {
        puts $lef "    ANTENNAMODEL OXIDE1 ;"
        puts $lef "    ANTENNAGATEAREA [format %.4f $gate] ;"
    }
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        [rect $box]"
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}

foreach bterm $supply_pins {
    set name [$bterm getName]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE [$bterm getSigType] ;"
    puts $lef "    PORT"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        [rect $box]"
        }
    }
    puts $lef "    END"
    puts $lef "  END $name"
}

# OBSTRUCTIONS
# Metal1 to Metal5 are blocked over the whole outline, with a notch around each pin on its own layer so that the
# chip's router can reach it. TopMetal1 is blocked between the supply straps, and TopMetal2 is left to the chip.
set pin_boxes [dict create]
foreach bterm $signal_pins {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

puts $lef "  OBS"
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $lef "    LAYER $layer_name ;"
    if {![dict exists $pin_boxes $layer_name]} {
        puts $lef "      RECT 0.000 0.000 [um [$die dx]] [um [$die dy]] ;"
        continue
    }
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set notch_top 0
    foreach box [dict get $pin_boxes $layer_name] {
        set notch_top [expr {max($notch_top, [lindex $box 3] + $spacing)}]
    }
    puts $lef "      RECT 0.000 [um $notch_top] [um [$die dx]] [um [$die dy]] ;"
    set x 0
    foreach box [lsort -integer -index 0 [dict get $pin_boxes $layer_name]] {
        set notch_left [expr {[lindex $box 0] - $spacing}]
        if {$notch_left > $x} {
            puts $lef "      RECT [um $x] 0.000 [um $notch_left] [um $notch_top] ;"
        }
        set x [expr {[lindex $box 2] + $spacing}]
    }
    if {$x < [$die dx]} {
        puts $lef "      RECT [um $x] 0.000 [um [$die dx]] [um $notch_top] ;"
    }
}

set strap_layer [$tech findLayer $supply_layer]
set strap_spacing [$strap_layer getSpacing]
set straps {}
foreach bterm $supply_pins {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_layer} {
                error "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName], not $supply_layer"
            }
            lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
}
puts $lef "    LAYER $supply_layer ;"
set strap_bottom [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 2}]]
set strap_top [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 3}]]
if {$strap_bottom - $strap_spacing > 0} {
    puts $lef "      RECT 0.000 0.000 [um [$die dx]] [um [expr {$strap_bottom - $strap_spacing}]] ;"
}
if {$strap_top + $strap_spacing < [$die dy]} {
    puts $lef "      RECT 0.000 [um [expr {$strap_top + $strap_spacing}]] [um [$die dx]] [um [$die dy]] ;"
}
set x 0
foreach strap [lsort -integer -index 0 $straps] {
    set gap_right [expr {[lindex $strap 0] - $strap_spacing}]
    if {$gap_right > $x} {
        puts $lef "      RECT [um $x] 0.000 [um $gap_right] [um [$die dy]] ;"
    }
    set x [expr {[lindex $strap 1] + $strap_spacing}]
}
if {$x < [$die dx]} {
    puts $lef "      RECT [um $x] 0.000 [um [$die dx]] [um [$die dy]] ;"
}
puts $lef "  END"
puts $lef "END dpd_top\n\nEND LIBRARY"
close $lef

# PIN ORDER
set rows {}
foreach bterm $signal_pins {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend rows [list [$bterm getName] [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
}
set order [open $views_dir/dpd_top_pins.txt w]
puts $order [format "%-18s %-7s %10s %8s" pin layer x y]
foreach row [lsort -real -index 2 $rows] {
    puts $order [format "%-18s %-7s %10.3f %8.3f" {*}$row]
}
close $order
puts "[llength $signal_pins] signal pins and [llength $straps] supply straps written to $views_dir"
