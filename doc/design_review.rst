dpd_top design review
=====================

The plan was reviewed against the requirements before design work began (R1 to R12), and the revised
specification was reviewed again in the same way (S1 to S4). Every finding below is a case that was worked through
the plan and failed. The plan and the specification were changed as stated, and each fix has a run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 36 14

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The core was sized from a cell area that already held the growth from repair and the clock tree, so it
       started placement at about 49% utilization. A 2:1 core at 52% is 2,078 um wide, and the table row as drawn
       needed 2,171.5 um.
     - serious
     - The core is sized at 52% from the scanned netlist at the start of placement. The table row is packed to
       2,116.5 um and sets the width, and the height of about 1,060 um follows.
     - ``scripts/check_floorplan.tcl``, trial placement run
   * - R2
     - With the AHB slave released through a synchronizer, a write in the first hclk cycle after hresetn rises
       found the slave still in reset with ahb_hreadyout high. It completed with OKAY and the data was lost.
     - serious
     - hresetn, which the fabric releases in step with hclk, resets the slave's flops directly and is timed for
       recovery and removal against the 4.0 ns input budget. Only the core's copy is synchronized.
     - ``+test=fabric_reset``, ``+test=both_resets``
   * - R3
     - The core loads its shadows at a time unrelated to hclk. A zero-wait write in that window could load a mix of
       the old and new gain (0x7FFF from 0x4000 and 0x3FFF), or a low clip level above the high one.
     - serious
     - The apply command copies the configuration into an hclk-side bank that stays frozen until its handshake
       ends, and the core loads every shadow from that bank in one cycle.
     - ``+test=apply``
   * - R4
     - A trigger during align restarted capture into the buffers that align was reading. A manual swap in the
       middle of tabulate made a half-written page active, and the writer then carried on into the active page.
     - serious
     - start, trigger and manual swap are refused while busy and flagged in STATUS. The automatic swap is the
       update's last step, and busy clears only once the new page is in use at stage 5.
     - ``+test=commands``
   * - R5
     - After an update to page 1 and with bypass cleared, core_rst_n alone set the page bit back to 0, and the next
       apply drove the DAC from page 0, which had never been written.
     - serious
     - Each page has a valid flag, cleared by core_rst_n and when an update starts rewriting the page. Bypass is
       forced while the active page is not valid.
     - ``+test=core_reset``
   * - R6
     - hresetn during a table-write handshake cleared the held address and data, so the core could register a
       mixture of old and cleared bits (0x105 taken as 0x104).
     - minor
     - The flops that hold a request's address and data have no reset.
     - ``+test=fabric_reset``, ``+test=both_resets``
   * - R7
     - With 960 products and three taps, the end lags of the correlation read sample -1 or sample 1,024, which
       wraps to word 0 of the capture buffer.
     - minor
     - Lags run from 2 to 65 over 959 products (n = 0 to 958), which keeps every index inside the capture.
     - ``+test=delays`` (round-trip delay 2 and 65)
   * - R8
     - The register-file path group held only the read paths, so the write-back into the 576 flops had no report
       of its own.
     - minor
     - The group regfile holds every path from or to a register-file flop, with no timing exception.
     - regfile path-group report
   * - R9
     - Tabulate was budgeted at 600 cycles, but its 768 writes share one write bus.
     - minor
     - Tabulate is budgeted at 800 cycles, which brings the update to 31,714 cycles against the goal of 33,600.
     - ``+test=workload`` (update_cycles)
   * - R10
     - The widths in the table row did not add up to the core width, and the core_clk pin stood 340 um from the
       channel that carries its trunk.
     - minor
     - The widths were restated, and core_clk and core_rst_n are placed at the mouth of the channel.
     - ``scripts/check_floorplan.tcl``
   * - R11
     - The block took the whole 3% IR-drop limit, although the chip's grid above the block adds its own drop.
     - minor
     - The block takes 0.5% of the 3% limit (6 mV) and the chip's grid from the pads to the feed points the
       other 2.5%. The straps are sized for 2%, fed at the chip's TopMetal2 crossings, and dpd_top integration,
       section Power, gives the drop and the feed points.
     - sign-off ir check, which holds each part to 0.5% (ir_drop_pct in its limits)
   * - R12
     - The density of the south band was not shown, and one estimate put the area under table0 (AHB slave,
       crossings, tap 0) near 80%.
     - minor
     - The band's height is set from the units' synthesized area, so that no part of it starts above 65%.
     - trial placement run (density map)
   * - S1
     - A cycle with either valid strobe low shifted one captured series against the other. The update still
       completed and wrote tables fitted to misaligned pairs.
     - serious
     - A capture takes only 1,024 successive cycles in which both strobes are valid. A gap restarts it and sets
       the restart flag in STATUS.
     - ``+test=capture_gap``
   * - S2
     - COMMAND writes completed without wait states, so a command written while the previous one was still
       crossing could be lost or take effect out of order.
     - serious
     - A COMMAND write holds wait states until the core has acted and the handshake has ended, so commands take
       effect in AHB order. Every core cycle is a sample boundary, so an apply never waits for a valid sample.
     - ``+test=ordering``
   * - S3
     - With the rule of S1, a capture that never sees 1,024 successive valid pairs kept busy set for good. Every
       command that starts work was refused, and only a core reset, which invalidates both pages, ended it.
     - serious
     - An abort command is accepted while busy. It returns the engine to idle with the abort error and leaves the
       active page and its valid flag unchanged.
     - ``+test=capture_gap``
   * - S4
     - core_rst_n asserted while hclk was sampling a held snapshot or table read word could clear those flops,
       and the read still returned OKAY.
     - minor
     - The core flops that hold snapshots and table read data have no reset and do not load while in reset. The
       hclk side answers ERROR to every access to a core resource while it sees the core reset.
     - ``+test=errors``, ``+test=core_reset``

