Release 1.2 candidate run
=========================

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of the repository at commit
06cd1bf, with an empty build folder. The make target built the flow from synthesis to GDS, ran the whole
sign-off, and then the project's own checks, which build the slow and fast timing models on the way. Sign-off
failed on gatesim, so release 1.2 was not made, and ``make views`` and ``signoff run --release`` were not run.
The layout picture runs/images/release_1_2_candidate_layout.png comes from this run (scripts/layout_picture.py
on its final DEF). runs/signoff.csv stays that of release 1.1, and this run's figures are below. The path
classes at each stage and the two runs before this one are in the path-class record (125 MHz speed grade: path
classes).

.. image:: images/release_1_2_candidate_layout.png
   :alt: Final layout of the 1.2 candidate run, SRAMs labelled, standard cells coloured by unit, the table-row channel framed

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 44
     - 37,606 cells, 4,545 flops after scan replacement, 40 clock gates
   * - scan replacement, floorplan, power grid, placement, scan stitching
     - 40
     - 286 rows, core 2,236.8 x 1,081.08 um at 51.81%; eight chains of 568 or 569 flops
   * - repair (ideal clocks)
     - 67
     - 4,315 buffers in 970 nets, 1,220 drive-1 drivers of long nets given their drive-2 cell
   * - clock tree and repair
     - 106
     - 40 trunk buffers at the clock gates, 13 delay buffers, 277 hold buffers; setup +0.14 ns on the estimate
   * - global route and repair
     - 228
     - overflow 0; 1,725 cells downsized; setup +0.15 ns, hold +0.05 ns on the estimate
   * - detailed route and ECO rounds 0 and 1
     - 2,781
     - 0 router markers; setup -0.994 ns at round 0, +0.112 ns after round 1 (246 changed nets)
   * - fill, outputs and extraction
     - 87
     - setup +0.112 ns, hold +0.032 ns over three corners

Sign-off
--------

The verdict of ``make signoff``::

   PASS  electrical   19 of 19 items passed, 86 s
   PASS  slack        36 of 36 items passed, 87 s
   PASS  clocks       16 of 16 items passed, 130 s
   PASS  power        4 of 4 items passed, 250 s
   PASS  routing      6 of 6 items passed, 258 s
   PASS  ir           2 of 2 items passed, 363 s
   FAIL  gatesim      22 of 24 items passed, 370 s
           fail synth/test=both_resets: fails from seed1, seed2, seed3: BENCH FAIL: 3 checks failed
           fail final/test=both_resets: fails from seed1, seed2, seed3: BENCH FAIL: 3 checks failed
   PASS  lvs          12 of 12 items passed, 452 s
   PASS  rtl          7 of 7 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 645 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_update_cycles=59971 bench_samples_per_cycle=1 bench_latency_cycles=12 synth_cells=37606
   die_area_um2=2.4911e+06 core_area_um2=2.4182e+06 cell_area_um2=6.6646e+05 wire_length_um=2.5917e+06
   power_mw=52.208 period_ns=8 setup_slack_ns=0.11203 hold_slack_ns=0.03235 timed_endpoints=20337
   SIGNOFF FAIL dpd_top (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The other checks (design, size, structure, grid, placement, equiv, crossings, antenna, bench, parasitics,
corners, constrained, exceptions, sdc, macros, coverage) passed as well. The lock check is not applicable in a
clone outside the project's workspace, and in the workspace it passes (3 of 3 items).

- Power is 52.21 mW on the whole workload run at 8.0 ns (at most 58.8 mW): sequential 18.04, macros 19.57,
  clock network 8.91, combinational 5.68 mW. 1.1 drew 48.34 mW at 8.695 ns.
- Setup is +0.112 ns at slow, from u_core_ctrl.access_word[10] to u_access_cdc/response_hold[12], the core side
  of the access handshake. Hold is +0.032 ns at fast, +0.069 ns at typical and +0.135 ns at slow.
- Static IR drop is 0.06% (0.72 mV) on VDD and 0.055% (0.66 mV) on VSS.
- The clock check reads 82.7 ps of clock-pin slew at typical and 0.446 ns between a core_clk port register and
  the mean arrival at slow (at most 0.5 ns with macros).
- Coverage is 99.6% of lines and 98.7% of branches. Mutants: 28 of 30 caught over all modules and 16 of 20 in
  control logic, with six survivors whose reasons are in the verification plan.

The gatesim failure
~~~~~~~~~~~~~~~~~~~

Every seed of both_resets fails on both netlists, and the run with all ones passes. Each failing run reports
three DAC codes that no mix of the configurations seen and the reset values explains, one after the sequence
"core, then fabric at its release" and two after "fabric, then core after its release"::

   [261684000 ps] CHECK FAILED: DAC code of sample from the bench (x 0x869a, sent in core cycle 32698):
                  got 0x411, expected | 0x241 from {gain 3b51 bias ff3c clip d3ca..19cb bypass 0, page 1, valid 10, tables}

We ran the RTL testbench that sign-off built with Verilator's random initialization. At 8.0 ns it fails the same
three checks with seeds 1 and 2. At 8.695 ns it passes with both seeds, and at 8.0 ns with zero initial values it
passes. We also ran sign-off's gatesim on the release 1.1 build with the period set to 8.0 ns (a clone of
3bed069 with design.json, the limits and the constraints at 8.0 ns), and both 1.1 netlists fail both_resets the
same way. So the failure does not come from a 1.2 change. We then gave the kit's SRAM model, as sign-off builds it for the
bench, arrays that start at zero, and rebuilt the RTL testbench. With everything else randomly initialized it
passes both_resets at 8.0 ns with seeds 1 and 2, where starting values in the flops alone (the held request word
of the access crossing, the pending shadow registers of core_ctrl) changed nothing. So after these two reset
sequences the transmit path reads table words that no update wrote. The bench issues its resets at fixed times
in ns, and at 8.0 ns they fall at another phase of core_clk against hclk. The page or valid state that leads
there was not found in this session. The item stands in signoff/pending.

