Route and whole sign-off run with the widened table row
=======================================================

Run of ``make all`` at commit 275d73f (gap 60 um, channel 120 um; netlist of e5e5ea3, LANES = 2, eight threads),
then ``signoff run signoff/dpd_top.toml -j 12``. This run decided that the wider table row routes clean.

.. list-table:: Flow
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - floorplan
     - 2
     - core 2236.5 x 1081 um (2.07:1), 52.00% at the start of placement
   * - repair
     - 115
     - slow-corner setup met with ideal clocks
   * - clock tree and repair
     - 105
     - setup -0.01 ns, hold +0.05 ns over both corners
   * - global route, repair at global route
     - 156
     - overflow 0; setup -0.08 ns, hold +0.05 ns
   * - detailed route
     - 1,390
     - 0 violations (23,011 after the first pass)
   * - fill and extraction
     - 93
     - setup -0.85 ns, hold -0.07 ns

.. code-block:: text

   Total          1696788        337505           19.89%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL dpd_top (not signed off): 18 passed; failed: routing, antenna, ir, parasitics; open: rtl, drc, lvs,
   slack, clocks, electrical, goals, record; not applicable: frozen, rebuilt, levels, faults

routing, antenna and ir failed only because their pending rows from the first pass had nothing left under them:
their own items passed. The run gave 0 router markers, no antenna violation, a static IR drop of 0.14% (1.68 mV)
fed at the 111 VDD and 114 VSS crossings of three assumed chip TopMetal2 rows, 64.3 mW on the workload (19.8 mW in
the clock network), 47,583 placed cells, 2.49 m of wire, clock latency 2.19 ns and skew 0.41 ns.

.. list-table:: Open items
   :header-rows: 1

   * - check
     - before (first full pass)
     - after
     - cause
   * - setup, slow
     - -1.92 ns, 82 endpoints
     - -1.54 ns, 26 endpoints
     - the engine's clock-gate enable; the gate is clocked about 1.5 ns before its registers
   * - hold, fast
     - -0.146 ns, 9 endpoints
     - -0.068 ns, 7 endpoints
     - table writer data to table1 B_DIN; no hold repair after routing
   * - electrical
     - 62 slew, 15 capacitance misses
     - 14 slew, 10 capacitance misses
     - SRAM outputs on long nets; 90 ports without a buffer
   * - clocks (typical slew)
     - 304 ps on 2 pins
     - 219 ps on 2 pins
     - one leaf in u_access_cdc
   * - parasitics
     - passed
     - 1 net with partial parasitics
     - not diagnosed
   * - rtl
     - 34 registers
     - 34 registers
     - registers merged by synthesis, not kept by name
   * - drc, lvs
     - 39 markers, 1 short
     - not judged
     - the run read the GDS of the first pass: the GDS target did not depend on the database

The GDS target now names the final database, and the decks are rerun on the rebuilt GDS. The project's own
checks on this layout (``make checks``): four-state, clock tree, regfile group (+1.35 ns, 1,268 endpoints),
TopMetal2 and the floorplan pass; the scan check fails on the balance of chain 7 only, with every chain shifting
bit-exact.

.. code-block:: text

   clock    corner  regs     min    mean     max    skew srams     min     max
   core_clk slow   4061   2.044   2.246   2.439   0.394     9   2.230   2.439
   core_clk fast   4061   0.931   1.034   1.187   0.256     9   1.022   1.187
   hclk     slow    337   1.089   1.277   1.493   0.404     0       -       -

.. image:: images/widened_route.png
   :width: 100%
