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
the clones of the later commits and not run again.
