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
