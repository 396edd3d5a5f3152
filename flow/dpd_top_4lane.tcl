# Settings of the derivative dpd_top_4lane (four lanes, core_clk at 8.695 ns), read at the end of settings.tcl.
# Everything not set here is dpd_top's.

# The project's own checks write their reports beside dpd_top's
set checks_dir [file join $build_dir .. checks_4lane]

# FLOORPLAN
# The outline frozen with the RTL (runs/four_lane.rst, RTL freeze): the core was sized there from the netlist at
# 52% starting utilization and about 2:1, and now keeps its 312 rows and 2,357.76 um, so that a later change of
# the netlist moves the utilization (the floorplan check allows 51 to 53%) and not the die.
set core_sizing outline
set core_rows 312
set core_width 2357.76
# Nets that cross the table row in the gap and in the channel of release 1.2's routed layout, counted by
# scripts/table_row_crossings.py on its final DEF (134 in the gap, 198 in the channel, 6 in the die margins). The
# crossing nets carry the transmit path's table loads, captures and control between the south band and the solver
# band, which the lane count does not change, so the row's spare width is shared in that proportion.
set gap_crossings 134
set channel_crossings 198

# CLOCK TREE
# Each SRAM clock pin gets a leaf buffer of its own beside the macro. In release 1.2 the worst clock-pin slew
# (134 ps against 150 at typical) was at tap0 registers whose leaf parent also drove table0's clock pins about
# 400 um away.
set sram_clock_leaves own
# The gated branches are balanced after the tree (flow/cts.tcl): the first pass's core_clk spread was 0.760 ns at
# slow on the final layout (plan 0.5), from the capture unit's registers (latest) to register-file words (earliest)
set balance_gated_branches 1

# PLACEMENT
# The first full pass placed the band freely at the placer's target of 0.60: the register file stood as one block
# at about 60% west of the band's middle, all four lanes east of it, and its route did not converge over the
# register file (runs/four_lane.rst). The target stays at 0.60, since the south band's densest column is sized at
# 65%; the register file alone is spread by a region (below). Padding is no way to spread it: instance padding
# (set_placement_padding -instances) left global placement unchanged, cell for cell (runs/four_lane.rst, Closure).
# The placer also sees the router's congestion: the placement session gets the routing layers, with adjustments
# under which 80% of the router's capacity on each layer reads as full, and the routability mode; the
# timing-driven mode serves the operand paths. Both modes need place_skip_io 0.
set place_args {-routability_driven -timing_driven -routability_max_density 0.75}
set place_skip_io 0
set place_route_fill 0.80

# The solver band (between the table row's halo and the north strip's halo), the core's middle and the capture
# SRAMs' span, in um
proc placement_guide_frame {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set macros [find_macros]
    set core [$block getCoreArea]
    set band_y0 [expr {[[[dict get $macros table0] getBBox] yMax] / $dbu + $::macro_halo}]
    set band_y1 [expr {[[[dict get $macros capture_x] getBBox] yMin] / $dbu - $::macro_halo}]
    set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
    set capture_x0 [expr {[[[dict get $macros capture_x] getBBox] xMin] / $dbu}]
    set capture_x1 [expr {[[[dict get $macros capture_y] getBBox] xMax] / $dbu}]
    return [dict create band_y0 $band_y0 band_y1 $band_y1 middle $middle capture_x0 $capture_x0 capture_x1 $capture_x1]
}

