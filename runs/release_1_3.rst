Release 1.3
===========

Release 1.3 hands off dpd_top (two lanes, 125 MHz) and the four-lane derivative dpd_top_4lane (115 MHz). The
release run signed off dpd_top again, with every own check, ``make views`` and ``--release`` passing, its flow at
commit 433e2b8. The derivative's first two runs in the same clone did not pass; its third, with the ECO of commit
90d1373 in a clean clone of that commit, ended with SIGNOFF PASS and every own check (below). The two parts were
therefore not signed off at one commit: 90d1373 changed the ECO's rule for late port registers, which cannot act
on dpd_top's layout (its ECO found no port register above 0.4 ns, and the rule acts above 0.5 ns), but dpd_top was
not rebuilt at 90d1373.

.. image:: images/release_1_3_layout.png
   :alt: Final layout of dpd_top from the release run: SRAMs labelled, standard cells coloured by unit, the
         table-row channel framed

The picture (runs/images/release_1_3_layout.png) is drawn by scripts/layout_picture.py at 900 pixels from the
release run's final DEF. It equals byte for byte the picture drawn from the candidate run's final DEF (below),
which was release 1.2's.

The release run
---------------

A clean clone of the project beside its workspace, with an empty build folder, ran both parts side by side, each
in its own build folder at a pinned thread count:

- ``make groute CONFIG=dpd_top THREADS=5`` and ``make groute CONFIG=dpd_top_4lane THREADS=10`` at commit
  5eeb073, from synthesis to the global route;
- the clone then moved to commit 433e2b8, which changed flow/eco.tcl (the ECO's rule for late port registers'
  clocks) and a run record and nothing that the stages up to the global route read. ``make signoff CONFIG=dpd_top
  THREADS=5 SIGNOFF_THREADS=5 SIGNOFF_ARGS=--record`` and ``make signoff CONFIG=dpd_top_4lane THREADS=10
  SIGNOFF_THREADS=10 SIGNOFF_ARGS=--record`` rebuilt nothing before the detailed route (the stages depend on the
  content of their inputs), and built and signed off the rest.

The commits after 433e2b8 change documents only, so a clean clone of the release commit rebuilds the same
databases.

dpd_top
~~~~~~~