Later changes to the plan came from runs rather than from reading, and are kept here in the same form. None of
them has been through a separate review yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - At four lanes the first synthesis gave 62,182 cells, against about 34,000 planned as placed, because the
       register file's read multiplexers and each MAC lane are larger than estimated.
     - serious
     - LANES = 2 (41,095 cells). The update then takes 60,023 cycles, and the limit of 33,600 (stated for four
       lanes) stays open.
     - trial synthesis, ``+test=workload``
   * - T2
     - About 280 nets cross the table row, which had 248 vertical tracks in a 10 um gap and a 50 um channel. The
       router drove the rest over the SRAMs into their supply straps: 1,470 route markers and a supply short.
     - serious
     - Gap 60 um and channel 120 um (750 tracks). The core keeps its area and becomes about 2.07:1.
     - wide-channel trial, global-route overflow in every routed run
   * - T3
     - The netlist has 337 hclk flops against 4,061 on core_clk, so with one chain for hclk the chains were 337
       and 580 long, more than 10% apart.
     - minor
     - Chain 7 runs on from its hclk flops through a lockup latch (sg13g2_dllrq_1, open while hclk is low) into
       212 core_clk flops. All eight chains hold 549 or 550 flops.
     - scan shift simulation on the final netlist, with hclk a quarter period ahead of core_clk
   * - T4
     - After detailed routing the engine's clock-gate enable missed setup by 1.54 ns. Its last gate drove a wire
       across the table row with a 2.8 ns edge, because the tighter repair slew limit was set only before the
       tree, and the gate's clock arrives about 1.9 ns before its registers'.
     - serious
     - Every repairing stage sets the 1 ns limit, setup is repaired with 0.15 ns of margin, and a stage after
       detailed routing repairs on extracted parasitics scaled to the sign-off corners, after which the repaired
       design is routed again. The enable path then meets setup. Setup still misses by 0.171 ns on another path.
     - whole sign-off run of the closure run
   * - T5
     - Synthesis removed 22 constant flops of the sequencer's issue buses 1 and 2. The sign-off comparison of
       the layout with the RTL then could not match 34 lane and register-file registers that they fed, and its
       random runs never clock the engine, so listing them as moved registers could not help.
     - minor
     - The two buses register only the fields of a Horner step that vary and decode the rest after the register.
       The issue order and every op are unchanged.
     - ``rtl`` check, ``+test=workload``, the engine's unit bench at LANES 2 to 6

