Release 1.4
===========

Release 1.4 carries two RTL mends (design review X1 and X2) into new layouts of both parts, and holds each part's
static IR drop to the block's 0.5% share of the 3% limit. The RTL change is commit 5f5b465: cdc_handshake loads
its held request only while the single flop hold_open is set, and the normalizer takes the diagonal load once when
normalize starts. Both parts were laid out again from synthesis. The flow needed three changes on the way, all in
the global route and the ECO, and this record gives the runs that led to each.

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

dpd_top_4lane
~~~~~~~~~~~~~

At 4b0f53f the derivative's global-route stage was restarted from its clock tree at 11 threads and stopped for
time about 20 minutes in, before its global route was written; it has no global route, detailed route or
sign-off of the mended RTL.

What was not run
----------------

No sign-off, own check, views or views check ran on a layout of the mended RTL in either part. The function of
the mended RTL is covered by the sign-off bench at both lane counts (``signoff run ... --only lock,design,bench``
at 5f5b465: 16 of 16 bench items passed, update 59,971 and 31,383 cycles, latency 12), by CI at 19b8ec2 (coverage
and mutants at two lanes passed, six survivors as listed in the verification plan) and by the unit benches.
