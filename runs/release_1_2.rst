Release 1.2
===========

Release 1.2 was signed off at commit c9092c3. ``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record``
in a fresh clone of that commit, with an empty build folder, ended with SIGNOFF PASS at dpd_top: 29 checks passed,
the lock check among them, and frozen, rebuilt, levels, faults and record had nothing to judge. Every own check
passed. ``make views`` and its checks passed, and ``signoff run signoff/dpd_top.toml --release -j 8`` passed on
the same build. The run took 81.8 minutes. runs/signoff.csv is the one it recorded.

The release commit differs from the second candidate (b56b102) in the testbench, two own checks and documents
only. The flow, the RTL and the constraints are those of b56b102, and the run rebuilt the same layout: its final
DEF, netlist and synthesized netlist are byte for byte those of the second candidate, and its GDS differs only in
the time stamp of its header. Every layout figure below is therefore the second candidate's. The layout picture
runs/images/release_1_2_layout.png is drawn by scripts/layout_picture.py from the release run's final DEF.

.. image:: images/release_1_2_layout.png
   :alt: Final layout of release 1.2, SRAMs labelled, standard cells coloured by unit, the table-row channel framed

Release run
-----------

The verdict of ``make signoff`` at c9092c3::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  bench        16 of 16 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 152 s
   PASS  clocks       16 of 16 items passed, 166 s
   PASS  power        4 of 4 items passed, 288 s
   PASS  routing      6 of 6 items passed, 328 s
   PASS  gatesim      24 of 24 items passed, 437 s
   PASS  ir           2 of 2 items passed, 476 s
   PASS  lvs          12 of 12 items passed, 564 s
   PASS  rtl          7 of 7 items passed, 585 s
   PASS  mutants      2 of 2 items passed, 791 s
   PASS  drc          3 of 3 items passed, 1592 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_update_cycles=59971 bench_samples_per_cycle=1 bench_latency_cycles=12 synth_cells=37606
   die_area_um2=2.4911e+06 core_area_um2=2.4182e+06 cell_area_um2=6.721e+05 wire_length_um=2.5808e+06
   power_mw=51.989 period_ns=8 setup_slack_ns=0.087556 hold_slack_ns=0.032724 timed_endpoints=20337
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks (design, size, structure, placement, crossings, antenna, equiv, grid, parasitics, electrical,
corners, constrained, exceptions, sdc, macros) passed as well. The clone stood beside the project's workspace, so
the lock check compared the locked files, which it could not do for the candidates.

The own checks in the same make target all passed, with the figures of the second candidate (Candidate own checks
and views, below), and two new ones::

   BENCH VARIANTS PASS: at 8.0 8.695 ns the design passes every run and each changed copy fails at least one
   TABLE TRACE PASS: 0 failed checks, 0 reads of unwritten words on a valid page     (seeds 1, 2 and 3)

``make views`` wrote the typical model and the GDS (VIEWS PASS (typ)). The release run of sign-off, with an output
folder of its own, then ran every check again on the same build, with the figures just recorded in the clone's
runs/signoff.csv (13.2 minutes)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 121 s
   PASS  gatesim      24 of 24 items passed, 494 s
   PASS  ir           2 of 2 items passed, 539 s
   PASS  drc          3 of 3 items passed, 630 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Release 1.2 against the second candidate and release 1.1
   :header-rows: 1

   * - figure
     - 1.1 (release run, 8.695 ns)
     - second candidate (b56b102)
     - release 1.2 (c9092c3)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, gatesim open
     - SIGNOFF PASS
   * - gatesim (runs passed)
     - 24 of 24
     - 22 of 24
     - 24 of 24
   * - setup at slow (ns)
     - +0.061
     - +0.088
     - +0.088
   * - hold at fast (ns)
     - +0.034
     - +0.033
     - +0.033
   * - power on the workload (mW)
     - 48.34
     - 51.99
     - 51.99
   * - static IR drop, VDD (%)
     - 0.073
     - 0.077
     - 0.077
   * - placed cells
     - 47,438
     - 46,308
     - 46,308
   * - core_clk spread at slow, clock report (ns)
     - 0.99
     - 0.446
     - 0.446
   * - coverage, lines and branches (%)
     - 99.6, 98.5
     - 99.6, 98.7
     - 99.6, 98.7
   * - mutants caught, all and control
     - 27 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