# Each region is filled to guide_fill of its area, 0.75 of the placer's target, so that the unit stands near 45%.
# The register file takes the lower part of the band's centre column, centre_column_width wide and centred under
# the capture SRAMs, as high as its area at guide_fill needs; the sequencer and the basis generator are left to
# the placer above it, under the capture SRAMs' pins. The centre column's width is what the register file, the
# sequencer and the basis generator need at 45% over the band's height (about 603,000 um2 in 619.73 um).
set guide_fill [expr {0.75 * $place_density}]
set centre_column_width 975.0
proc centre_column {frame} {
    dict with frame {
        set centre [expr {($capture_x0 + $capture_x1) / 2.0}]
        return [list [expr {$centre - $::centre_column_width / 2}] [expr {$centre + $::centre_column_width / 2}]]
    }
}
# regfile_shape low: the lower part of the centre column, as above; tall: the band's whole height, as wide as the
# register file's area at regfile_fill needs, centred under the capture SRAMs.
set regfile_shape low
set regfile_fill $guide_fill
# The register file's entry flops held in an array during global placement (REGISTER-FILE ARRAY, below), with or
# without the register file's region
set regfile_array 0
set regfile_array_region 1
proc guide_regfile {frame area} {
    if {$::regfile_shape eq "tall"} {
        dict with frame {
            set centre [expr {($capture_x0 + $capture_x1) / 2.0}]
            set width [expr {$area / $::regfile_fill / ($band_y1 - $band_y0)}]
            return [list [expr {$centre - $width / 2}] $band_y0 [expr {$centre + $width / 2}] $band_y1]
        }
    }
    lassign [centre_column $frame] x0 x1
    set height [expr {$area / $::regfile_fill / ($x1 - $x0)}]
    dict with frame {
        return [list $x0 $band_y0 $x1 [expr {$band_y0 + $height}]]
    }
}
# Lanes 0 and 1 west of the centre column and lanes 2 and 3 east of it, each pair over the band's height
proc guide_lane_pair {frame area side} {
    lassign [centre_column $frame] c0 c1
    dict with frame {
        set width [expr {$area / $::guide_fill / ($band_y1 - $band_y0)}]
        if {$side eq "west"} {
            return [list [expr {$c0 - $width}] $band_y0 $c0 $band_y1]
        }
        return [list $c1 $band_y0 [expr {$c1 + $width}] $band_y1]
    }
}
proc guide_lanes_west {frame area} { guide_lane_pair $frame $area west }
proc guide_lanes_east {frame area} { guide_lane_pair $frame $area east }
set placement_guides {
    regfile {u_engine.u_regfile.*} guide_regfile
}
set lane_guides {
    lanes01 {u_engine.u_lane?0?.* u_engine.u_lane?1?.*} guide_lanes_west
    lanes23 {u_engine.u_lane?2?.* u_engine.u_lane?3?.*} guide_lanes_east
}

# GLOBAL ROUTE
# Metal2 is reserved at 0.45 over the register file's region and at the platform-wide 0.30 elsewhere. The routes of
# trials a and d stopped with 72 to 80% of their violations on Metal2 over the register file, while Metal4 there
# stayed under 5% above 80%; a reservation over the whole core detoured the crossings through the table row's gap
# (trial i). With the region's reservation alone (trial j) the route fell to 1,283 violations after four
# iterations (runs/four_lane.rst, Closure).
set route_region_adjustments {Metal2 0.45 regfile}

# CLOSURE TRIALS
# DPD_TRIAL (make TRIAL=...) selects a trial of the closure, each judged in a build folder of its own; the
# Makefile writes it into the configuration's hash. Without it the settings above hold, which are trial j's. a: the
# register file's region and the placement modes, without the region's reservation on Metal2; b: as a, with the
# global route's adjustments raised on Metal2 and Metal3 (its global route overflowed); c: as a, with the lane
# pairs beside the register file. The results of every trial are in runs/four_lane.rst, Closure.
set trial [expr {[info exists ::env(DPD_TRIAL)] ? $::env(DPD_TRIAL) : ""}]
if {$trial ni {"" j}} {
    set route_region_adjustments {}
}
if {$trial eq "b"} {
    set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
}
# With the lane regions the timing-driven mode made global placement diverge (runs/four_lane.rst, Closure), so
# trial c places by wire length and routability alone.
if {$trial eq "c"} {
    lappend placement_guides {*}$lane_guides
    set place_args {-routability_driven}
}
# d: the register file over the band's whole height at 40%, lanes placed freely
if {$trial eq "d"} {
    set regfile_shape tall
    set regfile_fill 0.40
}
# e: as a, with Metal2 alone reserved more in the global route, so that vertical wires over the register file move
# to Metal4 and leave Metal2 to pin access (the first pass's markers were 2,313 of 3,151 on Metal2)
if {$trial eq "e"} {
    set route_adjustments {Metal2 0.55 Metal3 0.30 Metal4 0.05 Metal5 0.05}
}
# f: as d, with the register file's 576 entry flops held in a bit-sliced array during global placement (below)
# With the array inside the region global placement diverged in the timing-driven mode (overflow 0.27), the
# routability mode (0.16) and by wire length alone (0.10 and 0.14), so in f the array alone holds the register
# file and the region is dropped before global placement; the routability mode stays.
if {$trial eq "f"} {
    set regfile_shape tall
    set regfile_fill 0.40
    set regfile_array 1
    set regfile_array_region 0
    set place_args {-routability_driven}
}
# g: as f, by wire length alone
if {$trial eq "g"} {
    set regfile_shape tall
    set regfile_fill 0.40
    set regfile_array 1
    set regfile_array_region 0
    set place_args {}
}
# h: as d at 30%: the register file's own wire (about 1 m in a and d) then has room at about 40% of the four
# layers' capacity over its region
# (with the timing-driven mode its global placement diverged, overflow 0.111, so h places without it)
if {$trial eq "h"} {
    set regfile_shape tall
    set regfile_fill 0.30
    set place_args {-routability_driven}
}
# i: as a, with Metal2 reserved at 0.45 in the global route: a's and d's routes stopped with 72% and 80% of their
# violations on Metal2, while Metal4 carried under 5% of the band above 80%; e's 0.55 routed globally without
# overflow but its hold repair then stopped on congestion
if {$trial eq "i"} {
    set route_adjustments {Metal2 0.45 Metal3 0.30 Metal4 0.05 Metal5 0.05}
}
# (i's global route detoured the crossings through the table row's gap: u_access_cdc's response_hold at -1.18 ns)
# j: as a, with Metal2 reserved at 0.45 over the register file's region only (the default above)
if {$trial ni {"" a b c d e f g h i j}} {
    error "DPD_TRIAL is $trial, not a, b, c, d, e, f, g, h, i or j"
}

