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
    set frame [placement_guide_frame]
    foreach {name patterns box_proc} $placement_guides {
        lassign [$box_proc $frame] x0 y0 x1 y1
        set region [odb::dbRegion_create $block guide_$name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set group [odb::dbGroup_create $region guide_$name]
        set members 0
        set area 0.0
        dict for {inst key} $unit {
            if {$key eq $name} {
                $group addInst $inst
                incr members
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            }
        }
        if {$members == 0} {
            utl::error FLW 16 "placement guide $name matches no cell"
        }
        puts [format "Guide %-8s %6d cells, %8.0f um2 in %.0f %.0f to %.0f %.0f um (%.0f%% full)" $name $members $area \
            $x0 $y0 $x1 $y1 [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
        lappend guide_regions $region $group
    }
}

# GLOBAL PLACEMENT
global_placement -density $place_density -skip_io

foreach {region group} $guide_regions {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

save_stage place
