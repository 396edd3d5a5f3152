125 MHz speed grade: path classes
=================================

Release 1.2 runs core_clk at 8.0 ns with 0.24 ns of setup uncertainty, against 8.695 ns and 0.261 ns at 1.1.
Before changing anything we timed the release 1.1 databases at the new period, to find which path classes fail
and why. Every figure here comes from scripts/path_classes.tcl on the build folder of the release 1.1 run
(release_1_1.rst), with constraints/dpd_top_func.sdc at 8.0 ns and scan_en and scan_mode held low by its case
analysis, as sign-off times the func mode. The flow settings were those of 3bed069, so the estimates are 1.1's
corrected layer values.

The script times setup at the slow corner and, when extracted parasitics are given, hold at the fast and typical
corners. Each endpoint with less than 0.3 ns of setup slack is put into the class of its worst path. A class is
named by the startpoint, the endpoint or both (the register-file read runs from the read-address registers or the
entries to the lanes' operand registers, table port A from a table macro to the tap registers). The script fails
if one of its patterns matches no instance, or if a class named by both ends holds no timed path. We ran it on
three databases:

- routed: final.odb with the extraction final_slow.spef, final_typ.spef and final_fast.spef,
- global route: groute.odb with the global-route estimate and propagated clocks, as the detailed-route stage
  reads it,
- placement: repair.odb after ideal-clock repair, with the placement estimate and ideal clocks, as repair.tcl
  times it.

The routed run was::

   env FLOW_BUILD=<release 1.1 build>/flow SDC=constraints/dpd_top_func.sdc THREADS=4 \
       CHECK_DB=<release 1.1 build>/flow/final.odb CHECK_SPEF_SLOW=<...>/final_slow.spef \
       CHECK_SPEF_TYP=<...>/final_typ.spef CHECK_SPEF_FAST=<...>/final_fast.spef \
       openroad -no_init -no_splash -exit scripts/path_classes.tcl

The other two name CHECK_DB=groute.odb with CHECK_ESTIMATE=global_routing, and CHECK_DB=repair.odb with
CHECK_ESTIMATE=placement. Each run took 9 to 35 s on four threads, and the outputs are the script's
setup_classes.txt, setup_endpoints.txt and worst_paths.txt (hold_*.txt for the routed run).

Note that the 1.1 netlist was repaired and power-recovered against 8.695 ns. Every path has 0.674 ns less than
at sign-off, and recovery had downsized cells to its 0.15 ns margin at global route.

Routed database
---------------

263 endpoints are below 0.3 ns and 102 below zero. The worst is -0.613 ns.

.. list-table:: Setup at slow by class, 1.1 routed database at 8.0 ns
   :header-rows: 1

   * - class
     - worst (ns)
     - below 0
     - below 0.3 ns
     - worst path and cause
   * - register-file read
     - -0.162
     - 5
     - 9
     - addr1_q[0] to lane 0's operand_x[14]. Clock skew of -0.26 ns (0.14 ns back as reconvergence pessimism),
       four fanout buffers on the address bit, and a nand3_1 that drives 451 um of select wire at 1.56 ns of
       slew (1.31 ns), 16 cells in all
   * - register-file write
     - none below 0.3
     - 0
     - 0
     -
   * - table port A into the tap registers
     - -0.296
     - 18
     - 86
     - u_table1 A_DOUT[1] to tap 1's read_data[1]. SRAM clock-to-output 6.94 ns, A_CLK 0.26 ns later than the
       tap register, and an SRAM output buffer (sg13g2_buf_1, 0.59 ns) that drives 454 um to the register
   * - table writer to port B
     - -0.613
     - 2
     - 4
     - tw_valid to u_table0 B_WEN. Drive-1 cells and two delay cells in the enable's fan-out to the three tables,
       a 0.65 ns hold buffer at the flop and a sg13g2_dlygate4sd3_1 as slew buffer (1.82 ns into 0.19 pF over
       661 um). The clock skew is +0.07 ns, so the clock is not the cause at this stage
   * - table port B reads
     - -0.380
     - 75
     - 96
     - u_table2 B_DOUT[9] to u_core_ctrl.read_data[2][9] (the AHB-Lite read-back). SRAM clock-to-output
       6.93 ns, B_CLK 0.15 ns later than the register, and a buf_1 output buffer that drives 376 um
   * - capture SRAMs
     - +0.175
     - 0
     - 5
     - capture_y A_DOUT[8] to the basis generator's y_word_q[8]. SRAM clock-to-output 6.74 ns, skew -0.23 ns
   * - gram SRAM
     - none below 0.3
     - 0
     - 0
     -
   * - transmit arithmetic
     - +0.136
     - 0
     - 2
     - u_tx_front scaled[0] to clipped[1]. Logic depth, 32 cells, skew -0.24 ns
   * - lanes
     - +0.131
     - 0
     - 10
     - lane 1's product_first to accumulator[43]. Logic depth, 46 cells, skew -0.28 ns
   * - basis generator
     - none below 0.3
     - 0
     - 0
     -
   * - sequencer
     - +0.020
     - 0
     - 35
     - phase[0] to y_base[5]. Logic depth, 22 cells, skew -0.23 ns
   * - normalizer and divider
     - +0.043
     - 0
     - 8
     - lane 1's result_dest[0] to the divider's divisor[14]. Logic depth, 32 cells, skew -0.36 ns
   * - port paths
     - none below 0.3
     - 0
     - 0
     -
   * - crossings
     - +0.065
     - 0
     - 1
     - hresetn to the event crossing's reset synchronizer. The 4.0 ns port budget and a 1.7 mm net from the
       sg13g2_buf_2 port buffer, against the 8.0 ns bound
   * - other
     - -0.354
     - 2
     - 7
     - u_core_ctrl.state[6] to u_access_cdc/response_hold[26], the core side of the access handshake. Skew
       -0.28 ns, a delay cell as wire buffer (1.30 ns) and three slow stages, 14 cells

The ten worst endpoints:

.. code-block:: text

   -0.613  table writer to port B   u_table0.macro/B_WEN               from u_engine.u_seq.u_table_writer.tw_valid
   -0.392  table writer to port B   u_table1.macro/B_WEN               from u_engine.u_seq.u_table_writer.tw_valid
   -0.380  table port B reads       u_core_ctrl.read_data[2][9]        from u_table2.macro/B_DOUT[9]
   -0.354  table port B reads       u_core_ctrl.read_data[1][29]       from u_table1.macro/B_DOUT[29]
   -0.354  other                    u_access_cdc/response_hold[26]     from u_core_ctrl.state[6]
   -0.343  table port B reads       u_core_ctrl.read_data[2][10]       from u_table2.macro/B_DOUT[10]
   -0.328  table port B reads       u_core_ctrl.read_data[0][2]        from u_table0.macro/B_DOUT[2]
   -0.311  table port B reads       u_core_ctrl.read_data[0][18]       from u_table0.macro/B_DOUT[18]
   -0.298  table port B reads       u_core_ctrl.read_data[2][30]       from u_table2.macro/B_DOUT[30]
   -0.296  table port A, tap regs   u_tx_dpd/u_tap1/read_data[1]       from u_table1.macro/A_DOUT[1]

Hold does not move with the period. At fast the worst is +0.034 ns (u_event_cdc/u_peer_sync.meta to the scan
input of u_tx_dpd/direct[5]) and no endpoint is below zero. At typical no endpoint is below 0.1 ns.

By stage
--------

.. list-table:: Worst setup slack in ns and endpoints below zero at 8.0 ns, 1.1 databases
   :header-rows: 1

   * - class
     - placement (repair.odb, ideal clocks)
     - global route (groute.odb)
     - routed (final.odb, extracted)
   * - register-file read
     - -0.714 (7)
     - -0.438 (10)
     - -0.162 (5)
   * - register-file write
     - none below 0.3
     - none below 0.3
     - none below 0.3
   * - table port A into the tap registers
     - +0.197 (0)
     - -0.287 (21)
     - -0.296 (18)
   * - table writer to port B
     - none below 0.3
     - -0.056 (1)
     - -0.613 (2)
   * - table port B reads
     - +0.006 (0)
     - -0.457 (95)
     - -0.380 (75)
   * - capture SRAMs
     - none below 0.3
     - +0.206 (0)
     - +0.175 (0)
   * - gram SRAM
     - none below 0.3
     - none below 0.3
     - none below 0.3
   * - transmit arithmetic
     - -0.486 (5)
     - -0.495 (21)
     - +0.136 (0)
   * - lanes
     - -0.251 (8)
     - -0.517 (65)
     - +0.131 (0)
   * - basis generator
     - none below 0.3
     - -0.269 (3)
     - none below 0.3
   * - sequencer
     - -0.661 (44)
     - -0.518 (73)
     - +0.020 (0)
   * - normalizer and divider
     - -0.151 (8)
     - -0.483 (21)
     - +0.043 (0)
   * - port paths
     - none below 0.3
     - +0.182 (0)
     - none below 0.3
   * - crossings
     - none below 0.3
     - -0.148 (1)
     - +0.065 (0)
   * - other
     - -0.384 (8)
     - -0.520 (44)
     - -0.354 (2)
   * - all endpoints below 0.3 ns
     - 221
     - 603
     - 263

Findings
--------

- The table writer's path to B_WEN is the worst, exactly 0.674 ns below its +0.061 ns at 1.1's sign-off, but
  its clock is not the cause on the routed layout. Power recovery at global route took the enable's cells down
  (the slew buffer load_slew5490 from sg13g2_buf_8 to a delay cell, wire4999 from buf_8 to buf_1, the nor2_2 to
  nor2_1), and the clock tree stage put a 0.65 ns hold buffer at tw_valid.
- Table port B reads are the largest class, with 75 endpoints below zero. The 96 read-back registers in
  u_core_ctrl are timed for a single cycle from B_CLK, and 8.0 - 0.24 - 6.93 ns leaves 0.83 ns for the output
  buffer, the wire, the skew and the register's 0.50 ns setup. They pass at placement with ideal clocks and
  buf_4 output buffers.
- All 288 SRAM output buffers were sg13g2_buf_4 after repair. Recovery at global route left 167 as buf_1 and
  made 103 of them sg13g2_dlygate4sd2_1, and it turned 129 buf_8 repair buffers (wire and load_slew) into delay
  cells as well. The output buffer of the worst port A path takes 0.59 ns as buf_1 against 0.27 ns as buf_4 at
  placement, so the port A and port B read classes lose about 0.3 ns to recovery.
- The register-file read arc reads -0.162 ns, 0.674 ns below the +0.512 ns of 1.1's regfile report, with the
  skew and the select wire as causes.
- Lanes, sequencer, normalizer and divider, and transmit arithmetic fail at global route by -0.48 to -0.52 ns
  but pass routed. On lane 1's partial_low[24] (-0.517 ns at global route, +0.138 ns routed) the path has the
  same cells in both, and the global-route estimate gives its short nets up to 28% more load than the
  extraction (0.023 against 0.018 pF on one nand3_1). A class found only at global route in dense logic is
  therefore not yet a reason for an RTL change.
- At placement the register-file read is the worst class (-0.714 ns), and the sequencer has the most endpoints
  below zero (44, u_core_ctrl.diag_load to gram_wdata over 1.3 mm, and phase to y_base). The global-route
  column shows the same netlist after the tree, setup repair with a 0.15 ns margin at 8.695 ns, and recovery.

Not checked
-----------

- The figures are for the 1.1 netlist and layout. No stage of the flow was run again at 8.0 ns, so none of its
  repairs or its recovery saw the new period.
- Setup at the typical and fast corners was not classed.
- The cause column is read from the script's breakdown of each class's worst path and the timer's report of it.
  Other endpoints of a class can fail for other reasons.

1.2 runs
--------

Each 1.2 run below was ``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone with
an empty build folder, and the class tables come from the same script on that run's databases (placement and the
tree stage with the placement estimate, global route with its estimate, the detailed route with the flow's own
extraction scaled to the slow corner).