Flow times at five threads, beside the derivative's run and, for 27 minutes, a CI run: synthesis 52 s, repair
98 s, clock tree 159 s, global route 544 s, detailed route with the ECO rounds 5,704 s, finish 126 s, GDS 10 s.
The route had 1,085 violations after the router's fourth iteration and none after its tenth (iteration 9, counting from 0), as in release
1.2. The ECO ended after round 1 at setup +0.088 ns and hold +0.033 ns with its margins met; its two new rules
(slew violators that a repair leaves, and port registers' clocks) changed nothing, and no port register's clock
came within 0.4 ns of the rule's limit. Sign-off (``signoff run signoff/dpd_top.toml -j 5 --record``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  crossings    7 of 7 items passed, 75 s
   PASS  placement    3 of 3 items passed, 121 s
   PASS  parasitics   3 of 3 items passed, 171 s
   PASS  electrical   19 of 19 items passed, 171 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  corners      12 of 12 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  bench        16 of 16 items passed, 192 s
   PASS  constrained  19 of 19 items passed, 310 s
   PASS  clocks       16 of 16 items passed, 311 s
   PASS  exceptions   3 of 3 items passed, 318 s
   PASS  sdc          23 of 23 items passed, 320 s
   PASS  routing      6 of 6 items passed, 345 s
   PASS  power        4 of 4 items passed, 381 s
   PASS  macros       15 of 15 items passed, 491 s
   PASS  lvs          12 of 12 items passed, 620 s
   PASS  ir           2 of 2 items passed, 734 s
   PASS  gatesim      24 of 24 items passed, 1508 s
   PASS  rtl          7 of 7 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 1762 s
   PASS  mutants      2 of 2 items passed, 1908 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=59971 bench_samples_per_cycle=1 bench_latency_cycles=12 synth_cells=37606
   die_area_um2=2.4911e+06 core_area_um2=2.4182e+06 cell_area_um2=6.721e+05 wire_length_um=2.5808e+06
   power_mw=51.989 period_ns=8 setup_slack_ns=0.087556 hold_slack_ns=0.032724 timed_endpoints=20337
   exceptions=16 excepted_endpoints=796 max_delays_ns=8
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that --record wrote are release 1.2's: runs/signoff.csv in the clone was unchanged after the run. The
own checks of the same target all passed: SCAN SHIFT PASS (2,280 shifts on 8 chains), FOUR STATE PASS, CLOCK
REPORT PASS, REGFILE REPORT PASS, TOPMETAL2 PASS, the floorplan on the final layout, SPLIT WIRES PASS, VIEWS LEF
PASS, VIEWS PASS (slow) and (fast), BENCH VARIANTS PASS at 8.0 and 8.695 ns, and TABLE TRACE PASS (seeds 1 to 3).
From synthesis to the end of the checks the part took 2 hours 36 minutes (03:12 to 05:48 on the run's clock),
sign-off and checks 43 minutes of it.

``make views CONFIG=dpd_top THREADS=5`` then wrote the views (45 s), ``make check-views-lef check-views-timing``
passed (VIEWS LEF PASS: 161 signal pins on the south edge in the order of the pin table, 6 obstructed layers,
size 2256.96 x 1103.76 um; VIEWS TIMING PASS; 50 s), and ``signoff run signoff/dpd_top.toml --release -j 5 --out
build/signoff/release`` ran every check again on the same build (1,378 s)::

   PASS  lock         3 of 3 items passed, 0 s
   ...
   PASS  mutants      2 of 2 items passed, 1371 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against release 1.2
^^^^^^^^^^^^^^^^^^^

The release run's figures equal release 1.2's row of runs/signoff.csv, and its ECO rounds, route counts and
picture equal those of the 1.3 candidate run (commit 90e0abc, below), whose final DEF and netlist equalled 1.2's
byte for byte. The candidate's build folder was not kept, so the release run's DEF was not compared with cmp.
Since 1.2 the flow gained settings that dpd_top leaves at their values, the route's stop, three ECO rules that do
not act on its layout, and checks (release notes, Release 1.3).

dpd_top_4lane
~~~~~~~~~~~~~

The derivative was built in the same clone beside dpd_top at ten threads. Its first release run, at commit
cc67014, and its second, at 433e2b8, are recorded with their figures in runs/four_lane.rst (Release run at commit
cc67014, Release run at commit 433e2b8). Both repeated trial j's route exactly (1,283 violations after four router
iterations, none after fourteen, 19 antenna nets repaired), and neither passed:

- at cc67014 the ECO reached setup +0.135 ns and hold +0.032 ns, and sign-off failed electrical (two nets that
  the global route takes about 5 mm round the table row, 2.593 ns of slew against 2.507 ns) and clocks (the port
  register u_adc_front/sample_valid 0.596 ns after core_clk's mean against 0.5 ns), with 21 other checks passed
  and six not yet seen when the session running it was ended;
- at 433e2b8 the ECO's new slew rule cleared both nets, but its clock rule, which doubled the drive of the
  register's leaf buffer and of that buffer's parent, moved a whole subtree earlier; hold repair then lengthened
  the transmit front's counter paths and setup fell to -0.598 ns in round 3. The run was stopped in round 4.

A third run, with the ECO of commit 90d1373 (a late port register's clock pin moves alone to a nearby leaf of its
tree), started from the same global route in a clean clone at 12 threads: its route repeated the others' count
for count, and its ECO moved sample_valid's clock pin from clknet_leaf_23 to clknet_leaf_25 in round 1 (no port
register was late after it) and doubled the two slew violators' drivers in round 2:

.. code-block:: text

   round   setup (ns)   hold (ns)   violators
   0       -1.378       -0.105      13
   1       -0.192       -0.056       2
   2       -0.124       +0.032       0
   3       +0.129       +0.032       0          margins met, the ECO ends

The ECO met its margins after round 3 (build/flow_4lane/reports/eco.txt of that run), the first time a
derivative route has. Flow times at twelve threads: clock tree 315 s and global route 1,370 s (both at ten threads
in the release run's clone, copied), detailed route with the ECO rounds 8,331 s (8.1 GB), finish 212 s, GDS 12 s.
Sign-off (``signoff run signoff/dpd_top_4lane.toml -D flow=build/flow_4lane -j 12 --record``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  bench        16 of 16 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  crossings    7 of 7 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  corners      12 of 12 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  macros       15 of 15 items passed, 147 s
   PASS  constrained  19 of 19 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 256 s
   PASS  exceptions   3 of 3 items passed, 257 s
   PASS  sdc          23 of 23 items passed, 257 s
   PASS  gatesim      24 of 24 items passed, 459 s
   PASS  power        4 of 4 items passed, 479 s
   PASS  routing      6 of 6 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 630 s
   PASS  ir           2 of 2 items passed, 686 s
   PASS  lvs          12 of 12 items passed, 837 s
   PASS  drc          3 of 3 items passed, 2591 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=31383 bench_samples_per_cycle=1 bench_latency_cycles=12 synth_cells=59480
   die_area_um2=2.8584e+06 core_area_um2=2.7806e+06 cell_area_um2=9.0059e+05 wire_length_um=4.6374e+06
   power_mw=44.126 period_ns=8.695 setup_slack_ns=0.1288 hold_slack_ns=0.031907 timed_endpoints=24290
   exceptions=16 excepted_endpoints=796 max_delays_ns=8.695
   SIGNOFF PASS dpd_top_4lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

From its report: power 44.13 mW on the workload at typical, 7.51 mW of it in the clock network (plan: at most
12 mW); static IR drop 0.057% on VDD and 0.055% on VSS; clock-pin slew at typical at most 124.1 ps
(u_tx_front/scaled[8]); port-register skew at slow at most 0.472 ns on hclk (u_access_cdc/destination_data[121])
and 0.224 ns on core_clk (u_adc_front/sample[0]; sample_valid, moved, is no longer the worst), 0 of 245 and 0 of
58 port registers over 0.5 ns; mutants 29 of 30 and 17 of 20 in control (survivors 11, 96, 99 and 110, as
listed in the run's notes); the die goal, 2,858,355 against at most 2,870,000 um2, passed under goals.

The own checks of the same target passed: SCAN SHIFT PASS (2,772 shifts on 8 chains), CLOCK REPORT PASS,
REGFILE REPORT PASS, TOPMETAL2 PASS, the floorplan on the final layout, SPLIT WIRES PASS. The clock report on the
final layout: core_clk over 5,160 registers 2.705 / 2.873 / 3.561 ns (min / mean / max) at slow, a spread of
0.856 ns, against the plan's 0.5 ns (not met; 0.521 ns at the tree stage); the 832 register-file entry flops'
clock pins at most 109, 73 and 51 ps of slew at slow, typical and fast (below 150 ps at every corner). The regfile
report: 1,603 endpoints in the group regfile, none failing, worst +0.651 ns on the read arc (addr1_q[47] to lane
1's operand_x[13]); the 32 entry-gate enables timed, worst +2.930 ns; 6 timing exceptions, none touching the
register file.

``make views CONFIG=dpd_top_4lane THREADS=12`` then wrote the derivative's views into build/views_4lane (261
s), and ``make check-views-lef check-views-timing CONFIG=dpd_top_4lane`` gave VIEWS LEF PASS (161 signal pins
on the south edge in the order of its pin table, 6 obstructed layers, size 2377.92 x 1202.04 um) and VIEWS
TIMING FAIL with 4 differences, all at hresetn's rise against hclk (its recovery and removal, which the models
give as input setup and hold):

.. code-block:: text

   FAIL slow: input setup of hresetn (rise) from hclk, slack 2.2813 ns flat and 2.2167 ns in the model, -64.6 ps
   FAIL slow: input hold of hresetn (rise) from hclk, slack 0.7002 ns flat and 0.7586 ns in the model, +58.4 ps
   FAIL fast: input setup of hresetn (rise) from hclk, slack 4.4049 ns flat and 4.3827 ns in the model, -22.2 ps
   FAIL fast: input hold of hresetn (rise) from hclk, slack 0.1154 ns flat and 0.1355 ns in the model, +20.1 ps

Every other check of the 183 inputs and 112 outputs at each corner stayed within the check's 10 ps (output
clock-to-output within 1 ps). The models read hresetn's removal up to 58.4 ps more optimistically than flat
timing, against at least 0.115 ns of slack; the cause was not found. On dpd_top's views of this run the same
check differs by 4.6 ps at slow (slack 2.7033 ns flat, 2.6987 ns in the model), where the flat recovery path from
hresetn arrives at 7.596 ns; on the derivative's it arrives at 8.182 ns, 0.59 ns later, and the model's required
time is the one to read first (build/views_4lane/check_timing, flat_slow.txt and model_slow.txt). So the derivative's
views are written but not accepted: its hand-off is open on this item.

``signoff run signoff/dpd_top_4lane.toml -D flow=build/flow_4lane --release -j 14 --out build/signoff/release_4lane``
then ran every check again on the same build (841 s) and ended with SIGNOFF PASS dpd_top_4lane: 30 passed (lock
and record among them: the record compared its 18 items with the row that the first pass wrote); not
applicable: frozen, rebuilt, levels, faults.

dpd_top candidate run
---------------------

Before the release run, ``make signoff CONFIG=dpd_top THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in a
fresh clone of commit 90e0abc, with an empty build folder, took 74.4 minutes (4,466 s) and ended with SIGNOFF PASS
at dpd_top (28 passed; the lock not applicable, since the clone stood away from the workspace). The clone, moved
beside the workspace, then passed ``make views`` and ``signoff run signoff/dpd_top.toml --release`` (30 passed).
Its final DEF and final netlist equalled those of the release 1.2 run byte for byte, and its synthesized netlist
differed from 1.2's only in the source-line attributes of dpd_top.sv, which moved when the lane count became the
define DPD_LANES.