The gatesim item
----------------

- Cause. In the second candidate, both_resets failed on both netlists from every random start at 8.0 ns with
  three DAC codes. scripts/table_trace.sh showed that after an apply the first two samples used, in taps 1 and 2,
  earlier samples clipped under the old configuration, as the design's delay line holds them, and that one of
  them addressed a table word the run never wrote. The bench's model clipped those samples again with the new
  configuration and counted the word as known (details under the candidate runs, below).
- Fix. Commit 99b0a2e corrected the bench: taps 1 and 2 take the earlier samples as held, each clipped under the
  state that applied to it, and the ramp loads write whole pages of taps 1 and 2 with a non-zero pattern. The
  release notes give the change hunk by hunk. Runs, seeds, stream lengths and checks are unchanged, and so is the
  bench's random stream.
- Runs. On the RTL all twelve entries pass at 8.0 and 8.695 ns, and the update takes 59,971 cycles. The old bench
  fails both_resets at 8.0 ns in scripts/table_trace.sh with seed 1 (3 failed checks, 4 reads of unwritten words
  outside bypass), and the new bench passes it with seeds 1 to 3. scripts/bench_variants.sh builds two copies of the
  RTL, one whose taps 1 and 2 clip the earlier raw samples again with the current configuration (the old model's
  reading) and one that clears the delay line when an apply's clip levels load. The new bench fails the first in
  apply, fabric_reset, both_resets and errors,ordering at 8.0 ns, and the second in transmit, apply, commands,
  fabric_reset, both_resets and errors,ordering (make checks of the release run). The old bench passes every run of
  the first copy. ``signoff run --only gatesim`` on the second candidate's netlists passed all 24 runs with the new
  bench, and nothing failed under the pending row, so the row was removed. Coverage and mutants on the new bench
  give the candidate's figures and the same six survivors.

Candidate runs
--------------

Two candidate runs came before the release, each ``make signoff THREADS=8 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder.

- The first candidate (06cd1bf) ended with SIGNOFF FAIL: 27 checks passed and gatesim failed.
- The second candidate (b56b102) adds two flow changes, a clock tree for each side of the table strip and
  electrical repair after power recovery, and listed the gatesim failure in signoff/pending. It ended with
  SIGNOFF OPEN: 27 checks passed, and gatesim was the open item. ``make views`` and every own check passed after
  it, and ``signoff run --release`` failed on the open item alone.

The path classes at each stage are in the path-class record (125 MHz speed grade: path classes). After b56b102
the tree stage's script was rewritten in form only, and rerun on the candidate's build its log and report were
unchanged.

Flow
----

.. list-table:: Second candidate run (b56b102), 74.8 minutes in all
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 35
     - 37,606 cells, 4,545 flops after scan replacement, 40 clock gates
   * - scan replacement, floorplan, power grid, placement, scan stitching
     - 18
     - 286 rows, core 2,236.8 x 1,081.08 um at 51.81%; eight chains of 568 or 569 flops
   * - repair (ideal clocks)
     - 63
     - 4,315 buffers in 970 nets, 1,220 drive-1 drivers of long nets given their drive-2 cell
   * - clock tree and repair
     - 103
     - 40 trunk buffers at the clock gates, 2 region buffers for the ungated core_clk registers, 13 delay
       buffers, 267 hold buffers; setup +0.14 ns on the estimate
   * - global route and repair
     - 253
     - overflow 0; 1,734 cells downsized by power recovery, then 485 resized and 269 buffers in 305 nets by
       electrical repair; setup +0.13 ns, hold +0.05 ns on the estimate
   * - detailed route and ECO rounds 0 and 1
     - 2,237
     - 0 router markers; setup +0.088 ns and hold +0.033 ns at round 0, 12 changed nets in round 1
   * - fill, outputs and extraction
     - 87
     - setup +0.09 ns, hold +0.03 ns over three corners