First run (2d004b5)
~~~~~~~~~~~~~~~~~~~

This run held every change of the release: the decoded read address, the carry-select accumulate, the kept
outline, setup repair with the test controls low, the 1.0 ns slew limit, the trunk buffers at the clock gates and
the early table clock taps. Before it, two partial runs to the tree stage had shown 40 to 50 buf_1 rebuffer cells
in a row on side paths of the lanes after setup repair (-1.85 ns after the tree), which the flow now removes, and
a 48-bit accumulate whose carry chain took 57 cells (-0.29 ns at the tree stage, -0.91 ns at global route),
which the carry-select sum removed.

.. list-table:: Worst setup slack in ns and endpoints below zero at 8.0 ns, first 1.2 run
   :header-rows: 1

   * - class
     - placement
     - tree stage
     - global route
   * - register-file read
     - none below 0.3
     - none below 0.3
     - none below 1.5
   * - table port A into the tap registers
     - +0.132 (0)
     - +0.158 (0)
     - +0.211 (0)
   * - table writer to port B
     - none below 0.3
     - none below 0.3
     - +0.482 (0)
   * - table port B reads
     - none below 0.3
     - +0.244 (0)
     - +0.290 (0)
   * - transmit arithmetic
     - +0.116 (0)
     - +0.187 (0)
     - +0.133 (0)
   * - lanes
     - +0.017 (0)
     - +0.169 (0)
     - +0.150 (0)
   * - sequencer
     - -0.002 (1)
     - +0.188 (0)
     - +0.141 (0)
   * - normalizer and divider
     - +0.217 (0)
     - +0.141 (0)
     - +0.176 (0)
   * - port paths
     - none below 0.3
     - none below 0.3
     - +0.170 (0)
   * - other
     - +0.145 (0)
     - +0.219 (0)
     - +0.135 (0)

