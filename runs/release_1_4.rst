Release 1.4
===========

Release 1.4 carries two RTL mends (design review X1 and X2) into new layouts of both parts, and holds each part's
static IR drop to the block's 0.5% share of the 3% limit. The RTL change is commit 5f5b465: cdc_handshake loads
its held request only while the single flop hold_open is set, and the normalizer takes the diagonal load once when
normalize starts. Both parts were laid out again from synthesis. The flow needed three changes in the global route
and the ECO and one in dpd_top's placement, and this record gives the runs that led to each.

Runs at commit 5f5b465
----------------------

Two clean clones beside the workspace ran ``make signoff CONFIG=dpd_top THREADS=5 SIGNOFF_THREADS=5
SIGNOFF_ARGS=--record`` and ``make signoff CONFIG=dpd_top_4lane THREADS=10 SIGNOFF_THREADS=10
SIGNOFF_ARGS=--record`` side by side.

- dpd_top reached its global route in 25 minutes with setup +0.13 ns and hold +0.05 ns at global-route parasitics
  and no overflow. After the detailed route (clean, no antenna violation) the ECO read setup -0.738 ns at slow on
  extracted parasitics, on the core's register read path from u_core_ctrl.access_word[3] to
  u_access_cdc/response_hold[1]. That path crosses nets of 0.12 to 0.23 pF driven by drive-1 and drive-2 gates.
  The ECO's sizing-only repair left it at -0.781 ns after round 1 (12 nets changed) and round 2 changed 6 nets, so
  the run was stopped.
- The derivative's global route converged (12 extra iterations, no overflow), but the incremental route that ends
  the last repair block (power recovery, electrical, setup and hold repair: 1,203 buffers, 1,232 resized cells
  and 49 hold buffers in all) was still in FastRoute's congestion loop after 90 minutes (a stack sample showed
  GlobalRouter::endIncremental in mazeRouteMSMD). The run was stopped.

Commit dbdb869 ended each repair block's incremental route with congestion allowed and followed it with a whole
route. The derivative's stage then stopped with GRT-0232 inside repair_electrical after power recovery (2,569
cells resized): the resizer's own incremental updates had run the same congestion loop on one-track horizontal
overflows over the register file (usage 26 against 25) and given up. dpd_top's global route at dbdb869 read setup
-0.06 ns, on the same register read path.

Commit d8d5b97 starts each incremental route with congestion allowed. The derivative's stage then passed the
repair blocks, and the whole route after the second block ended with GRT-0116 after 50 extra iterations: 37 edges
of overflow (Metal3 8, Metal5 29, at most 4 tracks an edge) in gcell columns at x = 742, 857, 893 and 922 um over
the register file.