Candidate sign-off
------------------

The verdict of ``make signoff`` in the second candidate run::

   PASS  slack        36 of 36 items passed, 88 s
   PASS  clocks       16 of 16 items passed, 129 s
   PASS  power        4 of 4 items passed, 224 s
   PASS  routing      6 of 6 items passed, 252 s
   OPEN  gatesim      22 of 24 items passed, 294 s
           fail synth/test=both_resets: fails from seed1, seed2, seed3: BENCH FAIL: 3 checks failed
           fail final/test=both_resets: fails from seed1, seed2, seed3: BENCH FAIL: 3 checks failed
   PASS  ir           2 of 2 items passed, 385 s
   PASS  rtl          7 of 7 items passed, 432 s
   PASS  lvs          12 of 12 items passed, 438 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  drc          3 of 3 items passed, 1427 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_update_cycles=59971 bench_samples_per_cycle=1 bench_latency_cycles=12 synth_cells=37606
   die_area_um2=2.4911e+06 core_area_um2=2.4182e+06 cell_area_um2=6.721e+05 wire_length_um=2.5808e+06
   power_mw=51.989 period_ns=8 setup_slack_ns=0.087556 hold_slack_ns=0.032724 timed_endpoints=20337
   SIGNOFF OPEN dpd_top (not signed off): 27 passed; open: gatesim; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The other checks (design, size, structure, grid, placement, equiv, crossings, antenna, bench, parasitics,
corners, constrained, exceptions, sdc, macros, coverage, electrical) passed as well. The lock check is not
applicable in a clone outside the project's workspace, and in the workspace it passes (3 of 3 items).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - 1.1 (release run, 8.695 ns)
     - first candidate (06cd1bf)
     - second candidate (b56b102)
   * - setup at slow (ns)
     - +0.061
     - +0.112
     - +0.088
   * - hold at fast (ns)
     - +0.034
     - +0.032
     - +0.033
   * - power on the workload (mW)
     - 48.34
     - 52.21
     - 51.99
   * - static IR drop, VDD (%)
     - 0.073
     - 0.06
     - 0.077
   * - placed cells
     - 47,438
     - 46,130
     - 46,308
   * - worst clock-pin slew at typical (ps, at most 150)
     - \-
     - 82.7
     - 134.1
   * - port-register offset from the mean at slow (ns, at most 0.5)
     - 0.409
     - 0.446
     - 0.329 (hclk), 0.203 (core_clk)

- Setup is +0.088 ns at slow, from u_engine.u_seq.u_table_writer.point_q[0] to tw_data[17], the table writer's
  point arithmetic. Hold is +0.033 ns at fast (u_tx_dpd/u_tap2/read_data[22] to the scan input of
  u_core_ctrl.read_data[2][22]), +0.076 ns at typical and +0.146 ns at slow.
- scan_en reaches 4,586 loads through 821 buffers on the final layout (1.1: 810 buffers and 4,478 loads), since
  setup repair holds it low and only hold and electrical repair see it.
- The worst clock-pin slew at typical is 134 ps at u_tx_dpd/u_tap0/read_data[5], under the 150 ps limit but
  above the first candidate's 83 ps. That leaf's parent also drives table0's two clock pins, 374 and 403 um away.