The changes above (T1 to T5) and the fixes of S1 to S4 were read again against the requirements, the
specification, the interface and the closure run record. Nothing was run for that reading. Its findings U1 to U5
follow, with the change and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The abort command reached the capture's load enables in the cycle of its decode: access_word, is_command,
       step_a, cmd_abort, abort, flush, capture stop and the y_even load enable, from south of the table row to
       north of it. flush also fans out to the lanes, the divider, the normalizer and the table writer. This was
       the closure run's worst setup path (-0.171 ns at the slow corner on 15 endpoints).
     - serious
     - The core registers start, trigger and abort before they go to the engine, so each takes effect one cycle
       after its step, and a start or trigger in flight counts as busy. The COMMAND write still waits for the
       engine. The 80 worst setup endpoints of the closure run were read by start and end. Besides the capture,
       the access word reached only the sequencer's point counter, through the start and trigger decode that the
       same registers now cut. The table window's address and data run from the access word to the SRAM pins
       south of the row and were not among them.
     - sign-off slack check, ``+test=commands`` (trigger with start, abort with start), ``+test=capture_gap``
   * - U2
     - The last repair acted on the first route's parasitics, and a full second route then replaced every wire
       with nothing timed after it. The swing between the two routes (0.23 ns) was larger than the repair margin.
     - serious
     - The stage after detailed routing repeats repair, incremental route and extraction in a separate process,
       so the router's patches stay, until setup and hold on the extracted wires are at least 0.01 ns at every
       corner or three rounds have run. The database that sign-off reads is the one the last round judged. The
       repairing stages load the slow, typical and fast corners.
     - the ECO report beside sign-off's slack in the run record
   * - U3
     - With auto_swap set, STATUS busy was low in the cycle after the table writer finished, because done was
       high while the engine's busy, swap_armed and swap_settle were all low. A start taken there was accepted,
       the finished tables never reached the DAC and one done interrupt was lost. A STATUS read or a window write
       to the rewritten page in that cycle saw the block idle.
     - serious
     - busy also covers the cycle of done when auto_swap is set.
     - ``+test=autoswap_end``, which fails on the RTL before the fix
   * - U4
     - The update goal was stated for four lanes, so it stayed open at the chosen two lanes whatever else was
       fixed.
     - minor
     - The goal is stated at two lanes as 62,670 cycles (33,600 with align and accumulate once more), and the
       specification gives the budget of each phase at two lanes.
     - sign-off goals check, ``+test=workload``
   * - U5
     - The regfile path group held only paths that start or end on an entry flop, so the read from the registered
       read address through the 32-way selection to a lane's operand register fell in the core_clk group.
     - minor
     - The group and the regfile report also take the paths from the read-address registers, and the report
       names the group's worst path.
     - ``make check-regfile`` on each routed run

