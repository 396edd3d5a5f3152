First full pass to GDS and the first whole sign-off run
=======================================================

Run of the flow at commit 27db254 (netlist of e5e5ea3, LANES = 2, eight threads): clock tree, timing repair with
the slow and fast corners, global route, antenna repair, detailed route, fill and GDS, then
``signoff run signoff/dpd_top.toml``. Detailed routing was started with the global-route overflow still in place,
to get a first look at the layout and at every sign-off check. Such a database is not fit for sign-off.

.. list-table:: Stage times (eight threads)
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
   * - clock tree and repair
     - 90
     - 0.9
   * - global route and antenna repair
     - 32
     - 1.0
   * - detailed route
     - 3,142
     - 3.8
   * - fill, netlist, DEF
     - 78
     - 1.5

Clock tree
----------

.. code-block:: text

   ==== Clock core_clk at slow: 4070 register clock pins, latency min 1.933 mean 2.218 max 2.330 ns, spread 0.397 ns
   ==== Clock core_clk at fast: 4070 register clock pins, latency min 0.929 mean 1.102 max 1.226 ns, spread 0.298 ns
   ==== Clock hclk at slow: 337 register clock pins, latency min 1.255 mean 1.366 max 1.439 ns, spread 0.185 ns

The SRAM clock pins sit on the register tree (2.14 to 2.26 ns at the slow corner). After the tree and repair the
slack was -0.04 ns for setup and +0.05 ns for hold over both corners.

Sign-off
--------

The verdict was SIGNOFF FAIL. These checks passed: lock, design, bench, coverage, mutants, gatesim (synthesized
and final netlists), size, equiv, structure, crossings, placement, macros, grid, power (64.3 mW on the workload),
corners, parasitics, sdc, constrained and exceptions. These failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -1.92 ns at slow (82 endpoints), hold -0.146 ns at fast (9 endpoints)
     - core_ctrl to access_cdc paths detoured around the table row; table1 port A address hold
   * - routing
     - 780 markers, 691 shorts on Metal4 and Metal5
     - signal nets driven over the table SRAMs into the supply straps
   * - drc, lvs
     - 39 DRC markers; one VDD, VSS and signal short
     - the same places as the routing shorts
   * - antenna
     - 2 nets at ratios 430 and 292
     - long nets around the table row
   * - electrical
     - 62 slew and 15 capacitance misses at slow; 90 ports without a buffer
     - long detours; the flow does not buffer ports yet
   * - clocks
     - 2 clock pins at 304 ps at typical (limit 150)
     - one leaf of the tree
   * - ir
     - not run
     - the configured feed points lie on no strap
   * - rtl
     - 34 of 4,509 registers differ
     - lanes' issue queue, not diagnosed yet
   * - goals
     - 60,023 update cycles against 33,600
     - two lanes (runs/trial_synthesis.rst)

Cause and next step
-------------------

Global route overflowed by 2,656 gcells on the vertical layers over the table row, and detailed routing turned
those into shorts with the supply straps over the SRAMs. 284 nets cross a row whose gap and channel hold 248
vertical tracks on Metal2 and Metal4. A wider gap and channel halve the overflow (runs/wide_channel.rst), but the
port B write nets still cross over the tables, so the port B path must move to the south side of the channel.

.. image:: images/first_route.png
   :width: 100%