Power by group and by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Power by group on the workload (mW), sign-off's power check at the typical corner
   :header-rows: 1

   * - group
     - 1.1 at 8.695 ns
     - first candidate at 8.0 ns
     - second candidate at 8.0 ns
   * - clock network
     - 8.52
     - 8.91
     - 8.60
   * - sequential
     - 16.36
     - 18.04
     - 17.99
   * - combinational
     - 5.32
     - 5.68
     - 5.82
   * - macro
     - 18.15
     - 19.57
     - 19.57
   * - leakage
     - 0.01
     - 0.01
     - 0.01
   * - total
     - 48.34
     - 52.21
     - 51.99

.. list-table:: Power by unit on the workload (mW), sign-off's per-instance table summed by scripts/power_by_unit.py
   :header-rows: 1

   * - unit
     - 1.1 at 8.695 ns
     - second candidate at 8.0 ns
   * - clock tree buffers
     - 8.45
     - 8.54
   * - table0, table1, table2 SRAMs (each)
     - 4.21 to 4.22
     - 4.58
   * - predistorter (tap reads, interpolation, sum)
     - 3.60
     - 3.97
   * - basis generator
     - 3.59
     - 3.86
   * - lane 1, lane 0
     - 3.04, 3.11
     - 3.26, 3.26
   * - capture_x, capture_y SRAMs (each)
     - 2.73
     - 2.89
   * - transmit front end
     - 1.50
     - 1.72
   * - sequencer and table writer
     - 1.45
     - 1.54
   * - core control
     - 1.20
     - 1.31
   * - repair, hold and port buffers
     - 1.06
     - 1.14
   * - access crossing
     - 1.04
     - 1.06
   * - ADC front end
     - 0.70
     - 0.81
   * - AHB slave
     - 0.72
     - 0.72
   * - register file
     - 0.17
     - 0.66
   * - the rest (engine gate, normalizer, capture, event crossing, gram SRAM, divider, fill, lockup latch)
     - 0.60
     - 0.62
   * - total
     - 48.34
     - 51.99

Most units grow by about the frequency ratio (8.7%). The register file grows by 0.49 mW, since its read address
is now decoded into 108 more flops before the register.

The gatesim item in the candidates
----------------------------------

Every seed of both_resets fails on both netlists, and the run with all ones passes. Each failing run reports
three DAC codes that no mix of the configurations seen and the reset values explains::

   [261684000 ps] CHECK FAILED: DAC code of sample from the bench (x 0x869a, sent in core cycle 32698):
                  got 0xc7d, expected | 0x241 from {gain 3b51 bias ff3c clip d3ca..19cb bypass 0, page 1, valid 10, tables}

In the first candidate we found that the RTL fails the same way at 8.0 ns under Verilator's random
initialization and passes at 8.695 ns, that the 1.1 netlists fail at 8.0 ns too, and that the RTL passes once the
SRAM model's arrays start at zero. scripts/table_trace.sh showed the cause. It built the bench of the time on the
RTL with every register and SRAM word at a random start, binds trace modules into tx_dpd, the table wrappers and
core_ctrl, and listed every read of a table word of a valid page that no write reached. At 8.0 ns with seed 1::

   261628.0 ns: tap 2 reads unwritten word 27 of page 1 for the sample -11318 (history 2502 -25806); the tap's
   sample entered stage 5 at 223076.0 ns, before the apply at 223324.0 ns
   304700.0 ns: tap 1 reads unwritten word 47 of page 1 for the sample 4124 (history -20514 -15787); the tap's
   sample entered stage 5 at 266124.0 ns, before the apply at 266356.0 ns
   304700.0 ns: tap 2 reads unwritten word 66 of page 1 for the sample 4124 (history -20514 -15787); the tap's
   sample entered stage 5 at 266116.0 ns, before the apply at 266356.0 ns
   TABLE TRACE: 3 failed checks, 7 reads of unwritten words on a valid page

