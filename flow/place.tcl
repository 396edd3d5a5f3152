source [file join [file dirname [info script]] settings.tcl]

load_stage pdn

# PLACEMENT GUIDES
# Each guide holds a unit in a region during global placement. A cell belongs to a guide's unit if its name
# matches one of the guide's patterns; a cell without a unit's name (synthesis flattens the engine, so most of its
# logic is unnamed) takes the unit that most of its neighbours on nets of up to guide_net_pins pins have, over a few
# rounds, and a named cell of any other unit votes for none. The placer keeps other cells out of the regions, so
# each region holds its whole unit. The regions are removed after global placement, because repair buffers join
# no group and detailed placement then fails on them (DPL-0036).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set guide_regions {}
set guide_boxes [dict create]
proc guide_unit_of_name {plain} {
    foreach {name patterns box_proc} $::placement_guides {
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                return $name
            }
        }
    }
    if {[string match _* $plain]} {
        return ""
    }
    return free
}
if {[llength $placement_guides] > 0} {
    set unit [dict create]
    set pending {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set key [guide_unit_of_name [string map {\\ {}} [$inst getName]]]
        if {$key eq ""} {
            lappend pending $inst
        } else {
            dict set unit $inst $key
        }
    }
    for {set round 0} {$round < 8 && [llength $pending] > 0} {incr round} {
        set found [dict create]
        foreach inst $pending {
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                set pins [$net getITerms]
                if {[llength $pins] > $guide_net_pins} {
                    continue
                }
                foreach other $pins {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [dict exists $unit $neighbour]} {
                        dict incr votes [dict get $unit $neighbour]
                    }
                }
            }
            if {[dict size $votes] > 0} {
                set best ""
                set most 0
                foreach key [lsort [dict keys $votes]] {
                    if {[dict get $votes $key] > $most} {
                        set best $key
                        set most [dict get $votes $key]
                    }
                }
                dict set found $inst $best
            }
        }
        if {[dict size $found] == 0} {
            break
        }
        set unit [dict merge $unit $found]
        set pending [lmap inst $pending {expr {[dict exists $found $inst] ? [continue] : $inst}}]
    }
    # Each guide's procedure gets the frame and its unit's cell area in um2, so that a region can be sized to a
    # fill
    set frame [placement_guide_frame]
    foreach {name patterns box_proc} $placement_guides {
        set members 0
        set area 0.0
        dict for {inst key} $unit {
            if {$key eq $name} {
                incr members
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            }
        }
        if {$members == 0} {
            utl::error FLW 16 "placement guide $name matches no cell"
        }
        lassign [$box_proc $frame $area] x0 y0 x1 y1
        set region [odb::dbRegion_create $block guide_$name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set group [odb::dbGroup_create $region guide_$name]
        dict for {inst key} $unit {
            if {$key eq $name} {
                $group addInst $inst
            }
        }
        puts [format "Guide %-8s %6d cells, %8.0f um2 in %.0f %.0f to %.0f %.0f um (%.0f%% full)" $name $members $area \
            $x0 $y0 $x1 $y1 [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
        lappend guide_regions $region $group
        # The region's box stays in the database as a property of the block, so that a later stage's density in it
        # can be measured (scripts/guide_density.tcl)
        odb::dbStringProperty_create $block guide_$name [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
        dict set guide_boxes $name [list $x0 $y0 $x1 $y1]
    }
}

# GLOBAL PLACEMENT
# With place_route_fill set, the placement session gets the routing layers and adjustments of its own, so that
# the routability mode sees an edge at that share of the router's capacity as full: each layer keeps
# place_route_fill of the tracks that the router's adjustment leaves it. The placer's -skip_io mode turns the
# timing- and routability-driven modes off, so place_skip_io is 0 wherever place_args asks for them.
if {$place_route_fill ne ""} {
    set_layers
    foreach {layer adjustment} $route_adjustments {
        set placement_adjustment [expr {1.0 - $place_route_fill * (1.0 - $adjustment)}]
        puts [format "Placement adjustment of %s: %.2f (router's %.2f)" $layer $placement_adjustment $adjustment]
        set_global_routing_layer_adjustment $layer $placement_adjustment
    }
}
set place_mode_args $place_args
if {$place_skip_io} {
    lappend place_mode_args -skip_io
}
# The cell area at the start of placement stays in the database, since the timing-driven mode keeps the cells
# that its resizer changes: the floorplan check holds the starting utilization to it.
set start_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set start_cell_area [expr {$start_cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
odb::dbDoubleProperty_create $block start_cell_area $start_cell_area

# A configuration may fix some cells in place for global placement (before_global_placement, given the guides'
# boxes) and free them after it (after_global_placement), before detailed placement legalizes them.
if {[info procs before_global_placement] ne ""} {
    before_global_placement $guide_boxes
}
utl::teeStringBegin
global_placement -density $place_density {*}$place_mode_args
set place_log [utl::teeStringEnd]
if {[info procs after_global_placement] ne ""} {
    after_global_placement
}

# A placement that did not converge is stopped here, before repair: the last overflow that the placer printed
# must be at most place_overflow_limit, and the placer must not have hit its iteration limit.
# With regions the placer prints a line for each region at an iteration: the largest of the last iteration's
# counts.
set overflow ""
set last_iteration -1
foreach line [split $place_log \n] {
    if {[regexp {^\s*(\d+)\s+\|\s+([0-9.]+)\s+\|\s+[0-9.e+-]+\s+\|} $line -> iteration value]} {
        if {$iteration != $last_iteration || $overflow eq ""} {
            set overflow $value
            set last_iteration $iteration
        } else {
            set overflow [expr {max($overflow, $value)}]
        }
    }
}
if {$overflow eq ""} {
    utl::error FLW 17 "global placement printed no overflow"
}
if {[string match *GPL-1010* $place_log] || $overflow > $place_overflow_limit} {
    utl::error FLW 18 "global placement ended at an overflow of $overflow (limit $place_overflow_limit)"
}
puts "Global placement ended at an overflow of $overflow"

foreach {region group} $guide_regions {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

save_stage place