The release 1.1 power plan was read against the requirements, the whole plan, and the 1.0 specification, RTL,
constraints, flow and run records. Nothing was run for that reading. Its findings P1 to P4 follow.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 36 14

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A gate over the whole normalizer, open only in normalize and solve, loses the clear of sum_bits in the
       last cycle of align and its 54 loads in accumulate. The exponent then comes from the power-up value, and
       the tables after the update are wrong.
     - serious
     - Every register that a phase outside its unit's own loads stays on engine_clk. Only the normalizer's pass
       and the divider are gated, and sum_bits stays on engine_clk.
     - ``+test=workload`` and the update runs of the testbench, on the RTL and on both netlists (sign-off's bench
       and gatesim checks, release 1.1 run)
   * - P2
     - A group gate over the register file under the engine gate, with per-entry gates below it, puts entry flops
       three gates from the root. With the read-address registers under the group gate and the operand registers
       on engine_clk, the read arc (1.0's worst path) splits at the engine gate's output and loses about 50 ps of
       common path at the slow corner with 5% OCV.
     - serious
     - No group gate. The 32 entry gates hang directly on engine_clk, and addr0_q and addr1_q stay on engine_clk
       beside the lanes' operand registers.
     - ``make check-regfile``, which gives the read arc's common clock point and the insertion on each side
       (release 1.1 run)
   * - P3
     - The mutant bars had no margin at 1.0 (26 of 30, 15 of 20), and the testbench is locked. An enable that only
       saves power survives every functional run, and a port A enable on the tables would add one while saving
       nothing, because the workload streams a sample every cycle.
     - serious
     - No port A enable. Each new enable is a flop, a decode of flops or a phase flag whose stuck value breaks
       function where it can, and registers under a gate keep no enable that repeats it. Survivors stay listed
       with their reasons.
     - sign-off's mutants check on the 1.1 RTL (release 1.1 run)
   * - P4
     - Downsizing after the last ECO round leaves resized cells on wires that no extraction has measured, with
       1.0's hold margin at only +0.036 ns at the fast corner.
     - serious
     - Power recovery runs at the end of global-route repair, on estimates corrected against the extraction,
       followed by a second setup repair. The ECO rounds downsize nothing, and sign-off reads the database that
       the last round judged.
     - the stage reports and ECO rounds of the release 1.1 run, sign-off's slack and routing checks

The release 1.2 plan, which runs core_clk at 8.0 ns, was read against the requirements, the whole plan, the locked
limits, and the 1.1 specification, interface and integration notes, RTL, constraints, flow and run records.
Nothing was run for that reading. Its findings Q1 to Q5 follow.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 36 14

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The floorplan took the core height from the netlist at 52% and rounded it to rows. 1.1 has 286 rows and a
       die of 2,491,142 um2, and a 288th row (2,508,200 um2) exceeds die_area_um2 once about 7,800 um2 of cells
       are added. A one-hot read select (108 more scanned flops, about 6,900 um2) and registered port B controls
       (about 2,800 um2) would add that much.
     - serious
     - The floorplan keeps the 286 rows of 1.1, and the stage stops when the starting utilization leaves
       52% +-1.
     - the floorplan check (FLW-12 in the floorplan stage, ``make check-floorplan``), sign-off's die_area_um2
       goal on both 1.2 candidate runs (06cd1bf, b56b102) and the release 1.2 run (c9092c3)
   * - Q2
     - A table read on port A has 8.0 - 0.24 - 6.93 - 0.33 = 0.50 ns for wire and skew at slow, after the
       derated clock-to-output of the two-port SRAM and the setup of the tap register. At 1.1 the SRAM clock pins
       arrive up to 2.77 ns against a register mean of 2.43 ns, and the latency of exactly 12 cycles leaves no
       room for another stage. The plan put the SRAM clock pins on the same level as their registers.
     - serious
     - Each table's A_CLK and B_CLK take the net above the nearest leaf, a leaf stage ahead of their tap and
       read-back registers. Power recovery leaves the SRAM output buffers alone, and the read-back registers are
       placed beside them.
     - sign-off's slack check into the tap registers, ``make check-clocks`` (each table clock pin against its
       registers), both 1.2 candidate runs (06cd1bf, b56b102) and the release 1.2 run (c9092c3): A_CLK -0.21
       to -0.24 ns against the tap registers in the second candidate and the release run
   * - Q3
     - Every repair stage left scan_en and scan_mode free, so their 3.2 ns input delay to 4,432 scan enables was
       repaired as a functional path. At 1.0 the flow's worst path already ran from scan_en to a scan enable at
       +0.050 ns, about -0.35 ns at 8.0 ns, and sign-off never times such paths in func mode.
     - serious
     - Setup repair, path classes and the stage reports hold both low at every stage. Both are freed only around
       hold repair and electrical repair.
     - the stage reports (no test control among the startpoints of the worst setup paths), the buffers on
       scan_en against 1.1, both 1.2 candidate runs (06cd1bf, b56b102) and the release 1.2 run (c9092c3)
   * - Q4
     - The read arc's launch and capture have 1.163 and 1.042 ns of insertion below their common buffer, which
       costs 0.23 ns at 5% OCV. Balancing the tree returns only the 0.12 ns of skew and leaves about -0.04 ns.
       Selecting the entries before the address register would sample an entry at the edge that writes it, and
       the read in the next cycle would miss the write.
     - serious
     - The read address is decoded to one-hot before its register, and the AND-OR selection after the register
       uses the decoded form. No entry is selected before the register.
     - the bench's solve and table checks on the RTL and both netlists (sign-off's bench and gatesim checks,
       passed in the release 1.2 run), ``make check-regfile`` at placement, on both 1.2 candidate runs
       (06cd1bf, b56b102) and on the release 1.2 run (c9092c3; read arc +2.305 ns in the last two)
   * - Q5
     - The clock targets took the port budgets as if they counted from an ideal edge. They count from the mean
       register arrival, so the insertion reaches a port only through OCV and the port register's offset from
       the mean (0.409 ns at 1.1, 0.5 ns allowed). A spread of 0.35 ns was reached only by the buf_16 tree
       of 1.0 at 20.4 mW, which would take the workload to about 65 mW at 8.0 ns, and
       clock power had no cap.
     - serious
     - The port needs are derived from the mean arrival. The targets are a core_clk spread of at most 0.5 ns at
       slow and clock network power of at most 12 mW at 8.0 ns, reached by trunk buffers at the gates and the
       tree's levels rather than delay buffers. The ungated core_clk registers on each side of the table strip
       get a tree of their own.
     - sign-off's power check by group and its port-register check on both 1.2 candidate runs (06cd1bf,
       b56b102) and the release 1.2 run (c9092c3), ``make check-clocks`` (spread 0.626 ns in the first
       candidate, 0.446 ns in the second and in the release run; clock network 8.60 mW)