Own checks
----------

``make -k checks`` ran after the sign-off command in the same make target, and every check passed::

   SCAN SHIFT PASS: 2280 shifts on 8 chains
   FOUR STATE PASS: outputs known after reset, registers at their reset values, 64 samples out
   CLOCK REPORT PASS
   REGFILE REPORT PASS
   TOPMETAL2 PASS: no TopMetal2 in the layout
   PASS utilization: 51.81% of 2237 x 1081 um, target 52% +-1
   PASS aspect: 2.07:1, long edge south
   PASS pin order: west to east as planned
   SPLIT WIRES PASS: every extracted net reaches all its pins
   VIEWS LEF PASS: 161 signal pins on the south edge in the order of the pin table, 6 obstructed layers, size
   2256.96 x 1103.76 um
   VIEWS PASS (slow): model and chip SDC checked against the layout
   VIEWS PASS (fast): model and chip SDC checked against the layout
   VIEWS TIMING PASS

The regfile report gives 1,424 endpoints with a worst slack of +0.546 ns (an entry flop to scan_out[2]). The read
arc is +1.526 ns, from u_engine.u_regfile.addr1_q[36] to lane 1's operand_x[16], against +0.512 ns at 1.1 at
8.695 ns and -0.162 ns for the 1.1 layout at 8.0 ns. The view check compared 590 port checks at each corner, and
the models differ from flat timing by 8.1 ps at most at slow and 3.4 ps at fast, against the 10 ps tolerance.

Clock tree
----------

.. list-table:: core_clk at slow, clock report on the final layout
   :header-rows: 1

   * - figure
     - 1.1 (release run)
     - 1.2 candidate
   * - registers
     - 4,067
     - 4,175
   * - insertion min / mean / max (ns)
     - 2.208 / 2.632 / 3.227
     - 2.165 / 2.322 / 2.792
   * - spread over the registers (ns)
     - 1.019
     - 0.626
   * - delay buffers from the tree builder
     - 47
     - 13
   * - hold buffers at the tree stage
     - 394
     - 277
   * - clock network power on the workload (mW)
     - 8.52 at 8.695 ns
     - 8.91 at 8.0 ns
   * - table A_CLK against the tap registers (ns)
     - -0.047, -0.020, -0.015
     - -0.185, -0.198, -0.197
   * - table B_CLK against the table writer's registers (ns)
     - +0.373, +0.399, +0.235
     - -0.130, -0.224, -0.184

The 1.1 column comes from the same clock report run today on the release 1.1 database (the 1.1 record gives
0.988 ns of spread from its own run of the report). The spread misses its 0.5 ns target. In the trials of the
tree stage its late end was the core_ctrl registers at the west end of the die (diag_load, about 380 um from the
west edge), which the H-tree of the ungated registers reaches last. The final layout was not broken down by
register.

Power by unit
-------------

scripts/power_by_unit.py on sign-off's per-instance table of this run, in mW: clock tree buffers 8.85, the three
tables 4.58 each, predistorter 3.99, basis generator 3.86, lanes 3.26 each, capture SRAMs 2.89 each, transmit
front end 1.66, sequencer and table writer 1.54, core control 1.31, repair, hold and port buffers 1.14, access
crossing 1.06, ADC front end 0.77, AHB slave 0.72, register file 0.66, the rest under 0.25 each, 52.21 in all.

Not run
-------

- ``make views`` (so the typical model and the chip SDC were not written) and ``signoff run --release``, because
  the sign-off failed.
- DRC density rules, as sign-off's drc note says, and the inside of the SRAMs, which are the kit's black boxes
  in DRC and LVS.
- Faults, levels, frozen and rebuilt have nothing to judge in this project's configuration.