Each order of both_resets begins with randomize_state, which applies a new configuration after the core reset of
the order before, writes a ramp into words 76 to 180 of page 1 (zero in taps 1 and 2), sets page 1 valid and may
swap to it. The first two samples of the next stream then use, in taps 1 and 2, samples that were clipped at the
reset's full range before the apply. The design holds them as they were clipped, as the specification's stage 5
delay line says. Sample -25806 addresses word 27, which no write reached. The bench's model instead clips those
earlier samples again with the new configuration (clip_sample of x1 and x2 with the state of the current sample),
so it expects word 83, inside the ramp, and counts the word as known. The word's power-up content is zero in the
RTL run of sign-off's bench check and random in its gate-level runs, so only gatesim fails. At 8.695 ns the
bench's random draws lead to no such read (the same script lists none). All seven reads listed at 8.0 ns are for
samples that entered stage 5 before an apply, and two of the three applies change the DAC code.

The design follows its specification here, and passing the run needed a change to the testbench, which was then
locked: its model had to take the earlier samples as they were clipped, or its ramp loads had to write whole
pages. The item stood in signoff/pending with this reason until the release commit, which makes both changes
(The gatesim item, above). The script has since learned to leave out reads in bypass, so the old bench now gives
four such reads at 8.0 ns with seed 1, all outside bypass, with the same three failed checks.

Route against global route
--------------------------

The ten worst endpoints after the detailed route, from the flow's extraction of route.odb scaled to slow (round 0
of the ECO), against the global-route estimate of groute.odb::

   endpoint                                                routed    global route   move
   u_engine.u_seq.u_table_writer.tw_data[17]               +0.088    +0.247         -0.159
   u_engine.u_seq.u_table_writer.tw_data[29]               +0.101    +0.176         -0.075
   u_engine.u_seq.u_table_writer.tw_data[18]               +0.101    +0.234         -0.133
   u_table0.macro/B_MEN                                    +0.106    +0.582         -0.476
   u_engine.u_seq.u_table_writer.tw_data[30]               +0.112    +0.216         -0.104
   u_engine.u_seq.u_table_writer.tw_data[28]               +0.115    +0.228         -0.113
   u_engine.u_seq.u_table_writer.tw_data[24]               +0.133    +0.212         -0.079
   u_engine.u_seq.u_table_writer.tw_data[26]               +0.139    +0.232         -0.093
   u_engine.u_seq.u_table_writer.tw_data[27]               +0.146    +0.211         -0.065
   u_engine.u_seq.u_table_writer.tw_data[23]               +0.152    +0.231         -0.079

Nine of the ten move by 0.07 to 0.16 ns, against 0.39 to 1.47 ns in the first candidate. The first candidate's
power recovery at global route had downsized 1,725 cells without regard to the slew limit and left 1,364 pins
over 1.0 ns, among them the drive-1 drivers of the B_WEN net (1.26 to 1.67 ns of slew on the estimate, 2.0 ns at
the SRAM pins once extracted). Electrical repair now runs again after recovery. The B_WEN path then reads
+3.15 ns at global route and leaves the ten worst. The exception is table0's B_MEN, which moves 0.48 ns along a
chain of 18 cells, nine of them wire buffers, from the table writer to the west table. Each stage extracts a
little above its estimate, and no single net accounts for the move. Round 0 ended with setup +0.088 ns, so round 1
changed only 12 nets (246 in the first candidate).

Clock tree
----------

.. list-table:: core_clk at slow, clock report on the final layout
   :header-rows: 1

   * - figure
     - 1.1 (release run)
     - first candidate
     - second candidate
   * - registers
     - 4,067
     - 4,175
     - 4,175
   * - insertion min / mean / max (ns)
     - 2.208 / 2.632 / 3.227
     - 2.165 / 2.322 / 2.792
     - 2.135 / 2.273 / 2.581
   * - spread over the registers (ns)
     - 1.019
     - 0.626
     - 0.446
   * - worst tree slew (ns)
     - \-
     - 0.499
     - 0.209
   * - delay buffers from the tree builder
     - 47
     - 13
     - 13
   * - hold buffers at the tree stage
     - 394
     - 277
     - 267
   * - clock network power on the workload (mW)
     - 8.52 at 8.695 ns
     - 8.91 at 8.0 ns
     - 8.60 at 8.0 ns
   * - table A_CLK against the tap registers (ns)
     - -0.047, -0.020, -0.015
     - -0.185, -0.198, -0.197
     - -0.243, -0.207, -0.206
   * - table B_CLK against the table writer's registers (ns)
     - +0.373, +0.399, +0.235
     - -0.130, -0.224, -0.184
     - -0.276, -0.293, -0.287

