Release 1.1 run
===============

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of the repository at commit
3bed069, with an empty build folder, then ``make views`` and ``signoff run signoff/dpd_top.toml --release -j 8``
in the same clone. The make target built the flow from synthesis to GDS, ran the whole sign-off, and then the
project's own checks, which build the hand-off views on the way. runs/signoff.csv and the layout picture
runs/images/release_1_1_layout.png come from this run (the picture by scripts/layout_picture.py from its final
DEF). The power record (power_recovery.rst) gives the power by group and by unit against 1.0.

.. image:: images/release_1_1_layout.png
   :alt: Final layout of the release 1.1 run, SRAMs labelled, standard cells coloured by unit, the table-row channel framed

Two clean runs came before it. The first (1b7360c) failed sign-off's electrical check on the fanout of three
gated clock nets and on one capacitance, and the second (e9b70ea) stopped in its first ECO round. The power
record gives both causes and fixes.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 45
     - 42,908 cells, 4,437 flops after scan replacement, 40 clock gates
   * - scan replacement, floorplan, power grid, placement, scan stitching
     - 21
     - core 2,236.8 x 1,081.08 um at 51.95%
   * - repair (ideal clocks)
     - 75
     - 4,519 buffers in 841 nets
   * - clock tree and repair
     - 116
     - 8 buffers on gated nets over the fanout limit, 394 hold buffers
   * - global route and repair
     - 185
     - overflow 0; 1,221 cells downsized; setup +0.13 ns, hold +0.05 ns on the estimate
   * - detailed route and ECO rounds 0 to 2
     - 2,564
     - 0 router markers; setup -0.448 ns at round 0, +0.061 ns after round 2
   * - fill, outputs and extraction
     - 82
     - setup +0.061 ns, hold +0.034 ns over three corners

The last ECO round read setup +0.061 ns and hold +0.034 ns on the flow's extraction, and sign-off's own
extraction of the same database reads the same.

Sign-off
--------

The verdict of ``make signoff``::

   PASS  electrical   19 of 19 items passed, 100 s
   PASS  slack        36 of 36 items passed, 101 s
   PASS  clocks       16 of 16 items passed, 163 s
   PASS  routing      6 of 6 items passed, 269 s
   PASS  power        4 of 4 items passed, 284 s
   PASS  gatesim      24 of 24 items passed, 405 s
   PASS  ir           2 of 2 items passed, 422 s
   PASS  lvs          12 of 12 items passed, 436 s
   PASS  rtl          7 of 7 items passed, 512 s
   PASS  mutants      2 of 2 items passed, 712 s
   PASS  drc          3 of 3 items passed, 1370 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist,
                 RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=59971 bench_samples_per_cycle=1 bench_latency_cycles=12 synth_cells=42908
   die_area_um2=2.4911e+06 core_area_um2=2.4182e+06 cell_area_um2=6.6938e+05 wire_length_um=2.4244e+06
   power_mw=48.344 period_ns=8.695 setup_slack_ns=0.060551 hold_slack_ns=0.034431 timed_endpoints=19905
   exceptions=16 excepted_endpoints=796 max_delays_ns=8.695
   SIGNOFF PASS dpd_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The other checks (design, size, placement, structure, antenna, equiv, bench, grid, crossings, parasitics,
corners, coverage, constrained, exceptions, sdc, macros) passed as well. The lock check is not applicable in a
clone outside the project's workspace. In the workspace, ``signoff run signoff/dpd_top.toml --only lock`` passes
(3 of 3 items).

- The goals check holds the new power goal: 48.34 mW against at most 58.8 mW, on the whole workload run at the
  typical corner, with 100% of 149,413 pins annotated.
- The worst setup path is u_engine.u_seq.u_table_writer.tw_valid to u_table0.macro/B_WEN (+0.061 ns at slow).
  The table writer is clocked behind its own gate, so it launches later than the SRAM's clock pin. The worst hold
  is +0.034 ns at fast, from u_event_cdc/u_peer_sync.meta to the scan input of u_tx_dpd/direct[5], and +0.105 ns
  at typical on gram's data input.
- Static IR drop is 0.073% (0.87 mV) on VDD and 0.068% (0.81 mV) on VSS.
- The clock check reads 77.7 ps of clock-pin slew at typical (at most 150) and 0.409 ns between a core_clk port
  register and the mean arrival at slow (at most 0.5 ns with macros).
- Coverage is 99.6% of lines and 98.5% of branches. Mutants: 27 of 30 caught over all modules and 16 of 20 in
  control logic, with seven survivors whose reasons are in the verification plan.

The release bars
----------------

``signoff run signoff/dpd_top.toml --release -j 8`` in the same clone, after ``make views``, ran every check again
on the same build, with the figures just recorded in the clone's runs/signoff.csv::

   PASS  lvs          12 of 12 items passed, 457 s
   PASS  drc          3 of 3 items passed, 517 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

That runs/signoff.csv is the one committed after the run.

Own checks
----------

``make -k checks`` ran after the sign-off command in the same make target::

   SCAN SHIFT PASS: 2224 shifts on 8 chains
   FOUR STATE PASS: outputs known after reset, registers at their reset values, 64 samples out
   CLOCK REPORT PASS
   REGFILE REPORT PASS
   TOPMETAL2 PASS: no TopMetal2 in the layout
   PASS utilization: 51.95% of 2237 x 1081 um, target 52% +-1
   PASS aspect: 2.07:1, long edge south
   PASS pin order: west to east as planned
   SPLIT WIRES PASS: every extracted net reaches all its pins
   VIEWS LEF PASS: 161 signal pins on the south edge in the order of the pin table, 6 obstructed layers, size
   2256.96 x 1103.76 um
   VIEWS PASS (slow): model and chip SDC checked against the layout
   VIEWS PASS (fast): model and chip SDC checked against the layout
   VIEWS TIMING PASS

The regfile report gives 1,318 endpoints with a worst slack of +0.512 ns, on the read arc from
u_engine.u_regfile.addr1_q[0] to lane 0's operand_x[14], against +0.080 ns at 1.0. Its launch and capture clock
paths share clkbuf_0_u_engine.engine_clk_regs, with 1.163 ns of insertion below it to the read-address register
and 1.042 ns to the operand register. The 32 entry gates' enable checks are in the group, the worst at +2.139 ns.
The clock report gives core_clk 0.988 ns of spread over 4,067 registers at slow in the view from an ideal edge.
The model against flat timing differs by 5.8 ps at most at slow and 2.3 ps at fast, against the 10 ps
tolerance. The scan shift walked a one through each of the eight chains (554 or 555 flops) with no wrong bit.

Views
-----

``make views`` completed and wrote dpd_top.gds, dpd_top.lef, dpd_top_{slow,typ,fast}.lib, dpd_top.v,
dpd_top_pg.v, dpd_top_{slow,typ,fast}.spef, dpd_top_pins.txt and dpd_top_chip.sdc into build/views. The chip SDC
now takes its register arrivals from clock reports measured on this layout (core_clk 2.433, 1.517 and 1.006 ns,
hclk 1.009, 0.664 and 0.463 ns at slow, typical and fast). None of the views is committed.

Not run
-------

- DRC density rules, as sign-off's drc note says, and the inside of the SRAMs, which are the kit's black boxes
  in DRC and LVS.
- Faults, levels, frozen and rebuilt have nothing to judge in this project's configuration.
