Trial placement at two lanes
============================

Run of commit e5e5ea3 (``make place``, eight threads): ORFS synthesis, scan replacement, floorplan, grid, global
placement, scan stitching and repair with the slow and fast corners loaded. Clocks are ideal, parasitics come from
placement. This run decided that the floorplan holds at LANES = 2 and that the RTL needs no timing change before
the clock tree.

Floorplan
---------

.. code-block:: text

   core                2116.80 x  1141.56 um  (2.416 mm2, aspect 1.85)
   cell area              595649 um2
   macro area             661879 um2
   utilization           52.04 %
   south band           151.20 um
   solver band          559.25 um

The macros sit where the plan draws them, all R0 with their pins facing south. The first synthesis at four lanes
gave a core of 2116.8 x 1353.2 um (aspect 1.56), which failed the floorplan target script's aspect bound. At two
lanes the aspect is 1.85, with little margin above the bound of 1.8.

Timing after repair
-------------------

.. code-block:: text

   worst slack max -0.00
   tns max -0.00
   worst slack min -0.69

.. list-table:: Slow corner, ideal clocks
   :header-rows: 1

   * - path
     - slack (ns)
   * - worst setup (u_tx_front clipped[7])
     - -0.00
   * - hclk (ahb_hrdata[3])
     - +0.91
   * - regfile group, worst (scan_en to SCE, scan controls left free in the flow)
     - +0.29
   * - regfile group, reads from the entries
     - +4.20
   * - regfile group, writes into the entries
     - +1.74
   * - table0, table1, table2 port A to the tap read registers
     - +0.85, +1.14, +1.05
   * - gram, capture_x, capture_y read data
     - +2.63, +1.26, +1.24
   * - hold at the fast corner (gram data input), before the clock tree and hold repair
     - -0.69

Repair ended at 45,525 cells. The first repair runs stalled at -0.85 ns with weak gates driving long wires;
limiting repair to a 1.0 ns slew inside the flow (the library allows 2.5 ns) removed that.

What the run showed
-------------------

- The placer pulls the AHB slave, the crossings, core_ctrl, tx_front and adc_front north of the table strip to the
  channel mouth, next to the engine and core_ctrl that they talk to. The south band holds the taps and the DAC
  stage at about 20% density. Fencing the port logic south (tried on the four-lane netlist) cost 0.95 ns of WNS
  and raised the nets through the table strip from 265 to 1,239, so the flow does not fence.
- 264 nets cross the table strip, against the fewer than 200 that the plan aims at.
- Chain 7 (hclk) holds 337 flops, against 580 on each core_clk chain, because the hclk domain has only 337
  flops. Chains 0 to 6 are balanced within one flop.
- Timing-driven and routability-driven global placement gave a placement identical to the plain one on this
  OpenROAD build, so both are off.

.. image:: images/trial_placement.png
   :width: 100%