The release 1.3 plan for the four-lane derivative dpd_top_4lane was read against the requirements, the whole
plan, the locked limits of both parts and the 1.2 RTL, bench and run records. Nothing was run for that reading.
Its finding W1 follows.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 36 14

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The derivative's cell ceiling was doubled. A draft of its limits set cells = 140,000, twice the plan's own
       70,000 as placed, while the requirements give about 34,000 cells as placed for this block with four lanes
       planned, and dpd_top's limits hold 68,000. Sign-off holds the synthesized count to 1.5 times the
       setting, so 140,000 would pass any netlist up to 210,000 cells and the size check could not fail.
     - serious
     - The derivative's limits set cells = 68,000, as dpd_top's do (its netlist is held to 102,000). The plan,
       the README and the run record state that four lanes come to about twice the requirements' estimate,
       beside the two-lane figure; the size is neither padded nor cut.
     - sign-off's size check on the derivative's synthesis in its first full pass (48,943 cells without buffers and ties against at most 102,000, in the capped pass's sign-off at
       commit 1fc0971), and the trial
       record's cell count against the estimate (runs, four-lane derivative: 59,486 cells at synthesis,
       48,950 without buffers and ties)

The same reading asked whether a second part breaks the requirement of one design: the repository keeps one RTL,
one testbench and one flow, built in two configurations, and neither is a reduced stand-in or a study. It also
read as sound: the RTL at four lanes (16 align and 14 accumulate passes within the 1,024 captured samples), the
update within the interface's range and under 33,600 cycles, the bench's lane detection, resets, abort and pivot
error at 8.695 ns, about 690 flops a scan chain, the outline and its table row, power near 45 mW, the read arc and
entry-gate enables with room for twice the loads, table port A with 1.17 ns at 8.695 ns, and the ports and
crossings bounded to 8.695 ns. Of these, the first full pass ran the bench (31,383 to 31,384 update cycles in
every run), the scan chains (691 and 692 flops), the floorplan, the regfile report and the path classes, and
sign-off on the routed layout (runs, four-lane derivative). That reading did not cover CI's time with the
derivative added or the mutant draw at four lanes; both were run afterwards (CI in 13 minutes in a clean clone on seven cores at
commit f42e5d7; the mutants in the first full pass, 29 of 30 and 18 of 20).

The closure plan for the derivative (release 1.3, part 2) was read against the first full pass's pictures, maps
and logs. Nothing was run for that reading. Its findings W2 to W6 follow; the runs named under "covered by" are in
the run record (runs, four-lane derivative, Closure).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 36 14

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - W2
     - One placer density would cover both bands. A target set from the solver band's average (about 0.45) pushes
       the south band's densest column (sized at 65%) through the gap, away from the table pins, where classes
       with no margin at placement lengthen.
     - serious
     - The target stays at 0.60 and the register file alone is spread, by a region.
     - the trials' placed pictures (the south band's units under the table row in trials a and d) and their path
       classes at placement (every class at +0.3 ns or more in trial a)
   * - W3
     - Padding a unit may not act in global placement, and later stages undo it.
     - serious
     - The register file is spread by a region filled to at most 0.75 of the target, not by padding: instance
       padding was run and left global placement unchanged cell for cell. The region's box stays in the database
       (scripts/guide_density.tcl), so that its density is measured after the later stages.
     - the padding experiment (identical placement); the region's density in trial a: 45% of its unit at global
       placement, 49.2% of all cells after repair and 53.9% after global route (scripts/guide_density.tcl)
   * - W4
     - The gate before detailed routing does not see what failed, and the route has no stop.
     - serious
     - The placement session gets the routing layers with adjustments under which 80% of the router's capacity
       reads as full, and the routability mode without -skip_io (which turned it off); the congestion map covers
       Metal2 to Metal5; the route is capped at 20 iterations and scripts/route_watch.py stops a route above
       2,000 violations after the router's fourth iteration.
     - the routability mode's report (18% of tiles overflowing, +14.9% of area inflated, the register file's
       local density 57.2% to 52.8%); the congestion maps of the trials on four layers; route_watch stopping
       trials a and d at 3,549 and 3,572 violations after the fourth iteration, and passing trial j (1,283, clean
       after fourteen iterations), dpd_top's 1.3 candidate and release runs (1,085, as in release 1.2) and the
       derivative's routes at commits cc67014, 433e2b8 and 90d1373 (1,283 each, clean after fourteen iterations;
       runs, four-lane derivative, Release run at commit cc67014 and after)
   * - W5
     - The sequencer had no room beside the register file.
     - serious
     - The issue fields are timed at placement before any guide is adopted. Regions for the lanes beside the
       register file were tried: with the timing-driven mode they diverged, and without it (trial c) the global
       route overflowed (80 edges, 6.78 m of wire against 5.60 m in trial a), so no lane or sequencer guide is
       adopted; the placer, timing-driven, puts the lanes around the register file.
     - the path class of the issue fields (met with +0.3 ns or more at placement and global route in trial a);
       trial c's global route
   * - W6
     - Sizing the core again after an RTL change would break the die goal.
     - serious
     - The derivative's floorplan takes the frozen outline (core_sizing outline: 312 rows, 2,357.76 um), and the
       floorplan check allows 51 to 53%.
     - every trial's floorplan (312 rows, 2,357.76 x 1,179.36 um, gap 121.44 and channel 179.42 um as frozen,
       52.0% effective utilization); the locked die_area_um2 goal (2,858,355 um2 against at most 2,870,000),
       passed under goals in the derivative's signed-off run at 90d1373 (runs, release 1.3)

