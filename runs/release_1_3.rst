Release 1.3
===========

Release 1.3 is to hand off dpd_top (two lanes, 125 MHz) and the four-lane derivative dpd_top_4lane (115 MHz)
together: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of the release commit builds and signs off both,
``make views`` and its checks follow for both, and ``signoff run signoff/NAME.toml --release`` for each. That run
has not been made. This record holds what stands so far: dpd_top's candidate run, below, and the derivative's
closure (runs, four-lane derivative, Closure).

.. image:: images/release_1_3_layout.png
   :alt: Final layout of dpd_top from the candidate run (release 1.2's layout), SRAMs labelled, standard cells
         coloured by unit, the table-row channel framed

The picture (runs/images/release_1_3_layout.png) is drawn by scripts/layout_picture.py, at 900 pixels for the
README, from the candidate run's final DEF.

dpd_top candidate run
---------------------

``make signoff CONFIG=dpd_top THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
90e0abc, with an empty build folder, took 74.4 minutes (4,466 s) and ended with SIGNOFF PASS at dpd_top::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no locked files beside the clone, so nothing was compared)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 37 s
   PASS  crossings    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  bench        16 of 16 items passed, 68 s
   PASS  parasitics   3 of 3 items passed, 85 s
   PASS  electrical   19 of 19 items passed, 85 s
   PASS  corners      12 of 12 items passed, 86 s
   PASS  slack        36 of 36 items passed, 86 s
   PASS  clocks       16 of 16 items passed, 146 s
   PASS  constrained  19 of 19 items passed, 147 s
   PASS  exceptions   3 of 3 items passed, 152 s
   PASS  sdc          23 of 23 items passed, 152 s
   PASS  macros       15 of 15 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  routing      6 of 6 items passed, 239 s
   PASS  power        4 of 4 items passed, 306 s
   PASS  gatesim      24 of 24 items passed, 338 s
   PASS  ir           2 of 2 items passed, 399 s
   PASS  lvs          12 of 12 items passed, 455 s
   PASS  rtl          7 of 7 items passed, 475 s
   PASS  mutants      2 of 2 items passed, 637 s
   PASS  drc          3 of 3 items passed, 1368 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_update_cycles=59971 bench_samples_per_cycle=1 bench_latency_cycles=12 synth_cells=37606
   die_area_um2=2.4911e+06 core_area_um2=2.4182e+06 cell_area_um2=6.721e+05 wire_length_um=2.5808e+06
   power_mw=51.989 period_ns=8 setup_slack_ns=0.087556 hold_slack_ns=0.032724 timed_endpoints=20337
   exceptions=16 excepted_endpoints=796 max_delays_ns=8
   SIGNOFF PASS dpd_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone stood under /var/cache, away from the project's workspace, so its lock check had no locked files to
compare (N/A). The figures that --record wrote are those of release 1.2's row: runs/signoff.csv in the clone was
unchanged after the run. Flow times: synthesis 32 s, scan replacement 2 s, floorplan and grid 3 s, placement
9 s, scan stitching 5 s, repair 59 s, clock tree 92 s, global route 239 s, detailed route with the ECO rounds
2,086 s, finish 83 s, GDS 5 s. The route had 1,085 violations after the router's fourth iteration, within
scripts/route_watch.py's limit of 2,000, as release 1.2's route had.

The own checks in the same make target all passed: SCAN SHIFT PASS (2,280 shifts on 8 chains), FOUR STATE PASS,
CLOCK REPORT PASS, REGFILE REPORT PASS (now read as sign-off reads the constraints), TOPMETAL2 PASS, the floorplan
on the final layout, SPLIT WIRES PASS, VIEWS LEF PASS, VIEWS PASS (slow) and (fast), VIEWS TIMING PASS, BENCH
VARIANTS PASS and TABLE TRACE PASS (seeds 1 to 3).

The clone was then moved beside the project's workspace (the same file system, so its build stayed as built).
``make views CONFIG=dpd_top`` wrote the typical model that the checks had not needed (35 s), and ``signoff run
signoff/dpd_top.toml --release -j 8 --out build/signoff/release`` ran every check again on the same build (541 s)::

   PASS  lock         3 of 3 items passed, 0 s
   ...
   PASS  drc          3 of 3 items passed, 388 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the first pass passed again, and lock and record with them.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

The candidate's final DEF and final netlist equal those of the release 1.2 run byte for byte (compared with cmp),
and its synthesized netlist differs from 1.2's only in the source-line attributes of dpd_top.sv, which moved when
the lane count became the define DPD_LANES. Its place and global-route DEFs equal 1.2's too (the same comparison
on ``make CONFIG=dpd_top groute`` in the workspace between commits 9828741 and 90e0abc, seven threads). Every
figure of the candidate is therefore release 1.2's (runs, release 1.2), and no change since 1.2 altered dpd_top's build: the shared flow
changes are settings that dpd_top leaves at their values, the route's stop, and checks (release notes, Release
1.3).

What remains
------------

- The release run: both parts from one clean clone of the release commit, with --record, ``make views`` and
  ``--release`` for both, run side by side in build folders of their own if in series they would take longer
  than about six hours. dpd_top's flow and sign-off took 74 minutes here; the derivative's route alone took 48
  minutes at five threads in its closure trial.
- The derivative's hand-off views (GDS, LEF, Liberty with OCV and output hold, netlist, SPEF, chip SDC at
  8.695 ns, the south-edge pin positions of its outline).