Commit 47a8df9 lets the ECO buffer a path that sizing cannot mend (a second repair_timing without -skip_buffering,
run only while setup stays below the ECO's margin). Commit 4b0f53f repeats a whole route that still overflows with
congestion allowed and leaves up to 100 edges to the detailed router (FLW-51 above that). dpd_top's whole routes
end without overflow, so that path is not taken there.

The layout runs
---------------

The stages up to the clock tree at 5f5b465 have the same inputs at every later commit, so they were copied into
the clones of the later commits and not run again (synthesis, floorplan, placement and repair as built at
5f5b465; clock tree 238 s at 5 threads for dpd_top).

dpd_top
~~~~~~~

The global route at d8d5b97 (760 s at 4 threads) ended with no overflow, setup -0.06 ns and hold +0.05 ns at
global-route parasitics; the worst setup path is the register read path above. The stage was run again at
4b0f53f in another clone at 10 threads, and its groute.odb equals the first byte for byte, so the flow of 4b0f53f
builds the same global route as that of d8d5b97 and 47a8df9 for dpd_top (the new whole-route path is not taken:
no "Whole route" line in the log).

The detailed route at 47a8df9 (4 threads) had 23,748, 10,401, 9,744, 860, 215, 108, 35, 32, 32 and 0 violations
after iterations 0 to 9. check_antennas then found 23 violations, and one repair and route cleared them. The
second clone at 10 threads repeated every count. The ECO then read, at slow on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - round
     - setup (ns)
     - hold (ns)
     - changed nets
   * - 0 (detailed route)
     - -0.810
     - -0.005
     -
   * - 1
     - -0.987
     - +0.033
     - 40

The worst path in both rounds runs from u_core_ctrl.access_word[3] through the core's register read mux to
u_access_cdc/response_hold[1]. Its cells stand on both sides of the table row (SRAMs from y = 151.2 to 371.0 um): the
decode at x = 1,188 to 1,408 um and y = 382 to 397 um, north of table1, a buffer at (1,451.5, 226.8) um in the
channel between table1 and table2, the mux at y = 91 to 117 um in the south band, and the last gates of
u_access_cdc at y = 136 and 408 um, so the path crosses the table row three times. Its nets
are 0.11 to 0.27 pF on the routed layout (pin boxes up to 358 x 272 um). The round's resizer timed the design on
placement parasitics, as the ECO sets it to: its worst endpoint was u_engine.u_capture.write_addr[6] at -1.268 ns,
which it repaired to +0.005 ns by its own reckoning, and it left the register read path unchanged. The buffering
pass of 47a8df9 therefore did not act on that path. Both runs were stopped in round 2, with no eco.odb written, so
there is no sign-off of this layout.

The cause to take up next is the placement of the read path across the table row, not the ECO's margins: at
5f5b465 the global route's worst slack was +0.13 ns, so this path had at least that, and it read -0.738 ns
routed.

Placement of the register read path (commit 0cf5a0d)
----------------------------------------------------

The failing path's cells were read from the global route of 4b0f53f. The table read-back registers
(u_core_ctrl.read_data) feed the read mux; the repair stage moves each of them beside the buffer under its SRAM
output pin, but global placement had placed them freely, most north of the table row or in the gap between table0
and table1, and had placed the read mux round those places. The 33 response registers (u_access_cdc/response_hold)
stood north of the row at y = 381 to 431 um. At global-route parasitics the path read -0.06 ns, at placement
parasitics +1.60 ns, and extracted -0.81 ns: its three largest nets, between the decode north of the row, the mux
south of it and the response registers north of it again, read 0.184 to 0.227 pF at global route and 0.21 to 0.26
pF extracted, on drive-2 gates. Of the 301 worst
setup paths at global route (slack under 0.6 ns), 22 crossed the row: the 18 into response_hold twice, four others
once.

Trials from the same synthesis, each in a scratch clone with the change in flow/settings.tcl not yet committed,
placed at 2 to 7 threads:

- A placement guide over all of u_access_cdc (982 cells with its unnamed neighbours, a region of 398 x 130 um at
  45% in the south band, centred under the gap) gave a first global route with 61 edges of overflow (one track
  each) at the gap's mouth, along the region's east edge and at the channel's mouth, since the handshake's
  destination registers feed the configuration shadows north of the row. The stage stopped with GRT-0116.
- Holding the read-back registers where the repair puts them, alone, moved the read mux into the south band, but
  20 of the 33 response registers stayed north of the row (x = 1,100 to 1,450 um).
- Guides of the response registers alone (66 cells, a region 40 um wide) and of the handshake's hclk and response
  side (110 cells, a region 200 um wide at 20%) stopped global placement with GPL-0305 (diverged).
- Holding the read-back registers and the response registers in an array of 11 columns just under them, centred on
  the mean x of the read-back registers and the ahb_hrdata pins (x = 885.8 to 1,070.6 um), put the whole path in
  the south band. The global route had no overflow and read setup +0.12 ns and hold +0.04 ns; four of the 301
  worst paths crossed the row, once each.

Commit 0cf5a0d makes the last trial the flow's: flow/settings.tcl holds both sets of registers for global
placement (before_global_placement) and frees them after it; flow/repair.tcl and the hook share the buffer site
under an SRAM output pin. The derivative defines its own hooks, so its placement does not change: CI at 414b2bb
built its stages through repair byte for byte equal to those of its run below (from 5f5b465), as it built
dpd_top's through repair equal to those of the run at 0cf5a0d.

dpd_top at 0cf5a0d
~~~~~~~~~~~~~~~~~~

A clean clone at 0cf5a0d with synthesis copied from the runs above (its inputs are unchanged) ran ``make signoff
CONFIG=dpd_top THREADS=7 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--record``, beside the derivative's global route at 8
threads.

- Global route (1,031 s): no overflow, setup +0.13 ns and hold +0.04 ns at global-route parasitics. Of the 301
  worst setup paths, 22 cross the table row once (the clip registers of u_tx_front, the table writer's data and
  u_event_cdc's peer synchronizer), the worst at +0.176 ns; none goes into response_hold.
- Detailed route (5,611 s with the ECO): 23,987, 9,887, 9,768, 1,017, 109, 24, 19, 19 and 0 violations after
  iterations 0 to 8; one antenna repair of 17 nets and its route (551, 59, 39, 0).
- ECO round 0 at slow on extracted parasitics: setup +0.273 ns (u_engine.u_seq.entry_base[6]), hold -0.024 ns
  at fast. Round 1 (53 changed nets, routed clean after six iterations and one antenna repair of one net): setup
  +0.274 ns, hold +0.025 ns at fast, no slew or capacitance violator; the margins were met and the ECO ended.

Sign-off (``signoff run`` in the same make) passed 26 checks, among them slack, corners, electrical, routing, ir,
lvs, equiv, gatesim, power, bench, coverage and mutants, and failed clocks: the clock-pin slew at typical was
198.95 ps against 150 ps on three registers (u_engine.u_seq.u_table_writer.tw_data[12] to [14], in both modes).
Their leaf clknet_4_11__leaf_clkbuf_gate_40_out, a buf_8 at (1,061.3, 98.3) um south of the table row, drives two
registers beside it and these three north of the row at y = 386 to 389 um, on 0.21 pF of wire round the row. It
is the only clock net with register sinks on the other side of the row than its driver. The run was stopped
before drc, the remaining sign-off checks and the project's checks had run.

dpd_top at 736c2b1
~~~~~~~~~~~~~~~~~~

Commit 736c2b1 adds a scripted ECO stage on the routed database (flow/clock_eco.tcl, between the ECO and finish):
a clock net driven by a buffer whose register or macro sinks stand on the other side of the table row than its
driver gets a buffer of the same cell at those sinks' centre, driven from the driver's input net, and only the
changed nets are routed again. A trial of the edit on the database above (a scratch session at 4 threads) routed
clean in 848 s. A clean clone at 736c2b1, with the stages of the run at 0cf5a0d copied (their inputs are
unchanged), ran ``make signoff CONFIG=dpd_top THREADS=7 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--record``, beside the
derivative's run.

- Clock ECO (1,595 s): one leaf found; its three registers north of the row moved to clkbuf_row_1 (sg13g2_buf_8)
  at (1,088.64, 381.78) um, driven from clknet_2_2_0_clkbuf_gate_40_out. The route was clean after two
  iterations, and two antenna repairs of one net each (six diodes, then one) with their routes left no violation.

- Finish and sign-off: SIGNOFF PASS dpd_top, 29 passed (frozen, rebuilt, levels, faults and record not
  applicable; drc 3,632 s beside the derivative's global route)::

   figures: bench_update_cycles=59971 bench_samples_per_cycle=1 bench_latency_cycles=12 synth_cells=37263
   die_area_um2=2.4911e+06 core_area_um2=2.4182e+06 cell_area_um2=6.7115e+05 wire_length_um=2.502e+06
   power_mw=51.865 period_ns=8 setup_slack_ns=0.27376 hold_slack_ns=0.02517 timed_endpoints=20427
   exceptions=16 excepted_endpoints=796 max_delays_ns=8
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  From its report: 51.86 mW on the workload at typical, clock network 8.46 mW; clock-pin slew at most 121.71 ps at
  typical (u_core_ctrl.access_wdata[16]); port-register skew 0.160 ns on hclk and 0.158 ns on core_clk at slow;
  34,307 cells with buffers and ties aside; static IR drop 0.065% (0.779 mV) on VDD and 0.060% on VSS; coverage
  99.78% of lines and 98.88% of branches; mutants 28 of 30 and 16 of 20 in control, the survivors as before.
- Own checks of the same make: SCAN SHIFT PASS (2,288 shifts on 8 chains of 570 to 571 flops), FOUR STATE PASS,
  CLOCK REPORT PASS (core_clk spread over the registers 0.491 ns at slow, against the plan's 0.5), REGFILE REPORT
  PASS (worst read arc +2.104 ns, entry-gate enables +2.731 ns, 1,429 endpoints), TOPMETAL2 PASS, the floorplan on
  the final layout, SPLIT WIRES PASS, VIEWS LEF PASS, VIEWS PASS at slow and fast, VIEWS TIMING PASS (largest
  difference 9.5 ps, sample_data[8]'s input setup at slow, against the check's 10 ps), BENCH VARIANTS PASS at 8.0
  and 8.695 ns, and TABLE TRACE PASS (seeds 1 to 3). The make ended with status 0 at 06:25, 1 h 44 min after the
  clock ECO stage began.
- The picture at the top of the README (runs/images/release_1_4_layout.png) is this run's final DEF drawn by
  scripts/layout_picture.py.

``signoff run signoff/dpd_top.toml --release`` was not run on this build, and the layout is a release candidate,
not a release, until the derivative is signed off with the same RTL.

dpd_top_4lane
~~~~~~~~~~~~~

At 4b0f53f the derivative's global-route stage was restarted from its clock tree at 11 threads and stopped for
time about 20 minutes in, before its global route was written.

A clean clone at bc9c1cc (whose derivative stages equal 4b0f53f's) ran ``make signoff CONFIG=dpd_top_4lane
THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` from the clock tree of 5f5b465. The global route's first whole
route converged; after the first repair block the whole route ended with GRT-0116 and was run again with
congestion allowed, which left 37 edges of overflow to the detailed router ("Whole route: 37 edges of overflow
left to the detailed router"). The antenna repair then found 156 violations, inserted 60 jumpers and 127 diodes
and began to reroute 1,271 nets incrementally; 2 h 15 min later it was still in FastRoute's congestion loop, and
the run was stopped. Commit 9e99011 leaves the antenna repair to the detailed route when the whole route has left
overflow, as a forced route does.

A clean clone at 9e99011 then ran ``make signoff CONFIG=dpd_top_4lane THREADS=8 SIGNOFF_THREADS=8
SIGNOFF_ARGS=--record`` from synthesis copied from the run above. Its stages up to the clock tree were rebuilt
(settings.tcl had changed) and came out byte for byte equal to that run's. The global route (4,242 s) again left 37
edges of overflow and skipped the antenna repair, and read at global-route parasitics setup -3.68 ns (TNS -44.95
ns) and hold -0.07 ns: core_clk -3.68 ns at u_engine.u_regfile.addr1_q[53], the register-file group -0.12 ns at
u_engine.u_regfile.entry[402] through an o21ai_1 whose net reads 5.24 ns of slew, hclk -0.31 ns. The detailed-route
stage refused it (FLW-42: below its -0.80 ns entry limit). The derivative's global route therefore does not close
with its placement of the mended RTL; the overflow over the register file and the nets that the congested route
leaves long are the next step. It has no detailed route, sign-off, own checks or views of the mended RTL.

Register file's region density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement of 9e99011's run shows where the overflow came from. Global placement starts the register file's
region (754 to 1,729 um by 370 to 664 um) at a target density of 0.64, its minimum feasible density, and the
routability mode then inflates the region's cells, since its own wiring congests it::

   [INFO GPL-0051] Inflated area:               66807.086 um^2 (+43.72%)
   [INFO GPL-0079] New target density: 0.9090829
   [INFO GPL-0079] New target density: 1.1668929
   [INFO GPL-0053] Target density 1.1669 exceeds the maximum allowed 0.9900 in group guide_regfile.
   [INFO GPL-0057] Target density at minimum routing congestion: 0.9091 (guide_regfile)

At 0.91 the placer packed the entry flops and their gates into a column about 180 um wide (x = 900 to 1,080 um),
at 75 to 92% in 60 um bins after placement, while the rest of the region stood at 20 to 45%. After repair, tree
and hold buffers the densest 40 um bin reached 0.99, the hold repair's legalization moved cells up to 136 um, and
the last whole route overflowed in gcell columns x = 742, 857, 893 and 922 um (Metal3 and Metal5, horizontal),
inside that column and at its edge.

We placed four variants side by side at three threads (the rest of the flow unchanged) and measured the densest
40 um bins of the solver band in each place.odb:

.. list-table::
   :header-rows: 1

   * - variant
     - region's target density after the routability mode
     - global placement
     - densest bins (bins above 0.8)
     - global route (6 threads)
   * - 9e99011
     - 0.91
     - converged (0.0993)
     - 0.99, 0.94, 0.91 (16)
     - 37 edges of overflow, setup -3.68 ns, hold -0.07 ns (4,242 s at 8 threads)
   * - -routability_max_density 0.75
     - 0.64 (GPL-0053 at 0.91, reverted)
     - converged (0.0994)
     - 0.76, 0.75, 0.74 (0)
     - no overflow, setup +0.14 ns, hold -0.07 ns (1,903 s)
   * - region at 35% (370 to 748 um)
     - 0.86 (GPL-0053 at 1.08, reverted)
     - converged (0.0991)
     - 1.05, 0.89, 0.88 (16)
     - not run
   * - region at 30% (370 to 811 um)
     - 0.70
     - diverged (0.2496, FLW-18)
     - not run
     - not run
   * - region at 35%, -routability_max_density 0.80
     - 0.64 (GPL-0053 at 0.86, reverted)
     - converged (0.0990)
     - 0.76, 0.75, 0.73 (0)
     - no overflow, setup +0.11 ns, hold -0.08 ns (2,596 s)

A larger region alone does not help, since the inflation grows with it. The cap keeps the placer's starting
density in the region and leaves the rest of the routability mode as it was (the top level still inflates by
1.6%). In the capped placement the register file's cells spread over x = 900 to 1,200 um at 50 to 65%. The
derivative now passes -routability_max_density 0.75 to global placement (dcf4027), the variant with the better
global route. Its floorplan check and ``signoff run signoff/dpd_top_4lane.toml --early`` on its repair.odb
passed.

Run at dcf4027
~~~~~~~~~~~~~~

A clean clone at dcf4027 ran ``make signoff CONFIG=dpd_top_4lane THREADS=14 SIGNOFF_THREADS=14
SIGNOFF_ARGS=--record`` from the capped variant's global route (its inputs are the same). The detailed route was
clean (iteration 0 31,543 violations, iteration 1 12,505, then 11,888, 1,062, 97 and 22, clean after the antenna
repair's reroute). The ECO rounds read::

   ECO round 0: setup 0.427 ns, hold -0.117 ns, 8 slew and capacitance violators
   ECO round 1: setup 0.427 ns, hold 0.032 ns, 2 slew and capacitance violators
   ECO round 5: setup 0.427 ns, hold 0.032 ns, 1 slew and capacitance violators

The route and ECO stage took 8,613 s, the clock ECO found no leaf across the table row, and finish took 247 s.
Sign-off ended ``SIGNOFF FAIL dpd_top_4lane (not signed off): 27 passed; failed: clocks, electrical``::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_table1.macro/B_DIN[16] 0.6059 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 186.12 ps (at most 150), u_core_ctrl.clip_hi[14]$_DFFE_PN1P_/CLK; 16 of 5549 pins over

Every other item passed: slack (setup +0.427 ns, hold +0.032 ns), power 44.36 mW, IR, routing, antennas, DRC
(4,299 s), LVS, equivalence, gate-level bench, crossings and the rest. 63,975 cells are placed (48,700 buffers
and ties aside, 59,222 at synthesis). The own checks of the same make passed: SCAN SHIFT PASS (2,780 shifts on 8
chains), CLOCK REPORT PASS, REGFILE REPORT PASS (1,614 endpoints, worst +1.745 ns, read arc +2.054 ns), TOPMETAL2
PASS, the floorplan check on place.odb and final.odb, SPLIT WIRES PASS.

The slew miss is the one violator that the ECO rounds left, the table write data into table1's port B. The 16
clock pins over the limit sit on two leaves of core_clk's south tree: clknet_leaf_17 (a buf_4 driving seven tap0
registers within 190 um and u_core_ctrl.clip_hi[14] 526 um away, 175 to 186 ps) and clknet_leaf_80 (eight
transmit registers over 315 um, 158 to 161 ps). The tree stage had already placed clip_hi[14] on leaf 17. The clock
ECO stage split only leaves across the table row, and these are not. Neither was mended in this run. The
derivative's views and their checks were not written on this layout.

Last ECO stage and sign-off of both parts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO rounds of the detailed-route stage double the drive of a net whose slew violator stays over two
extractions, but they find the net from the violator's pin name, and their pattern takes that name as a word: the
bus pin B_DIN[16] never matched, so its driver (place15822, a buf_4 at x = 414 um driving a net of about 800 um to
table1 and a buffer at x = 1,216 um) was never named. Commit 84226e1 turns the clock ECO stage (flow/clock_eco.tcl)
into the last ECO on the routed database. On the detailed-route stage's extraction it also

- splits each clock leaf whose clock-pin slew at typical exceeds 0.135 ns (90% of sign-off's 150 ps) into two
  groups by place, and gives the group without the sink nearest the driver a new buffer of the leaf's cell at its
  centre, driven from the leaf driver's parent;
- doubles the drive of the driver of every net with a pin over its Liberty slew limit at any corner.

Both then go through the stage's incremental global and detailed route. The detailed-route stage itself is
unchanged, so that neither part's detailed route is run again; its pin pattern stays as it was (Open items).

On the derivative's eco.odb of the run at dcf4027 (clone at 84226e1, ``make CONFIG=dpd_top_4lane THREADS=8
clock-eco``, 734 s) the stage wrote::

   Clock leaves with sinks across the table row: 0
   Clock leaves over 0.135 ns of clock-pin slew at typical: 4
   Drivers of pins over their slew limit: 1
   clknet_leaf_17_clkbuf_south_core_clk_out: 1 sinks ... (slew 0.186 ns at typical) to clkbuf_slew_1 (sg13g2_buf_4)
   clknet_4_13__leaf_clkbuf_gate_1_out: 1 sinks ... (slew 0.146 ns at typical) to clkbuf_slew_2 (sg13g2_buf_8)
   clknet_leaf_80_clkbuf_south_core_clk_out: 3 sinks ... (slew 0.161 ns at typical) to clkbuf_slew_3 (sg13g2_buf_4)
   clknet_leaf_43_clkbuf_south_core_clk_out: 1 sinks ... (slew 0.136 ns at typical) to clkbuf_slew_4 (sg13g2_buf_4)
   place15822: sg13g2_buf_4 -> sg13g2_buf_8 at 425.28 102.06 um, for u_table1.macro/B_DIN[16] at slow

The same clone then ran ``make signoff CONFIG=dpd_top_4lane THREADS=8 SIGNOFF_ARGS=--record`` (finish 292 s):
``SIGNOFF PASS dpd_top_4lane: 29 passed``. Setup +0.427 ns and hold +0.017 ns (fast), clock-pin slew at most
120.42 ps at typical, no slew violator (B_DIN[16] at 0.33 ns at slow on the flow's extraction), power 44.34 mW
(clock network 7.75 mW), IR drop 0.06% (0.72 mV), DRC clean in 4,417 s, 63,979 cells placed (48,700 buffers and
ties aside, 59,222 at synthesis), coverage 99.8% of lines and 98.7% of branches, mutants 29 of 30 and 18 of 20 in
control. The own checks of the same make passed: SCAN SHIFT PASS (2,780 shifts on 8 chains), CLOCK REPORT PASS
(core_clk's registers spread 0.939 ns at slow), REGFILE REPORT PASS (1,614 endpoints, worst +1.745 ns, read arc
+2.054 ns, entry-gate enables +3.016 ns), TOPMETAL2 PASS, the floorplan check on place.odb and final.odb, SPLIT
WIRES PASS.

dpd_top was rebuilt in a clean clone from a copy of the run at 736c2b1. Its global route ran again, since
groute.tcl had changed at 9e99011 (938 s at 6 threads), and came out byte for byte equal to 736c2b1's, so the
detailed-route stage (its inputs unchanged) was taken from that run. At 84226e1 the clock ECO stage stopped with
"wrong # args" where it listed the row leaves' nets (the list's body ran each net object as a command), a path
that only a design with a row leaf reaches; 941ec2b mended it. At 941ec2b ``make signoff CONFIG=dpd_top
THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` ran the clock ECO (1,708 s: the row leaf as before, no slew
leaf, no driver), finish and sign-off: ``SIGNOFF PASS dpd_top: 29 passed``, with the layout figures of 736c2b1's run
(setup +0.274 ns, hold +0.025 ns, 51.86 mW, 45,898 cells). The mutant check caught 28 of 30 and 17 of 20 in
control (one set aside), where 736c2b1's run caught 16 of 20 in control on the same RTL and bench. clock_eco.odb, final.odb, final.def and final.v are
byte for byte those of 736c2b1, and strmcmp finds the two GDS files equal (they differ only in bytes of the file
that strmcmp does not compare; strmcmp does report a difference between dpd_top's and the derivative's GDS). The
own checks passed, among them VIEWS TIMING PASS.

That run showed two faults of the stage's report and one of its rule, mended at 712f789: the report counted the
row leaves' list entries (2 for one leaf, and -1 slew leaves), and the clock-pin rule took table0's A_CLK and B_CLK
(0.159 ns at typical, on a net of leaf buffers) as leaf sinks and warned (FLW-64), though sign-off's 150 ps rule
does not count the SRAMs' clock pins (4,564 of dpd_top's 4,573 tree pins). Neither changes what either part's
stage edits. Both clones were brought to 712f789 and ran ``make finish`` (clock ECO 716 s for the derivative at 8
threads and 1,497 s for dpd_top at 7, then finish and GDS). Each wrote the report as it should read (the
derivative's 0, 4 and 1; dpd_top's 1, 0 and 0, with no warning), and clock_eco.odb, final.odb, final.def and
final.v byte for byte equal to the signed-off runs'; strmcmp found each GDS equal to its signed-off one. Commit
3470a32 then put the stage's two copies of the lock, legalize and unlock loop into one procedure, and both clones
ran ``make finish`` again at 3470a32 (clock ECO 899 s and 1,808 s at 6 threads): the same report lines, the same
four files byte for byte, and strmcmp equal. The sign-offs of 84226e1 and 941ec2b therefore hold for the layouts
that 3470a32 builds.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

In the derivative's clone at 712f789, after the rebuild above (the same layout as at 3470a32), ``make CONFIG=dpd_top_4lane VIEWS_THREADS=8 views``
wrote the views (each corner's timing model in a session of its own, 117 to 131 s) and ``make
CONFIG=dpd_top_4lane check-views-lef check-views-timing`` ran. ``VIEWS LEF PASS: 161 signal pins on the south edge
in the order of the pin table``. The timing check failed with four differences, all at hresetn's rising edge
(recovery and removal on hclk)::

   slow input setup: 183 checks, worst slack 1.502 ns flat and 1.498 ns in the model, largest difference -144.1 ps (hresetn rise)
   slow input hold: 183 checks, worst slack 0.370 ns flat and 0.373 ns in the model, largest difference +130.3 ps (hresetn rise)
   fast input setup: 183 checks, worst slack 3.492 ns flat and 3.491 ns in the model, largest difference -50.1 ps (hresetn rise)
   fast input hold: 183 checks, worst slack 0.055 ns flat and 0.057 ns in the model, largest difference +45.3 ps (hresetn rise)
   VIEWS TIMING FAIL: 4 differences

The outputs agree within 0.5 ps. The model reads hresetn about 0.14 ns late at slow, so it is pessimistic for
recovery and optimistic for removal. In this layout the hresetn port net has no port buffer: from the pin at x =
40 um, y = 0.5 um it runs about 470 um north, past table0, to two buf_1 fanout buffers (fanout10162,
fanout10128) and four antenna diodes at y = 370 um, 0.10 pF at slow. dpd_top's hresetn pin drives a buf_4
(input4460) beside it, and its views pass within 9.5 ps.

One trial wrote the slow and fast models from a copy of the chip SDC without its set_driving_cell lines
(everything else as ``make views``) and checked them against the chip SDC as written: hresetn moved to +68.9 ps
and -62.7 ps at slow (+11.1 and -10.0 ps at fast), and every other input to 15 to 23 ps the other way, 368
differences in all. Both runs fit a reading in which the model takes the driving cell's delay into the port's
own net into its arcs and the chip's timing adds the driving cell again on the model's pin, so that a long port
net shows the difference; this reading was not tested further. The views flow was not changed. A port
buffer beside hresetn's pin is the layout's remedy; it needs a new placement of the derivative, so the item stays
open.

Port buffer at hresetn and release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's hresetn had no port buffer from its placement on: global placement, timing-driven, had put two
buf_1 fanout buffers on the port net (place.odb), and the repair stage's buffer_ports inserted 94 input buffers
but none on hresetn. dpd_top's hresetn reached 215 flops directly at placement and got its buffer (input4460,
a buf_4 after repair) there. Of both parts' inputs, hresetn in the derivative was the only one whose net had more
than one load or a load over 30 um from its pin (a query of every input port on both clock_eco.odb files).

Commit 045c82b adds a fourth rule to the last ECO stage: an input whose net has more than one load, or a load
farther than 30 um from its pin, gets an sg13g2_buf_4 beside the pin, on the core's first row, legalized with every
other cell locked, and the buffer drives all of the net's loads; both nets are routed again with the stage's
other edits. A clone at 045c82b with a copy of the derivative's build of 3470a32 ran ``make CONFIG=dpd_top_4lane
THREADS=8 finish`` (clock ECO 828 s, then finish and GDS). The stage wrote the four leaf splits and the upsize as
before and::

   Input ports without a buffer at their pin: 1
   hresetn: 6 loads up to 477.3 um from the pin at 39.84 0.50 um, to port_buffer_1 (sg13g2_buf_4) at 37.92 11.34 um

The clone was brought to 6225886 (a unit bench and documents; no flow or RTL file changed) and ran ``make
CONFIG=dpd_top_4lane THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record signoff``: ``SIGNOFF PASS dpd_top_4lane: 29
passed``, with setup +0.427 ns, hold +0.017 ns (fast), clock-pin slew at most 120.42 ps at typical, power 44.34 mW
(clock network 7.75 mW), IR drop 0.06% (0.72 mV), DRC clean in 4,818 s, 63,980 cells placed (48,700 buffers and
ties aside), coverage 99.8% of lines and 98.7% of branches, mutants 29 of 30 and 18 of 20 in control (the three
survivors of doc/verification.rst). Every own check of the same make passed: SCAN SHIFT PASS (2,780 shifts on 8
chains of 693 to 694 flops), CLOCK REPORT PASS (core_clk's registers spread 0.939 ns at slow), REGFILE REPORT PASS
(worst +1.745 ns, read arc +2.054 ns, entry-gate enables +3.016 ns), TOPMETAL2 PASS, the floorplan check on
place.odb and final.odb, SPLIT WIRES PASS. The record moved only cell area (897,344 to 897,359 um2), power and
wire length in their last digits (commit 3b5f26d).

Beside it ``make CONFIG=dpd_top_4lane THREADS=2 views check-views-lef check-views-timing`` wrote the views of this
layout: VIEWS PASS at slow, typical and fast, ``VIEWS LEF PASS: 161 signal pins on the south edge in the order of
the pin table``, and::

   slow input setup: 183 checks, worst slack 1.502 ns flat and 1.498 ns in the model, largest difference -7.4 ps (scan_in[3] rise)
   slow input hold: 183 checks, worst slack 0.370 ns flat and 0.373 ns in the model, largest difference +6.8 ps (scan_in[3] rise)
   fast input setup: 183 checks, worst slack 3.492 ns flat and 3.491 ns in the model, largest difference -3.2 ps (scan_in[3] rise)
   fast input hold: 183 checks, worst slack 0.055 ns flat and 0.057 ns in the model, largest difference +2.9 ps (scan_in[3] rise)
   VIEWS TIMING PASS

hresetn's recovery on hclk now reads 1.8511 ns flat and 1.8445 ns in the model at slow, its removal 0.7545 and
0.7605 ns (4.3026 and 4.2996, 0.2543 and 0.2570 ns at fast), against 144.1 and 130.3 ps of difference before.

A clone of dpd_top at 045c82b with a copy of its build of 3470a32 ran ``make CONFIG=dpd_top THREADS=6 finish``: the clock ECO
(1,962 s) reported the same row leaf and ``Input ports without a buffer at their pin: 0``, and clock_eco.odb,
final.odb, final.def and final.v are byte for byte those of the signed-off run; strmcmp finds the GDS equal. At
6225886 that clone ran ``signoff run signoff/dpd_top.toml --release -j 6``: ``SIGNOFF PASS dpd_top: 30 passed;
not applicable: frozen, rebuilt, levels, faults``, with the record check passing 18 of 18 figures (setup +0.274 ns,
hold +0.025 ns, 51.86 mW, clock network 8.46 mW, clock-pin slew 121.7 ps, IR drop 0.065%, DRC clean in 1,560 s,
45,898 cells, coverage 99.8% and 98.9%, mutants 28 of 30 and 16 of 20 in control).

The derivative's clone, brought to 3b5f26d (its new record committed; no flow or RTL file changed), then ran
``signoff run signoff/dpd_top_4lane.toml -D flow=build/flow_4lane --release -j 8`` on the same build:
``SIGNOFF PASS dpd_top_4lane: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the record check 18 of
18, with the figures above (DRC clean in 1,453 s; the same three mutant survivors). Both parts have therefore
passed a release run with the mended RTL, on flows that equal 045c82b's.

Commit e62ec1a changed only the last ECO stage's header comment, which changes the stage's hash. Clones at e62ec1a
and 6882fbd with copies of both builds ran ``make finish`` again (dpd_top's clock ECO 1,833 s at 6 threads): its
report lines, clock_eco.odb, final.odb, final.def and final.v are byte for byte those above, and strmcmp finds the
GDS equal. The derivative's clone at 6882fbd did the same (clock ECO 676 s at 8 threads): the same report, the
same four files byte for byte, and strmcmp equal. Both sign-offs and release runs therefore hold for the layouts
that 6882fbd and later commits build.

What was not run
----------------

The integration notes were not brought to the mended RTL's layouts; they describe release 1.3's. DRC density
rules were not run, and the SRAMs stay the kit's black boxes in DRC and LVS. The function of the mended RTL is covered by the sign-off bench at both lane counts (in
each sign-off above: 16 of 16 bench items, update 59,971 and 31,383 cycles, latency 12), by the sign-off coverage
and mutant checks at each lane count, and by the unit benches. CI (.ci/run in a clean clone with an empty HOME,
at a lower priority beside two layout runs) ran to its last step at a14f089 in about 31 minutes; its log shows no
failed make target or check (the early sign-offs read PARTIAL, as on every placement), and its exit status was
not captured. At eb5f12a it ran again the same way and exited 0 in about 36 minutes; 3470a32 changes only the last ECO
stage, which CI does not run. At 4494ded it ran again the same way (nice 10, beside the derivative's release run
and dpd_top's clock ECO) and printed ``CI exit 0``, and at 6882fbd, the last commit that changed a test, again
``CI exit 0`` (about 31 minutes).

Interface figures: table window and resets
------------------------------------------

Four figures of the documents were wrong for the mended RTL and are corrected here. No RTL, test or limit changed.

.. list-table::
   :header-rows: 1

   * - figure
     - stated before
     - stated now
     - from
   * - table read at the nominal clocks
     - 12 to 14 wait states
     - 11 to 14 (writes 10 to 12, as before)
     - window measurements below
   * - first access to a core resource after hresetn
     - the figures of any access
     - up to two cycles longer (write 12 to 14, read 13 to 16)
     - RTL, reasoned
   * - core_rst_n and hresetn minimum length
     - 100 ns
     - 100 ns and 4 hclk periods; 100 ns and 8 core_clk periods
     - RTL, reasoned
   * - dpd_top cells as placed, mended RTL
     - 34,307 (buffers and ties aside)
     - 45,898
     - sign-off report of the run at 736c2b1

Table window. ``LANES_LIST="2 4" PHASES=20 tests/unit/run_interface.sh`` (the bench of ``make interface-figures``
at 20 hclk phases, 17 min 58 s) gave the window at exactly 8.0 and 8.695 ns against 10.0 ns::

   lanes 2 period 8.0 swap clear window_read 12 to 13 (60 runs)
   lanes 2 period 8.0 swap clear window_write 10 to 12 (60 runs)
   lanes 4 period 8.695 swap clear window_read 12 to 14 (60 runs)
   lanes 4 period 8.695 swap clear window_write 10 to 12 (60 runs)

With exact periods the phase between the clocks takes only a few values. We therefore ran the window test of the
same binaries with core_clk a few ps off nominal, which lets the phase drift through every value:
``build/unit_interface/lanesN/interface_tb +test=window +repeats=256 +seed=S +core_period=P +hclk_phase=H`` for
P = 7.990, 7.996, 7.998, 8.002, 8.004 and 8.010 ns at two lanes and 8.685, 8.691, 8.693, 8.697, 8.699 and
8.705 ns at four, with 40 seeds and hclk phases each. That is 61,440 writes and as many reads per part, and every
read-back equalled the word written:

.. list-table::
   :header-rows: 1

   * - part
     - writes (wait states: count)
     - reads (wait states: count)
   * - two lanes
     - 10: 42,573; 11: 18,766; 12: 101
     - 11: 121; 12: 28,362; 13: 32,957
   * - four lanes
     - 10: 3,093; 11: 26,885; 12: 31,462
     - 12: 25,574; 13: 22,884; 14: 12,982

The 11-wait reads come only with core_clk fast against hclk (7.990 to 7.998 ns), and the 12-wait writes at two
lanes only with it slow (8.002 to 8.010 ns). At exactly 8.0 ns a read's acknowledge rises more than 40 and at most
48 ns after the hclk edge that raised the request (five core periods after the first core edge that samples it),
so the hclk edge 50 ns after that edge always takes it. A core clock a few ps fast brings it before the edge at
40 ns in a narrow band of phases, and the read ends one cycle sooner. The exact-period run shows writes of 12 but
no read of 11.

First access after hresetn. We reasoned this from the RTL and did not simulate it, because no committed bench
times it. hresetn sets both synchronizers of the access crossing's hclk side to one. With the release just after
edge R0 and the address phase in the cycle that ends at R1, the acknowledge synchronizer reads the core's low
acknowledge at R1 and shows it at R2, hold_open is set at R3, and access_start is high from R3 to R4, where a later
access has it in the cycle after its address phase. The request therefore rises at R4 instead of R2, two cycles
late, and everything after it keeps its normal timing, so both wait-state ranges move up by two. An address phase
ending at R2 is one cycle late, and one ending at R3 or later is on time. Before the mend (source_ready equal to
idle_seen) the same access was one cycle late. After a core reset the acknowledge synchronizer is not reset, and it
has seen the acknowledge low long before core_ready rises at some edge P. hold_open is then set at P + 1, which is
when an access accepted in the cycle ending at P + 1 needs it, so that access keeps the normal figures. An earlier
measurement with a bench that is not in the repository (144 accesses per part, hresetn 100 to 140 ns) gave two-lane
writes 12 or 13 and reads 14 or 15 and four-lane writes 12 to 14 and reads 14 to 16, inside the ranges above.

Reset lengths. Reasoned from the RTL as well. Every flop that either reset clears, the transmit pipeline's
included, has an asynchronous reset, so the length matters only for the other domain:

- core_rst_n: core_ready falls two hclk edges after the assertion (three with a late first sample), and
  source_abort clears request_flag one edge later. The core's request synchronizer leaves reset two core_clk
  edges after the release and samples at the third. Four hclk periods cover it, with the core's release as
  margin. The event crossing's hclk side drops a late acknowledge within the same four periods.
- hresetn: the core's request synchronizer can still show a new request for two core edges after the assertion,
  the core answers a command with an abort five cycles after taking it (EXECUTE, COMMAND_B twice, COMMAND_C,
  COMMAND_END), and the acknowledge falls one cycle later. An acknowledge that rose after the hclk side had
  reopened its hold would answer the next request with the old response, so hresetn must span these eight
  core_clk periods.

Cell count. The sign-off report of the run at 736c2b1 gives ``"placed_cells": 45898``, ``"logic_cells": 34307``
and ``"synth_cells": 37263``. The README, the run table and the release notes now give 45,898 as placed, like the
other columns. The figure of 34,307 higher up in this record is the count with buffers and ties aside.

Not checked: no bench measures the first access after either reset or runs a reset at its period-count minimum
with a clock below its nominal frequency, so those figures rest on the reasoning above. The window figures come
from hclk at exactly 10.0 ns with core_clk varied, not from both clocks varied.
