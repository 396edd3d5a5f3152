Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - core area (mm2)
     - cells
   * - trial synthesis, LANES 2 to 4 (trial_synthesis.rst)
     - cf2033c
     - synthesis
     -
     -
     -
     -
     -
     -
     - 41,095 / 51,604 / 62,182
   * - trial placement, LANES 2 (trial_placement.rst)
     - e5e5ea3
     - placement and repair, ideal clocks
     - -0.00
     - -0.00
     - -0.69 (fast, before hold repair)
     - not routed
     - not run
     - 2.416
     - 45,525

Figures of placement runs come from build/flow/reports/repair_timing.txt and floorplan.txt of that run.