Global route read +0.13 ns of setup and +0.05 ns of hold with no overflow. The detailed route then moved the ten
worst endpoints by -0.38 to -1.18 ns (round 0 of the ECO, extracted):

.. code-block:: text

   endpoint                                  class                   routed   global route   move
   u_table1.macro/B_WEN                      table writer to port B  -0.647   +0.482         -1.129
   u_table0.macro/B_WEN                      table writer to port B  -0.631   +0.553         -1.184
   u_access_cdc/response_hold[7]             other                   -0.495   +0.161         -0.656
   u_access_cdc/response_hold[5]             other                   -0.296   +0.280         -0.576
   u_access_cdc/response_hold[11]            other                   -0.286   +0.299         -0.585
   u_access_cdc/response_hold[0]             other                   -0.152   +0.229         -0.381
   u_access_cdc/response_hold[24]            other                   -0.108   +0.480         -0.588
   u_access_cdc/response_hold[2]             other                   -0.066   +0.500         -0.566
   u_access_cdc/response_hold[6]             other                   -0.055   +0.620         -0.675
   u_access_cdc/response_hold[3]             other                   +0.027   +0.455         -0.428

The cause is the same as at 1.1. Long nets extract well above their estimate, and the stages that drive them
are drive-1 cells that repair added or kept on the estimate. The B_WEN path (access_write through a nor2_1,
two buf_1 wire buffers and an inv_1 to a buf_1 that drives 0.24 pF to the three tables) reaches the SRAM pins
at 2.0 ns of slew against their 0.6 ns limit, and u_access_cdc/wire4854, a buf_1, drives 0.197 pF at 1.25 ns.
Round 0 counted 1,996 slew and capacitance violators against the flow's 1.0 ns limit. Round 1 repaired them and
changed 1,708 nets, and its incremental route still had 88 violations after seven iterations, each slower than
the last. We stopped the run there. The ECO rounds now repair slew to 2.0 ns, 80% of the library's limit, as at
1.1, because on extracted wires only timing and sign-off's limits need a change.