# REGISTER-FILE ARRAY
# The register file's own wiring, not wires passing over it, fills its region: in trial a's global route 0.92 m of
# its 1.41 m of wire inside the region joins only cells inside it (runs/four_lane.rst, Closure). Its read selects
# are one-hot, so each entry bit feeds one AND gate of each of the eight read ports, each port's bit gathers the
# 32 words, and each select drives the 18 bits of one word. With regfile_array set, the 576 entry flops are held
# during global placement in an array of 18 bit columns by 32 word rows over the register file's region, so that
# each read port's OR tree runs along its bit's column and each select along its word's row; the placer places
# the selects, gates and trees around them, and detailed placement legalizes the flops with the rest.
proc before_global_placement {boxes} {
    if {!$::regfile_array} {
        return
    }
    lassign [dict get $boxes regfile] x0 y0 x1 y1
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {3.78 * $dbu}]
    set site_width [expr {0.48 * $dbu}]
    set core [$block getCoreArea]
    set ::regfile_array_insts {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_engine\.u_regfile\.entry\\?\[(\d+)\\?\]} [$inst getName] -> index]
            || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
            continue
        }
        set word [expr {$index / 18}]
        set bit [expr {$index % 18}]
        set x [expr {($x0 + ($bit + 0.5) * ($x1 - $x0) / 18.0) * $dbu - [[$inst getMaster] getWidth] / 2.0}]
        set y [expr {($y0 + ($word + 0.5) * ($y1 - $y0) / 32.0) * $dbu}]
        set x [expr {[$core xMin] + round(($x - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_height) * $row_height}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus FIRM
        # A held cell leaves the region's group, whose placement moves only free cells
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group removeInst $inst
        }
        lappend ::regfile_array_insts $inst
    }
    if {!$::regfile_array_region} {
        set kept {}
        foreach {region group} $::guide_regions {
            if {[$group getName] eq "guide_regfile"} {
                foreach inst [$group getInsts] {
                    $group removeInst $inst
                }
                odb::dbGroup_destroy $group
                odb::dbRegion_destroy $region
            } else {
                lappend kept $region $group
            }
        }
        set ::guide_regions $kept
    }
    if {[llength $::regfile_array_insts] != 576} {
        utl::error FLW 19 "the register-file array holds [llength $::regfile_array_insts] entry flops, not 576"
    }
    puts "Held the register file's 576 entry flops in an array of 18 bit columns and 32 word rows"
}
proc after_global_placement {} {
    if {!$::regfile_array} {
        return
    }
    foreach inst $::regfile_array_insts {
        $inst setPlacementStatus PLACED
    }
}

# DETAILED ROUTE
# At most 20 router iterations: release 1.2's route was clean after nine
set route_end_iteration 20
# Up to five ECO rounds: in trial j the rounds took setup from -1.378 to -0.201 and -0.102 ns and had not met the
# margins after the platform's three
set eco_rounds 5