Two faults were found in the 1.3 RTL by working cases through it at the interface's rules. Both were mended in
the RTL, and both parts were laid out again from it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 36 14

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - hresetn asserted in mid-handshake, reaching request_flag a few hundred ps before the acknowledge
       synchronizer and just before an hclk edge. The held request loaded whenever source_ready, an AND of flops
       that the reset moves in opposite directions, so it could take the bank at its reset values (bypass, reset
       gain) or another access word, which the core then applied. u_event_cdc has the same form under
       core_rst_n.
     - serious
     - cdc_handshake loads the held request only while the single flop hold_open is set, which the source reset
       clears. Normal handshakes keep their timing, and source_ready rises one source cycle later after a reset or
       an abort.
     - tests/unit/cdc_tb.sv, skewed_reset (dpd_top verification, Unit benches)
   * - X2
     - An apply with a new DIAG_LOAD in mid-normalize. The normalizer read the live shadow as each diagonal entry
       left its pipeline, so the nine entries got two different loads and the tables matched neither.
     - serious
     - The normalizer registers the load when normalize starts. The interface states which load an update takes.
       The engine's other inputs from the shadows (use_held at the start, write_page, which never moves while
       busy) are read once.
     - tests/unit/engine_tb.sv, load_change

The answering side's held response has the same form under the destination reset: its load enable is the core's
answer AND a term that the reset opens (the request seen while the acknowledge flag is clear). It stays closed,
because the core answers only in EXECUTE, READ_DONE and COMMAND_END and has left them for IDLE, its reset state,
by the cycle after the answer, so a reset with any skew cannot raise the answer once the core has answered. (A
reset that clears the flag before the request synchronizer can raise the request for the length of its skew
inside the core domain, which recovery timing keeps under a core cycle; EXECUTE, entered then, would answer at the
next edge, by which time the reset has reached every flop.) What a
reset can still do is arrive in the very cycle in which the core answers: the answer may then be corrupt, the
acknowledge flag takes it at the edge, and the reset clears the flag a moment later, a pulse that the hclk side
may sample. The source then takes the response, but source_done needs the peer synchronizer to read the
destination out of reset after the acknowledge has fallen; the reset reaches that synchronizer's input within the
crossing budget (8.0 ns, 8.695 ns in the derivative), under one hclk period, so it is seen no later than the
acknowledge's fall and the handshake aborts: the access ends with ERROR. No RTL change is needed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 36 14

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - X3
     - The destination reset asserted around the core's answer, reaching the acknowledge flag first and the peer
       synchronizer's input up to 8.695 ns later; or after the answer, clearing the acknowledge flag while the
       request is still seen.
     - none found
     - None: 1,200 answers in the reset's cycle at three flag delays, four peer skews and 100 clock phases all
       abort (74 of them after the source took the response), and 400 resets after an answer keep the held
       response and complete, where they complete, with the answer. The same bench with the reset reaching the
       peer synchronizer 10.5 ns after the flag, more than one hclk period, completes 33 of 300 accesses with
       the corrupt answer, so the bench sees the fault where it can occur.
     - tests/unit/cdc_tb.sv, answer_reset and reset_after_answer (dpd_top verification, Unit benches)