The correlation goal of this release (round 0 within about 0.15 ns of global route on the ten worst paths) is
missed by this run. None of the ten is within 0.15 ns.

Second run (92a35ce)
~~~~~~~~~~~~~~~~~~~~

The first run left scan_mode driving a mux without a port buffer, because buffer_ports skips an input under
case analysis. Port buffers are now inserted with both test controls free. This run was stopped in its detailed
route, when the first run had shown that the ECO rounds needed a looser slew limit.

Candidate run (06cd1bf)
~~~~~~~~~~~~~~~~~~~~~~~

The ECO rounds repair slew to 2.0 ns, and nothing else changed. The stages before the detailed route read as in
the second run. The table gives the worst setup slack by class, with the endpoints below zero in brackets. A dash
means no endpoint below 0.3 ns (below 1.5 ns at global route, where the script ran with a wider margin).

.. list-table:: Worst setup slack in ns at 8.0 ns, 1.2 candidate run
   :header-rows: 1

   * - class
     - placement
     - tree stage
     - global route
     - routed, after the ECO rounds
   * - register-file read
     - \-
     - \-
     - \-
     - \-
   * - table port A into the tap registers
     - +0.132
     - +0.158
     - +0.195
     - +0.241
   * - table writer to port B
     - \-
     - \-
     - +0.451
     - \-
   * - table port B reads
     - \-
     - +0.244
     - +0.298
     - \-
   * - transmit arithmetic
     - +0.116
     - +0.187
     - +0.163
     - \-
   * - lanes
     - +0.017
     - +0.169
     - +0.150
     - +0.259
   * - sequencer
     - -0.002 (1)
     - +0.188
     - +0.176
     - +0.128
   * - normalizer and divider
     - +0.217
     - +0.141
     - +0.172
     - +0.269
   * - port paths
     - \-
     - \-
     - +0.189
     - \-
   * - crossings
     - \-
     - +0.287
     - +0.309
     - \-
   * - other
     - +0.145
     - +0.219
     - +0.174
     - +0.112