The 1.1 column comes from the same clock report run on the release 1.1 database. The spread now meets its
0.5 ns target. In the first candidate the 996 ungated core_clk registers had one H-tree over both sides of the
table strip: 534 of them in the south band (the transmit path and its taps) and 462 north of the tables (core
control, the crossings, the ADC front end). Its bottom level joined leaf clusters to branch points across the
strip, up to 1.1 mm away. clkbuf_5_10__f_core_clk_regs drove five leaves 440 to 880 um off, reaching them at
0.48 ns of slew once extracted, and those registers were the latest at 2.79 ns. In the second candidate each side
has a buffer and a tree of its own. Their leaves lie within 340 um of their parents, except two north leaves, one
at the channel mouth (585 um) and one further north (404 um). hclk keeps one tree, because only 13 of its
registers sit south of the tables, and a trial split of it added 0.5 ns to its insertion.

Candidate own checks and views
------------------------------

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

The regfile report gives 1,424 endpoints with a worst slack of +0.801 ns (a read-address flop to scan_out[1]).
The read arc is +2.305 ns, from u_engine.u_regfile.addr1_q[60] to lane 1's operand_x[16], against +0.512 ns at
1.1 at 8.695 ns and -0.162 ns for the 1.1 layout at 8.0 ns. The view check compared 590 port checks at each
corner, and the models differ from flat timing by 8.9 ps at most at slow and 3.7 ps at fast, against the 10 ps
tolerance.

``make views`` then wrote the typical model and the GDS (VIEWS PASS (typ)), so build/views holds dpd_top.gds,
dpd_top.lef, the max and min Liberty models at slow, typical and fast, dpd_top.v, dpd_top_pg.v, the three SPEF
files, dpd_top_pins.txt and dpd_top_chip.sdc. The chip SDC takes its register arrivals from clock reports on this
layout: core_clk 2.123, 1.324 and 0.877 ns, hclk 0.990, 0.658 and 0.463 ns at slow, typical and fast. None of the
views is committed.

Candidate release bars
----------------------

``signoff run signoff/dpd_top.toml --release -j 8``, with an output folder of its own, in the same clone after
``make views``, ran every check again on the same build, with the figures just recorded in the clone's
runs/signoff.csv. A release allows no open item, so gatesim counts as failed there::

   FAIL  gatesim      22 of 24 items passed, 377 s
           fail synth/test=both_resets: fails from seed1, seed2, seed3: BENCH FAIL: 3 checks failed
           fail final/test=both_resets: fails from seed1, seed2, seed3: BENCH FAIL: 3 checks failed
   PASS  ir           2 of 2 items passed, 442 s
   PASS  drc          3 of 3 items passed, 496 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dpd_top (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, rebuilt,
   levels, faults

Every other check passed, the record check included. That candidate's runs/signoff.csv was not committed, because
the candidate was not released.

Not run
-------

- DRC density rules, as sign-off's drc note says, and the inside of the SRAMs, which are the kit's black boxes
  in DRC and LVS.
- Faults, levels, frozen and rebuilt have nothing to judge in this project's configuration.
- The first candidate's ``make views`` was run later on its build, and its typical model passed its check too.
- scripts/table_trace.sh is judged on both_resets alone. From a random start in Verilator, the RTL's
  asynchronous resets act only on an edge, so other runs can fail there for reasons the netlists and the silicon
  do not share (verification plan, Limits).
