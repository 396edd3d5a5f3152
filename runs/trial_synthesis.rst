Trial synthesis and the lane count
==================================

The first synthesis of the full RTL (commit cf2033c, ORFS synthesis with ABC_AREA = 1, SYNTH_HIERARCHICAL = 1)
gave 62,182 cells at LANES = 4, against the plan's 29,000 at synthesis and about 34,000 as placed. We synthesized
the same RTL at LANES = 2 and 3 by setting the top parameter (VERILOG_TOP_PARAMS) and chose the lane count that
comes nearest 34,000 cells as placed.

.. list-table:: Cells and area at synthesis (slow-corner cells, SRAM macros included in the area)
   :header-rows: 1

   * - LANES
     - cells
     - area (um2)
     - lane_regfile cells
     - cells of one mac_lane
     - update cycles
   * - 2
     - 41,095
     - 1,209,805
     - 8,913
     - 5,361
     - about 60,500 (expected)
   * - 3
     - 51,604
     - 1,319,683
     - 13,536
     - 5,379
     - about 41,000 (expected)
   * - 4
     - 62,182
     - 1,423,966
     - 18,782
     - 5,355
     - 31,435 (workload run)

The plan underestimated two units. The register file's read multiplexers grow with the number of read ports
(two per lane), so at four lanes the register file alone is 18,782 cells, and each MAC lane with its operand
select, two-stage multiplier, 48-bit accumulator and variable result shift is about 5,400 cells. Repair and the
clock tree add 15 to 20%, so four lanes would place near 72,000 cells, above the 68,000 ceiling of the limits,
and two lanes near 48,000.

The stock ABC script (ABC_AREA = 0) at LANES = 2 gave 41,473 cells and 1,268,000 um2, no fewer cells and 5% more
area than ABC_AREA = 1, so the area script stays.

We set LANES = 2. The update then takes about 60,500 cycles, since align and accumulate scale inversely with the
lane count. The limit of 33,600 cycles is stated for four lanes, so it stays open in signoff/pending with that
reason, and the figure is recorded from the workload run.