Global route read +0.15 ns of setup and +0.05 ns of hold with no overflow. Round 0 of the ECO read -0.994 ns of
setup at slow and -0.053 ns of hold at fast, with 120 slew and capacitance violators against the 2.0 ns limit.
Round 1 repaired and routed 246 changed nets again and read +0.112 ns and +0.032 ns with no violator, so the
rounds ended there. The ten worst endpoints of round 0 against global route (the flow's extraction of route.odb
scaled to slow, and the global-route estimate of groute.odb):

.. code-block:: text

   endpoint                                  class                   routed   global route   move
   u_table1.macro/B_WEN                      table writer to port B  -0.994   +0.451         -1.445
   u_table0.macro/B_WEN                      table writer to port B  -0.967   +0.507         -1.474
   u_access_cdc/response_hold[12]            other                   -0.175   +0.397         -0.572
   u_access_cdc/response_hold[3]             other                   -0.124   +0.274         -0.398
   u_access_cdc/response_hold[0]             other                   -0.122   +0.305         -0.427
   u_access_cdc/response_hold[7]             other                   -0.115   +0.282         -0.397
   u_access_cdc/response_hold[2]             other                   -0.100   +0.330         -0.430
   u_access_cdc/response_hold[11]            other                   -0.079   +0.313         -0.392
   u_access_cdc/response_hold[1]             other                   -0.062   +0.359         -0.421
   u_access_cdc/response_hold[4]             other                   -0.053   +0.339         -0.392

The correlation goal is missed in this run too. The two B_WEN endpoints move by 1.4 to 1.5 ns. Their net runs from
the port B mux in core_ctrl to all three tables, and the estimate gave it far less capacitance than the
extraction. Its buf_1 driver reaches the SRAM pins at 2.0 ns of slew, and the SRAM's setup time on B_WEN grows to
2.05 ns at that slew, against its 0.6 ns slew limit. The response_hold endpoints of the access handshake move by
0.4 to 0.6 ns through the same kind of net (a buf_1 wire buffer into 0.2 pF). The per-layer capacitance cannot
represent these nets (the fit of the layer values showed that long nets are right on average and that the
outliers are coupled bus nets), so the estimate was not corrected for them. The ECO rounds close the gap, as at
1.1, with 246 changed nets against 296 at 1.1.

