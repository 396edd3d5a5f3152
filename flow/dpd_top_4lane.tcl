# Settings of the derivative dpd_top_4lane (four lanes, core_clk at 8.695 ns), read at the end of settings.tcl.
# Everything not set here is dpd_top's.

# The project's own checks write their reports beside dpd_top's
set checks_dir [file join $build_dir .. checks_4lane]

# FLOORPLAN
# The core is sized from the derivative's netlist at 52% starting utilization, at about 2:1, rounded to rows.
set core_sizing aspect
set core_aspect 2.0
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

# PLACEMENT GUIDES
# The solver band of the first placement had the register file west of the core's middle and all four lanes east
# of it, and the global route's congestion map put Metal3 at 80 to 100% of its capacity on a third of the band's
# gcells, over the register file and west of the band's middle (release 1.2's band: 13%). The guides below would
# place the register file at the middle of the band, lanes 0 and 1 west of it, lanes 2 and 3 east of it, and the
# basis generator under the capture SRAMs' pins. In the trial (runs/four_lane.rst) global placement did not
# converge with these regions (overflow 0.46 after 5,000 iterations) and repair then inserted 71,626 buffers, so
# the first full pass places the band freely: placement_guides is empty, and solver_band_guides keeps the trial's
# guides.
set regfile_guide_width 500.0
set lane_guide_width 512.0
set basis_guide_height 150.0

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
proc guide_regfile {frame} {
    dict with frame {
        return [list [expr {$middle - $::regfile_guide_width / 2}] $band_y0 \
            [expr {$middle + $::regfile_guide_width / 2}] [expr {$band_y1 - $::basis_guide_height}]]
    }
}
proc guide_lane {frame side half} {
    dict with frame {
        set top [expr {$band_y1 - $::basis_guide_height}]
        set split [expr {($band_y0 + $top) / 2}]
        set x0 [expr {$side eq "west" ? $middle - $::regfile_guide_width / 2 - $::lane_guide_width
                                      : $middle + $::regfile_guide_width / 2}]
        set y0 [expr {$half eq "upper" ? $split : $band_y0}]
        set y1 [expr {$half eq "upper" ? $top : $split}]
        return [list $x0 $y0 [expr {$x0 + $::lane_guide_width}] $y1]
    }
}
proc guide_lane0 {frame} { guide_lane $frame west upper }
proc guide_lane1 {frame} { guide_lane $frame west lower }
proc guide_lane2 {frame} { guide_lane $frame east upper }
proc guide_lane3 {frame} { guide_lane $frame east lower }
proc guide_basis {frame} {
    dict with frame {
        return [list $capture_x0 [expr {$band_y1 - $::basis_guide_height}] $capture_x1 $band_y1]
    }
}
set solver_band_guides {
    regfile {u_engine.u_regfile.*} guide_regfile
    lane0   {u_engine.u_lane?0?.*} guide_lane0
    lane1   {u_engine.u_lane?1?.*} guide_lane1
    lane2   {u_engine.u_lane?2?.*} guide_lane2
    lane3   {u_engine.u_lane?3?.*} guide_lane3
    basis   {u_engine.u_basis.*} guide_basis
}
# SOLVER_BAND_GUIDES=1 in the environment repeats the trial (in a build folder of its own, since the stage hashes
# do not see it)
set placement_guides {}
if {[info exists ::env(SOLVER_BAND_GUIDES)] && $::env(SOLVER_BAND_GUIDES) eq "1"} {
    set placement_guides $solver_band_guides
}
