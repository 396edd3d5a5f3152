Release 1.0 run
===============

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of the repository at commit
7b4980b, with an empty build folder, then ``make views`` and ``signoff run signoff/dpd_top.toml --release -j 8``
in the same clone. The make target built the flow from synthesis to GDS, ran the whole sign-off, and then the
project's own checks, which build the hand-off views on the way. runs/signoff.csv and the layout picture
runs/images/release_layout.png come from this run (the picture by scripts/layout_picture.py from its final DEF).

.. image:: images/release_layout.png
   :alt: Final layout of the release run, SRAMs labelled, standard cells coloured by unit, the table-row channel framed

The flow repeated the development run of closure_rounds.rst exactly: its global-route database and its final
database and DEF are byte for byte the same files. The stage figures and the ECO rounds are therefore those given
in that record.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 42
   * - scan replacement, floorplan, power grid, placement, scan stitching
     - 23
   * - repair (ideal clocks)
     - 163
   * - clock tree and repair
     - 99
   * - global route and repair
     - 181
   * - detailed route and ECO rounds 0 to 3
     - 2,278
   * - fill, outputs and extraction
     - 81

The ECO's last round read setup +0.050 ns and hold +0.036 ns over the three corners on the flow's extraction.
Sign-off's own extraction of the same database reads +0.080 ns and +0.036 ns.

Sign-off
--------

The verdict of ``make signoff``::

   PASS  slack        36 of 36 items passed, 90 s
   PASS  electrical   19 of 19 items passed, 90 s
   PASS  routing      6 of 6 items passed, 242 s
   PASS  gatesim      24 of 24 items passed, 351 s
   PASS  ir           2 of 2 items passed, 423 s
   PASS  lvs          12 of 12 items passed, 462 s
   PASS  rtl          7 of 7 items passed, 479 s
   PASS  mutants      2 of 2 items passed, 720 s
   PASS  drc          3 of 3 items passed, 1306 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist,
                 RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=59971 bench_samples_per_cycle=1 bench_latency_cycles=12 synth_cells=43687
   die_area_um2=2.4997e+06 core_area_um2=2.4266e+06 cell_area_um2=7.071e+05 wire_length_um=2.5232e+06
   power_mw=65.372 period_ns=8.695 setup_slack_ns=0.079761 hold_slack_ns=0.03608 timed_endpoints=19794
   exceptions=16 excepted_endpoints=796 max_delays_ns=8.695
   SIGNOFF PASS dpd_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The other checks (design, size, placement, structure, antenna, equiv, bench, grid, crossings, parasitics,
corners, coverage, constrained, clocks, exceptions, sdc, power, macros) passed as well. The lock check is not
applicable in a clone outside the project's workspace, because the locked files are not there to compare. In the
workspace, ``signoff run signoff/dpd_top.toml --only lock`` passes (2 of 2 items). The worst setup path is the
register-file read from u_engine.u_regfile.addr1_q[0] to lane 0's operand_x[16] (+0.080 ns at slow), and the
worst hold is +0.036 ns at fast, from u_tx_dpd/u_tap0/table_index[5] to the scan input of
u_core_ctrl.read_data[1][28]. The capture SRAM's data input, the hold miss of the closure run, now has +0.090 ns at
typical. Static IR drop is 0.159% (1.91 mV) and power on the workload 65.4 mW.

Nine mutants survive, 26 of 30 caught over all modules and 15 of 20 in control logic. The verification plan gives
the reason for each. 15 of the 14,900 compare points of the rtl check rest on random cycles, as before.

The release bars
----------------

``signoff run signoff/dpd_top.toml --release -j 8`` in the same clone, after ``make views``, ran every check again
on the same build, with the figures just recorded in the clone's runs/signoff.csv::

   PASS  lvs          12 of 12 items passed, 410 s
   PASS  drc          3 of 3 items passed, 466 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

That runs/signoff.csv is the one committed after the run.

Own checks
----------

``make -k checks`` ran after the sign-off command in the same make target::

   SCAN SHIFT PASS: 2220 shifts on 8 chains
   FOUR STATE PASS: outputs known after reset, registers at their reset values, 64 samples out
   CLOCK REPORT PASS
   REGFILE REPORT PASS
   TOPMETAL2 PASS: no TopMetal2 in the layout
   PASS utilization: 51.94% of 2237 x 1085 um, target 52% +-1
   PASS aspect: 2.06:1, long edge south
   PASS pin order: west to east as planned
   SPLIT WIRES PASS: every extracted net reaches all its pins
   VIEWS LEF PASS: 161 signal pins on the south edge in the order of the pin table, 6 obstructed layers, size
   2256.96 x 1107.54 um
   VIEWS PASS (slow): model, clock report and chip SDC checked
   VIEWS PASS (fast): model, clock report and chip SDC checked
   VIEWS TIMING PASS

The regfile report gives 1,290 endpoints with a worst slack of +0.080 ns, on the read arc named above, and 92
endpoints reached from the read-address registers. The clock report gives core_clk a skew of 0.329 ns over 4,060
registers at slow. The model against flat timing differs by 8.1 ps at most at slow and 3.4 ps at fast, against
the 10 ps tolerance. Every line of the floorplan check passed, and the scan shift walked a one through each of the
eight chains (553 or 554 flops) with no wrong bit.

Views
-----

``make views`` completed and wrote dpd_top.gds, dpd_top.lef, dpd_top_{slow,typ,fast}.lib, dpd_top.v,
dpd_top_pg.v, dpd_top_{slow,typ,fast}.spef and dpd_top_pins.txt into build/views. The chip SDC was read with the
netlist and SPEF at each corner with no unmatched object. None of the views is committed.

Not run
-------

- DRC density rules, as sign-off's drc note says, and the inside of the SRAMs, which are the kit's black boxes
  in DRC and LVS.
- Faults, levels, frozen and rebuilt have nothing to judge in this project's configuration.