Second candidate run (b56b102)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two flow changes were added, each for a cause read in the first candidate. The ungated core_clk registers south
and north of the table strip get a tree each, because the single H-tree over both joined leaf clusters to branch
points across the strip and left the spread at 0.626 ns. Electrical repair runs again after power recovery at
global route, because recovery had left 1,364 pins over the 1.0 ns slew limit, among them the B_WEN drivers. The
placement stage is unchanged, so its column is the first candidate's.

.. list-table:: Worst setup slack in ns at 8.0 ns, second 1.2 candidate run
   :header-rows: 1

   * - class
     - placement
     - tree stage
     - global route
     - routed, after the ECO rounds
   * - register-file read
     - \-
     - \-
     - \-
     - \-
   * - table port A into the tap registers
     - +0.132
     - \-
     - +0.289
     - +0.293
   * - table writer to port B
     - \-
     - \-
     - +0.582
     - +0.144
   * - table port B reads
     - \-
     - \-
     - +0.569
     - \-
   * - transmit arithmetic
     - +0.116
     - +0.142
     - +0.134
     - \-
   * - lanes
     - +0.017
     - +0.169
     - +0.150
     - \-
   * - sequencer
     - -0.002 (1)
     - +0.188
     - +0.176
     - +0.088
   * - normalizer and divider
     - +0.217
     - +0.141
     - +0.188
     - \-
   * - port paths
     - \-
     - \-
     - \-
     - \-
   * - crossings
     - \-
     - +0.284
     - +0.199
     - \-
   * - other
     - +0.145
     - +0.256
     - +0.171
     - +0.167

Global route read +0.13 ns of setup and +0.05 ns of hold with no overflow, and no pin over 1.0 ns of slew. Round
0 of the ECO read +0.088 ns and +0.033 ns, with one slew or capacitance violator against the 2.0 ns limit, and
round 1 routed 12 changed nets and ended there. The ten worst endpoints of round 0 against global route:

.. code-block:: text

   endpoint                                  class                   routed   global route   move
   u_table_writer.tw_data[17]                sequencer               +0.088   +0.247         -0.159
   u_table_writer.tw_data[29]                sequencer               +0.101   +0.176         -0.075
   u_table_writer.tw_data[18]                sequencer               +0.101   +0.234         -0.133
   u_table0.macro/B_MEN                      table writer to port B  +0.106   +0.582         -0.476
   u_table_writer.tw_data[30]                sequencer               +0.112   +0.216         -0.104
   u_table_writer.tw_data[28]                sequencer               +0.115   +0.228         -0.113
   u_table_writer.tw_data[24]                sequencer               +0.133   +0.212         -0.079
   u_table_writer.tw_data[26]                sequencer               +0.139   +0.232         -0.093
   u_table_writer.tw_data[27]                sequencer               +0.146   +0.211         -0.065
   u_table_writer.tw_data[23]                sequencer               +0.152   +0.231         -0.079

Nine of the ten are within 0.16 ns of global route, which is about the goal of this release. The B_WEN path reads
+3.15 ns at global route now, with sg13g2_buf_8 drivers where the first candidate had buf_1 and inv_1, and 0.12 ns
of slew at the SRAM pins against 1.67 ns. table0's B_MEN still moves 0.48 ns. It runs from the table writer to the
west table through nine wire buffers, and each of its 18 cells reads a little later extracted, so the estimate
misses no single net there. The response_hold paths of the access handshake, which moved 0.4 to
0.6 ns in the first candidate, are at +0.167 ns routed and no longer among the ten worst.

Release run (c9092c3)
~~~~~~~~~~~~~~~~~~~~~

The release commit changes the testbench and two own checks, and no input of the flow. Its run rebuilt the second
candidate's stages exactly. Every stage log from floorplan to finish equals that run's line for line, apart from
run times, memory and folder names, and the final DEF and netlists are identical, so the table above is also the
release's.
