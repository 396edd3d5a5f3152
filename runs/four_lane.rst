Four-lane derivative dpd_top_4lane: trial and first full pass
=============================================================

dpd_top_4lane is the same RTL as dpd_top with the define DPD_LANES = 4 (designs/dpd_top_4lane.json), at the
requirements' 115 MHz: core_clk at 8.695 ns with 0.261 ns of setup uncertainty, in an outline of its own at 52%
starting utilization, with the same ports in the same south-edge order. It is built with ``make CONFIG=dpd_top_4lane``
in build/flow_4lane and signed off with signoff/dpd_top_4lane.toml, which includes the locked limits
signoff/dpd_top_4lane.limits.toml. dpd_top (two lanes, 8.0 ns) stays the main build. This record covers the
derivative from its first bench run to its RTL freeze; every figure names the run that gave it. Runs used eight
threads for the flow and four for the reports.

Bench at four lanes
-------------------

``signoff run signoff/dpd_top_4lane.toml --only lock,design,bench -j 6`` on the unchanged RTL (commit e43819e, the
define added): lock 3 of 3, design 14 of 14, bench 16 of 16 items, all twelve runs BENCH PASS in 39 s (27.8 s of
RTL simulation). The bench read four lanes from the align phase in every run.

.. code-block:: text

   figures: bench_update_cycles=31383 bench_samples_per_cycle=1 bench_latency_cycles=12
   update_d40: update duration 31383 core cycles, in the range for 4 lanes (align 15376 cycles)
   update_d2: update duration 31384 core cycles, in the range for 4 lanes (align 15376 cycles)
   update_d65: update duration 31383 core cycles, in the range for 4 lanes (align 15414 cycles)

The updates took 31,383 to 31,384 cycles over the runs (interface range at four lanes 31,373 to 31,386; goal at
most 33,600), the latency was 12 cycles (at most 13) and the rate one sample a cycle. No run failed, so the RTL
needed no change at four lanes.

Trial synthesis
---------------

``make CONFIG=dpd_top_4lane synth`` (commit e43819e; ABC's area script, the period 8,695 ps given to ABC), 68 s.
The engine is flattened, so its units are counted on the placed netlist below; the south-band units keep their
hierarchy and match dpd_top's.

.. list-table:: Synthesis, four lanes against two (build/flow_4lane/synth_stat.txt, release 1.2's)
   :header-rows: 1

   * - item
     - dpd_top_4lane
     - dpd_top (1.2)
   * - cells
     - 59,486
     - 37,612
   * - buffers (ABC's and the netlist's) and ties
     - 10,536
     - 3,006
   * - cells without buffers and ties (sign-off's size count)
     - 48,950
     - 34,606
   * - flip-flops
     - 5,530
     - 4,545
   * - clock gates
     - 40
     - 40
   * - cell area without the SRAMs
     - 751,180 um2
     - 519,451 um2

The plan expected about 55,000 cells at synthesis and 65,000 to 70,000 as placed; the netlist has 59,486, 8% above
it. The requirements estimate about 34,000 cells as placed for this block with four lanes planned; four lanes come
to about 1.7 times that at synthesis already, and the placed count of the first full pass is below. The size is
neither padded nor cut: it is the RTL of dpd_top at LANES = 4. Sign-off's size check holds the count without
buffers and ties to 1.5 times the locked 68,000 cells (102,000); review row W1.

At placement the units come to (cells given a unit by name or, for the flattened logic, by their nets, as
scripts/layout_picture.py does; repair buffers and the clock tree apart):

.. list-table:: Units in the solver band at placement (repair.odb)
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - lane register file
     - 8,467
     - 123,602
   * - MAC lanes 0 to 3
     - 5,154 / 4,821 / 4,302 / 2,982
     - 70,228 / 67,305 / 62,132 / 50,243
   * - rest of the engine (basis generator, normalizer, divider, control)
     - 7,665
     - 110,366
   * - solver sequencer
     - 3,474
     - 67,545
   * - capture
     - 632
     - 13,133

The lanes' split is uneven because a cell without a name goes to the unit of most of its neighbours; together
they hold 17,259 cells and 249,908 um2, about 4,300 cells a lane as the plan expected.

Floorplan
---------

``make CONFIG=dpd_top_4lane floorplan`` (commit 8c2924b; core_sizing aspect in flow/dpd_top_4lane.tcl). The core
is sized from the netlist at the start of placement (scan flops in, no repair buffers, macros counted) at 52% and
2:1, rounded to rows and sites. The table row's spare width, 301.29 um, is shared between the gap and the channel
in proportion to the nets that cross each in release 1.2's routed layout, counted by
scripts/table_row_crossings.py on its final DEF: 134 in the gap, 198 in the channel, 6 in the die margins. The
crossing nets carry the table loads, captures and control between the south band and the solver band, which the
lane count does not change.

.. code-block:: text

   die                 2377.92 x  1202.04 um
   core                2357.76 x  1179.36 um  (2.781 mm2, aspect 2.00)
   cell area              783986 um2
   macro area             661879 um2
   utilization           52.00 %
   rows                    312
   table gap            121.44 um
   channel              179.42 um
   south band           128.52 um
   solver band          619.73 um

Against release 1.2 (2,236.80 x 1,081.08 um core, 286 rows, gap 60, channel 120 um, solver band 510.11 um): 121 um
wider, 98 um higher, the solver band 110 um higher, and 192,989 um2 more cell area at the start of placement (the
plan: about 200,000). The die is 2,858,355 um2. The pins keep their groups and order, each group placed under the
logic that it serves as in dpd_top (the AHB group under table0, scan and transmit under table1, core_clk and
core_rst_n at the channel's mouth, the ADC group under table2); ``make CONFIG=dpd_top_4lane check-floorplan``
passed every item (utilization 52.00%, aspect 2.00:1, table spacing as planned, pin order, channel mouth, layers).

The power grid follows the new width: 39 VDD and 40 VSS straps on TopMetal1 at dpd_top's pitch. Sign-off's feed
points, where the chip's TopMetal2 rows cross them (taken at y = 200, 600 and 1,000 um, for a die 98 um higher),
are generated from the grid stage by ``make CONFIG=dpd_top_4lane power-sources`` into
signoff/dpd_top_4lane_power.toml (117 VDD and 120 VSS points). The same script regenerates dpd_top's feed points
exactly from release 1.2's grid.

Trial placement
---------------

``make CONFIG=dpd_top_4lane groute`` and the commands of ``make CONFIG=dpd_top_4lane trial-reports`` (commit
8c2924b): scan chains of 691 and 692 flops (eight chains), repair with ideal clocks in 87 s, and at placement setup met to
-0.003 ns at slow (one endpoint; within 5% of the period, 0.43 ns). The picture shows the units as placed
(runs/images/four_lane_placement.png):

.. image:: images/four_lane_placement.png

The register file sits west of the core's middle and all four lanes east of it, lanes 1 and 3 at the band's east
end, about 1,000 um from the register file's west edge; the rest of the engine and the sequencer sit west and
north-west, under gram and capture_x. The plan put the register file in the middle with lanes 0 and 1 west and 2
and 3 east.

The regfile report at placement (slow, placement estimate, ideal clocks):

.. code-block:: text

   regfile: 1643 endpoints, 0 failing, worst slack 2.237 ns, TNS 0.000 ns
   regfile worst read arc: u_engine.u_regfile.addr1_q[27]$_DFF_P_/Q -> u_engine.u_lane[0].u_mac.operand_x[14]$_DFF_P_/D, 2.237 ns
   entry gate enable: 32 of 32 GATE pins timed, worst ... -> u_engine.u_regfile.word[31].u_entry_gate.gate/GATE, setup check, 3.059 ns
   REGFILE REPORT PASS

The global route's congestion map (scripts/congestion_map.tcl and congestion_map.py: the cts database routed again
with the flow's layers and adjustments, usage of each gcell edge counted from the route's segments against the
layer's tracks less the adjustment; runs/images/four_lane_congestion.png) over the solver band:

.. image:: images/four_lane_congestion.png

.. list-table:: Usage of gcell edges over the solver band, global route from cts.odb
   :header-rows: 1

   * - layer
     - dpd_top_4lane mean / p95 / share above 80%
     - release 1.2 mean / p95 / share above 80%
   * - Metal2
     - 42.8% / 91.8% / 11.7%
     - 40.0% / 95.2% / 12.7%
   * - Metal3
     - 59.1% / 92.4% / 33.4%
     - 41.0% / 92.4% / 13.2%
   * - Metal4
     - 19.5% / 84.2% / 6.3%
     - 8.3% / 49.1% / 2.3%

Metal3, the horizontal layer, runs at 80 to 100% over a third of the band, mostly over the register file and west
of the band's middle, and Metal2 and Metal4 crowd over the register file and in the gap between table0 and table1.
The flow's global route itself ended with no overflow (after nine extra iterations) and 5.65 m of wire (1.2: 3.33
m).

Solver-band guides
~~~~~~~~~~~~~~~~~~

The picture and the map show the cause: the read-operand and write-back wires of four lanes run horizontally from a
register file at the band's west-middle to lanes at its east end. The trial held, during global placement only,
the register file in one block at the band's middle (500 x 469 um), lanes 0 and 1 west of it and lanes 2 and 3
east of it (512 x 235 um each, upper and lower), and the basis generator under the capture SRAMs' pins (853 x 150
um); unnamed cells joined the unit of most of their neighbours, which filled each region to 53 to 55%
(flow/dpd_top_4lane.tcl, solver_band_guides; ``SOLVER_BAND_GUIDES=1`` in the environment repeats it, in a build
folder of its own). A first attempt with only the named cells in the regions left the unnamed logic outside
them, since the placer keeps other cells out of a region.

Global placement did not converge with the regions: it stopped at its 5,000-iteration limit with an overflow of
0.46 (GPL-1010), and repair then inserted 71,626 buffers and stood at -14.35 ns after 837 s, so the run was
stopped. The first full pass therefore places the band freely, as the first placement did; the congestion stays
an open item for closure, where a region needs a placement that converges (smaller regions, or a guide in two
steps).

Path classes
~~~~~~~~~~~~

scripts/path_classes.tcl at 8.695 ns, slow corner, scan flops, clock gates, OCV, uncertainty, scan_en and
scan_mode low; each endpoint below 0.3 ns goes into the class of its worst path. Classes with no endpoint below
0.3 ns are shown as met.

.. list-table:: Setup at slow by class, worst slack in ns (endpoints below 0.3 ns)
   :header-rows: 1

   * - class
     - placement (repair.odb, ideal clocks)
     - global route (groute.odb, propagated clocks)
   * - register-file read, write-back and entry-gate enables
     - met (regfile report: +2.237 read arc, +3.059 entry gates)
     - met
   * - lanes (mac_lane)
     - +0.056 (13)
     - +0.009 (29): lane 2 operand_y to partial_low, clock skew -0.46 ns
   * - basis generator into the lanes
     - met
     - met
   * - sequencer issue fields into the lanes
     - +0.033 (1): bus_issue[45] to lane 2's term_b, 477 um of wire, two slow stages
     - met
   * - sequencer
     - -0.003 (16)
     - +0.159 (6)
   * - table port A into the tap registers, table writer to port B, table port B reads
     - met
     - met
   * - transmit arithmetic
     - +0.002 (11)
     - +0.186 (12)
   * - normalizer and divider, basis generator, other
     - +0.027 (2)
     - +0.137 to +0.182
   * - port paths, crossings
     - met
     - met

No class needs an RTL change: every class meets the period at placement within 5% and at global route, where
the worst paths lose their margin to clock skew, not to logic.

First full pass
---------------

Detailed routing of the trial's global route (``make CONFIG=dpd_top_4lane all``, eight threads) did not converge
in the time it had. The router's violations fell by about a third an iteration while each iteration took longer:

.. code-block:: text

   iteration      0      1      2     3     4     5     6     7     8     9    10
   violations 42368  24716  23689  7559  4547  3313  2702  2218  1604  1370   947
   minutes       12      9     10    10     8     6     6     6     9    13    17

Release 1.2's route fell from 9,874 to 1,085 in its fourth iteration and was clean after nine, at about four
minutes an iteration. The run was stopped in its eleventh iteration, since it could not reach the ECO rounds and
sign-off in the session at that rate. The violations sit where the congestion map is hottest: sign-off's markers
below lie between x = 680 and 1,281 um and y = 571 and 785 um, over the register file and the lanes west of the
band's middle.

The first full pass is therefore a capped pass, which reaches sign-off however dirty:
``make CONFIG=dpd_top_4lane BUILD=build/flow_4lane_capped THREADS=14 ROUTE_END_ITERATION=5 all`` (commit 1fc0971;
flow/droute.tcl: at most that many router iterations, no antenna repair, and the ECO's round 0 only, which
extracts and reports). The Makefile now sets that cap for the derivative by default until its closure, so
``make CONFIG=dpd_top_4lane all`` repeats this pass. Its stages up to global route are those of the trial, which they equal (the router gave the
same violation counts at 14 threads as at 8). Times: repair 87 s, clock tree 123 s, global route and its repair
724 s, detailed route with round 0 2,454 s, fill and extraction 114 s, GDS 7 s.

.. image:: images/four_lane_first_pass.png

The picture (runs/images/four_lane_first_pass.png, from the capped pass's final DEF) shows the placement of the
trial with the tree and repair buffers: 65,237 cells as placed (sign-off's count), of them 15,590 tree, repair,
hold and port buffers and ties.

Flow figures:

- scan: eight chains of 691 and 692 flops (balanced within 0.2%), chain 7 from hclk to core_clk behind its lockup
  latch; ``make check-scan`` shifted 2,772 patterns through all eight on the final netlist (SCAN SHIFT PASS).
- clock tree: each SRAM clock pin on a leaf buffer of its own beside the macro, driven from the level above the
  registers' leaves (the tables' pins two levels above, a leaf stage early, as in 1.2). At the tree stage setup
  +0.04 ns and hold +0.05 ns over every corner.
- global route: no overflow, 5.65 m of wire, setup +0.01 ns and hold +0.02 ns with the global-route estimate.
- detailed route: 3,313 violations after iteration 5 (2,306 shorts, 1,006 spacing, 1 cut short), all nets routed.
- ECO round 0 on the extraction: setup +0.017 ns, hold -0.018 ns over every corner, no slew or capacitance
  violator. With the route capped no repair round ran.

Sign-off
~~~~~~~~

``signoff run signoff/dpd_top_4lane.toml -D flow=build/flow_4lane_capped -j 10`` (commit 1fc0971), both modes,
with coverage and mutants at four lanes:

.. code-block:: text

   SIGNOFF FAIL dpd_top_4lane (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, record;
   not applicable: frozen, rebuilt, levels, faults

.. list-table:: Failing items of the first full pass (each in signoff/pending with its figure)
   :header-rows: 1

   * - check
     - figure
     - cause
   * - routing
     - 3,151 router markers in nine rule classes (1,517 Metal2 shorts, 796 Metal2 spacing, 368 Metal3 shorts,
       161 Metal4 shorts, 137 Metal4 spacing, 110 Metal5 shorts, 58 Metal3 spacing, 3 Metal5 spacing, 1 Via2 cut
       short; the router's own report counted 3,313) and 821 shorts between nets
     - the capped route; all markers over the register file and the lanes west of the band's middle
   * - lvs
     - 123 shorts, among them VDD to VSS at fanout10254
     - the route's shorts
   * - antenna
     - 22 nets over the ratio of 200 (the largest 267)
     - no antenna repair in the capped pass
   * - slack
     - hold -0.018 ns at slow, -0.014 ns at typical, -0.023 ns at fast (2, 3 and 9 of 11,380 endpoints, in both
       modes); setup met
     - no ECO round; the misses are an ADC-front register into the capture unit and scan_in[7] into the access
       crossing
   * - clocks
     - clock-pin slew 201 ps at typical against 150 ps, at 15 of 5,531 pins (register-file entry flops
       u_engine.u_regfile.entry[561] and neighbours), both modes
     - the register-file entry gates' branches on a route whose wires over the register file detour
   * - drc
     - 604 violations: M2.b 432, M4.b 105, M3.b 41, M2.a 19, M5.b 5, M3.c1 1, V2.a 1 (SRAMs as the kit's black
       boxes; density not run)
     - the capped route's markers, all between x = 756 and 1,201 um and y = 649 and 739 um
   * - record
     - runs/signoff.csv has no row of dpd_top_4lane
     - the derivative's figures are recorded once a pass is clean, at its release run

Everything else passed: lock, design, size (48,943 cells without buffers and ties, at most 102,000; 59,480 in all), structure, placement, bench, crossings, equiv (layout
against the RTL at four lanes), grid, coverage (99.6% of lines, 98.5% of branches), parasitics, electrical,
corners, macros, constrained, sdc, exceptions, power, gatesim (24 of 24 runs on both netlists), ir, rtl and
mutants (29 of 30, 18 of 20 in control; the survivors are in the verification plan).

Own checks: ``make -k CONFIG=dpd_top_4lane BUILD=build/flow_4lane_capped THREADS=4 checks`` passed every item:
scan shift, clock report, regfile report, TopMetal2, floorplan on the final layout, split wires.

Clock tree and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-clocks`` on the final layout (extracted):

.. code-block:: text

   clock    corner  regs     min    mean     max    skew srams     min     max cells tree slew  reg slew sram slew
   core_clk slow   5160   2.420   2.807   3.180   0.760     9   2.683   2.965  1181     0.291     0.264     0.046
   core_clk typ    5160   1.534   1.820   2.088   0.554     9   1.752   1.946  1181     0.233     0.202     0.031
   core_clk fast   5160   1.024   1.256   1.452   0.428     9   1.222   1.356  1181     0.202     0.167     0.022
   hclk     slow    371   1.073   1.176   1.405   0.332     0       -       -    68     0.264     0.112         -

The core_clk spread at slow is 0.760 ns against the plan's 0.5 ns (1.2: 0.446 ns). At the tree stage it was
0.668 ns: the latest registers are the capture unit's 135 flops behind its gate, which sits behind the engine's
gate (2.99 to 3.05 ns at the tree stage), and the earliest are register-file entries behind their own gates (2.38
to 2.50 ns); the engine's tree of 2,836 sinks, 1,000 more than at two lanes, adds a level between them. The SRAM
clock pins, each on its own leaf, have 31 ps of slew at typical and 46 ps at slow (1.2: 134 ps at typical at the
tap0 registers whose leaf parent drove table0). Clock network power on the workload: 7.66 mW (plan: at most
12 mW; 1.2: 8.60 mW).

``make check-regfile`` on the final layout (slow corner, extracted, propagated clocks): REGFILE REPORT PASS,
1,643 endpoints in the group, read arc +0.434 ns (addr1_q[15] to lane 0's operand_x[10]; 1.2: +2.305 ns at 8.0 ns),
entry-gate enables +0.76 ns, no exception touching the register file. The group's worst path reads -0.277 ns, from
addr0_q[28] to scan_out[2]: scan chain 2 ends on that read-address register, and the script reads the constraints
before the tree's mean arrival is set, so it counts that port's budget from an ideal edge. Sign-off counts it from
the mean arrival and passed setup. That the script times port paths so is a weakness of the script, listed in the
README; it did not show at two lanes, where no chain ends in the group.

Route against global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make CONFIG=dpd_top_4lane BUILD=build/flow_4lane_capped route-correlation``: the ten worst endpoints of the
capped route (route.odb extracted and scaled to slow, as round 0 reads it) against the global route's estimate of
groute.odb:

.. code-block:: text

   endpoint                                                                   routed   global     move
   u_engine.u_lane[0].u_mac.operand_x[13]$_DFF_P_/D                           +0.017   +1.163   -1.146
   u_engine.u_divider.divisor[15]$_SDFFCE_PP0P_/D                             +0.052   +0.155   -0.103
   u_engine.u_lane[0].u_mac.operand_y[15]$_DFF_P_/D                           +0.104   +0.848   -0.744
   u_tx_front/clipped[12]$_DFF_PN0_/D                                         +0.121   +0.276   -0.155
   u_engine.u_lane[2].u_mac.partial_low[24]$_DFF_P_/D                         +0.140   +0.009   +0.131
   u_engine.u_lane[2].u_mac.term_b[3]$_SDFFCE_PP1P_/D                         +0.198   +0.544   -0.346
   u_engine.u_lane[0].u_mac.operand_y[13]$_DFF_P_/D                           +0.224   +0.972   -0.748
   u_engine.u_divider.divisor[14]$_SDFFCE_PP0P_/D                             +0.250   +0.266   -0.016
   u_engine.u_lane[0].u_mac.result[12]$_DFFE_PP_/D                            +0.256   +0.191   +0.065
   u_engine.u_lane[2].u_mac.partial_low[23]$_DFF_P_/D                         +0.257   +0.322   -0.065

Four of the ten move by more than 0.15 ns. Lane 0's operand registers move 0.74 to 1.15 ns: the routed worst path
into operand_x[13] runs from lane 0's term_a[1] through 20 cells with clock skew of -0.57 ns (launch 3.175 ns,
capture 2.608 ns on the extracted tree) and three drive-1 stages above 0.6 ns of slew that take 2.0 ns, one of
them a nand4_1 with 137 um to its next pin. Lane 0 sits at the band's east end, its operand logic reaches back to
the register file over the congested middle, and the capped route's wires there detour around its violations.
Lane 2's term_b[3] (the sequencer's issue field) moves 0.35 ns along 477 um of wire on the same path.
tx_front's clipped[12] moves 0.155 ns, at the plan's limit. With a clean route these moves are the first thing to
read again.

Power
~~~~~

Sign-off's power check on the whole workload run at 8.695 ns, typical corner: 44.85 mW against 58.8 (clock 7.66, sequential 16.05, combinational 6.70, SRAMs 14.45 mW;
1.1 at 115 MHz: 48.34 mW), static IR drop 0.074% (0.886 mV). By unit (sign-off's
per-instance table summed by scripts/power_by_unit.py), against release 1.1 at 115 MHz with two lanes:

.. list-table:: Power by unit on the workload (mW)
   :header-rows: 1

   * - unit
     - dpd_top_4lane, first full pass, 8.695 ns
     - 1.1 (two lanes, 8.695 ns)
   * - clock tree buffers
     - 7.62
     - 8.45
   * - predistorter (tap reads, interpolation, sum)
     - 4.46
     - 3.60
   * - table1 SRAM
     - 4.22
     - 4.21
   * - table0 SRAM
     - 4.22
     - 4.22
   * - table2 SRAM
     - 4.22
     - 4.21
   * - basis generator
     - 2.30
     - 3.59
   * - lane 2
     - 1.77
     - (none)
   * - lane 0
     - 1.75
     - 3.11
   * - lane 1
     - 1.75
     - 3.04
   * - lane 3
     - 1.73
     - (none)
   * - repair, hold and port buffers
     - 1.68
     - 1.06
   * - transmit front end
     - 1.66
     - 1.50
   * - core control
     - 1.20
     - 1.20
   * - access crossing
     - 0.98
     - 1.04
   * - ADC front end
     - 0.93
     - 0.70
   * - capture_x SRAM
     - 0.88
     - 2.73
   * - capture_y SRAM
     - 0.88
     - 2.73
   * - sequencer and table writer
     - 0.84
     - 1.45
   * - AHB slave
     - 0.71
     - 0.72
   * - register file
     - 0.67
     - 0.17
   * - engine (gate and gram register)
     - 0.11
     - 0.20
   * - normalizer
     - 0.10
     - 0.16
   * - capture
     - 0.07
     - 0.09
   * - event crossing
     - 0.07
     - 0.07
   * - gram SRAM
     - 0.03
     - 0.05
   * - divider
     - 0.01
     - 0.01
   * - unattributed logic
     - 0.01
     - 0.00
   * - fill, taps and diodes
     - 0.01
     - 0.02
   * - scan lockup latch
     - 0.00
     - 0.00
   * - sum
     - 44.85
     - 48.33

The engine works half as long on the workload at four lanes, so the capture SRAMs, the basis generator and the
sequencer draw less on average, and each lane draws about half of a two-lane lane.

RTL freeze
----------

The first full pass calls for no RTL change: the bench passes at four lanes, every path class meets the period at
placement and global route, and what failed comes from the capped route and the tree, not from the logic. The
derivative's RTL is frozen at commit e43819e, the RTL of release 1.2 with the lane count taken from the define
DPD_LANES (no RTL file changed after it). Its frozen netlist:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesis (build/flow_4lane/synth.v)
     - 59,486 cells, 5,530 flip-flops, 751,180 um2 of cells
   * - at the start of placement (scan flops in, no repair buffers)
     - 54,308 cells, 783,986 um2 of cells, six SRAMs of 661,879 um2
   * - core
     - 2,357.76 x 1,179.36 um = 2,780,648 um2, 312 rows of 3.78 um, 52.00% starting utilization, 2.00:1
   * - die (core and margins of 10.08 and 11.34 um)
     - 2,377.92 x 1,202.04 um = 2,858,355 um2

After the freeze an RTL change needs a reason from a report, a review or a failing test, and keeps dpd_top
passing the locked bench.

dpd_top unchanged
-----------------

The derivative shares the RTL, the constraints and the flow scripts with dpd_top, so each shared change was held to
leave dpd_top's build as it was:

- RTL: dpd_top.sv takes LANES from DPD_LANES, 2 by default. ``make synth`` for dpd_top (commit e43819e) wrote a
  netlist equal to release 1.2's apart from the source-line attributes of dpd_top.sv, which moved by six lines.
- constraints: the func and shift SDC take the period from DPD_CORE_PERIOD. Read at 8.0 ns on release 1.2's final
  netlist and written back by write_sdc, each equals the old file's (3,146 and 1,246 lines, compared byte for
  byte); at 8.695 ns they differ only in the period, the uncertainty (0.261 ns), the 40% port budgets (3.478 ns)
  and the bounds of 8.695 ns. Without the variable they stop with an error.
- flow: the floorplan's sizing, the SRAM clock leaves and the placement guides are settings that dpd_top leaves at
  its values, and the capped route is off without ROUTE_END_ITERATION. ``make CONFIG=dpd_top groute`` with seven
  threads at commit 8c2924b wrote place.odb, repair.odb, cts.odb and groute.odb whose DEFs
  equal those of the release 1.2 run byte for byte; the later stages' scripts changed only by the inactive cap.
- CI (.ci/run in a clean clone, commit f42e5d7): dpd_top's lock, design, bench, coverage and mutants, its placement
  with the floorplan check and the early sign-off passed, beside the derivative's; 13 minutes on seven cores.

The next release run repeats dpd_top's sign-off from a clean checkout.

Open for closure
----------------

- The route: detailed routing over the register file does not converge at the trial's placement. The congestion
  map and the markers point at the horizontal wiring between the register file at the band's west-middle and the
  lanes at its east end. The guides that would place the lanes on both sides of the register file did not
  converge in global placement (Solver-band guides).
- The core_clk spread (0.760 ns at slow against 0.5) and the register-file entries' clock-pin slew (201 ps at
  typical against 150).
- Antenna repair, the ECO rounds and hold (-0.023 ns), which the capped pass left out.
- Route correlation: lane 0's operand registers moved up to 1.15 ns from the global route.

Closure
-------

Part 2 of the release 1.3 work: the derivative's route to closure. Every idea was judged at placement and global
route in a build folder of its own (``make CONFIG=dpd_top_4lane BUILD=build/t_X TRIAL=X THREADS=3 or 4 groute``,
trials a to f, flow/dpd_top_4lane.tcl), several side by side, and a detailed route was started only from a global
route without overflow. Detailed routes ran at five threads with the stop of scripts/route_watch.py: a route still
above 2,000 violations after the router's fourth iteration (its "3rd", counting from 0th) is ended, as release
1.2's route had 1,085 there. The trials ran at commits 9828741 and later, the experiments before them on the first
pass's databases (build/flow_4lane, commit 8c2924b).

What the placer can and cannot do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these ran global placement alone (no repair) on the first pass's grid database, at three threads:

- Instance padding does not act in global placement. ``set_placement_padding -instances`` on the register file's
  1,696 named cells (one site left, three right) left the placement unchanged cell for cell: the same movable
  area (783,985.910 um2), the same iterations (412 with -skip_io, 474 without) and the same result. Padding is
  therefore not used (W3).
- The flow's ``global_placement -skip_io`` turns the routability and timing-driven modes off: with -skip_io the
  routability mode printed no routability iteration. Without it the mode ran, and with the routing layers and the
  router's adjustments loaded in the placement session (Metal2 and Metal3 at 0.44, Metal4 and Metal5 at 0.24, so
  that 80% of the router's capacity reads as full) it reported 18% of its tiles overflowing, a weighted
  congestion of 1.19 and inflated cells by up to 3.4% an iteration, ending at +14.9% of placement area; the
  register file's local density fell from 57.2% to 52.8% (W4). The timing-driven mode added 3.7% of virtual
  resizing.
- Regions: all seven of the plan (register file, sequencer, basis generator and four lanes, each filled to 43 to
  45%) did not converge (overflow 0.71 after 5,000 iterations, wire length 13 times the free placement's). The
  same regions in two steps (a free placement, then the regions and an incremental placement) left the units
  where they were (the register file 67.6% inside its region, lanes 0 to 4%). One region for the register file
  alone converged (666 iterations, overflow 0.0998), and so did three (the register file and the two lane pairs)
  with the routability mode (501 iterations). With the timing-driven mode, three regions diverged (overflow 0.33
  after 300 iterations) and seven stopped in the resizer (RSZ-2008).

The flow now gives the derivative the placement session's routing layers and adjustments, the routability and
timing-driven modes without -skip_io, and stops a placement whose global placement ends above an overflow of 0.10
(flow/place.tcl, FLW-0018). dpd_top keeps its placement as it was (settings place_args, place_skip_io,
place_route_fill, place_overflow_limit).

The congestion map now covers Metal2 to Metal5 (scripts/congestion_map.py, congestion_picture.py). On the first
pass's global route Metal5 was not idle: 32.4% mean, 22.1% of the band's gcell edges above 80%, over the register
file with Metal3 (Metal3 59.1% / 33.4%, Metal2 42.8% / 11.7%, Metal4 19.5% / 6.3%).

Where the register file's wires come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route's segments of trial a (below) were counted inside the register file's region (754 to 1,729 um by
370 to 664 um), each net classed by where its cells stand (inside the region only, across its edge, or outside
with wires passing over it). Of 1.41 m of wire inside the region, 0.92 m belongs to nets whose cells all lie
inside it, 0.45 m to nets across its edge and 13 mm to nets passing over it. At the region's vertical midline
808 of the 986 horizontal wires on Metal3 and Metal5 are the register file's own. The register file does not
fill its region with other units' traffic: its one-hot read selects (each entry bit into one AND gate of each of
the eight read ports, each port's bit gathering the 32 words, each select reaching the 18 bits of a word) need
about a metre of wire wherever the placer puts its 9,498 cells. With the region over the band's whole height
(trial d) the register file's own wires stay at 1.02 m, shared evenly between horizontal and vertical (0.50 and
0.52 m), and 0.23 m of horizontal wire passes over it between the lanes on its two sides.

Trials
~~~~~~

All trials keep the frozen outline (flow/dpd_top_4lane.tcl, core_sizing outline: 312 rows, 2,357.76 um; the
floorplan gives the gap 121.44 um and the channel 179.42 um as frozen), the placer's target of 0.60, the
placement session's routing layers at 80% of the router's capacity, and the branch balance of the clock tree
(below). The register file's unit is its 1,696 named cells and the 7,802 unnamed cells that its nets give it
(9,498 cells, 129,013 um2).

.. list-table:: Trials of the derivative's placement and route
   :header-rows: 1

   * - trial
     - what it changes
     - global placement
     - global route
     - detailed route (violations after the router's iterations 0 to 3)
   * - a
     - the register file in a region of the centre column's lower part, 975 x 294 um centred under the capture
       SRAMs, filled to 45%; routability and timing-driven modes
     - converged (overflow 0.0997); +12.0% area from inflation and resizing
     - no overflow, 5.60 m; setup +0.17 ns, hold +0.05 ns; Metal2/3/4/5 above 80% on 11.9 / 36.5 / 3.1 / 22.1%
       of the band's gcells
     - 40,088, 20,447, 18,840, 3,549: stopped (11, 10.5, 10.4 and 8.2 minutes at five threads)
   * - b
     - as a, with the global route's adjustments 0.65 on Metal2, 0.50 on Metal3 and 0.15 above
     - converged (0.0994)
     - overflow of 5,666 edges after 50 extra iterations (Metal2 801, Metal3 1,373, Metal4 2,203, Metal5 1,289),
       6.66 m: stopped
     - not run
   * - c
     - as a, with lanes 0 and 1 in a region west of the register file and lanes 2 and 3 east of it, each pair
       over the band's height at 45%
     - diverged with the timing-driven mode (0.163, stopped by the flow); converged without it (0.0990)
     - overflow of 80 edges after 50 extra iterations, 6.78 m: stopped
     - not run
   * - d
     - as a, with the register file's region over the band's whole height, 520 x 620 um at 40%
     - converged (0.0983); +13.1% area
     - no overflow, 5.54 m; setup +0.16 ns, hold +0.04 ns; 14.4 / 28.7 / 5.0 / 16.1%
     - 37,624, 20,345, 19,267, 3,572: stopped
   * - e
     - as a, with the global route's adjustment on Metal2 alone raised to 0.55
     - converged (0.0987)
     - the incremental route of the timing repair stopped with congestion (GRT-0232)
     - not run
   * - f
     - as d, with the 576 entry flops held during global placement in an array of 18 bit columns by 32 word
       rows over the region
     - with the region it diverged in every mode (0.27 timing-driven, 0.16 routability, 0.10 and 0.14 by wire
       length alone); without the region it converged (0.0986) but spread the register file's logic from x = 770
       to 2,340 um
     - not run: the map from the tree's database had Metal3 above 80% on 52.3% of the band (15.9 / 52.3 / 0.4 /
       27.5%)
     - not run
   * - g
     - as f without the region, by wire length alone
     - converged (0.0990); the register file's logic gathered in the array's middle, lanes 2 and 3 west of it
       and 0 and 1 east
     - no overflow, 5.33 m (the least of the trials); setup +0.12 ns, hold 0.00 ns; 11.7 / 30.9 / 3.4 / 13.6%
     - 37,810 after iteration 0; stopped by hand in iteration 1 to give its threads to trial i
   * - h
     - as d at 30% (694 x 620 um)
     - diverged with the timing-driven mode (0.111) and without it (0.167): stopped by the flow
     - not run
     - not run
   * - i
     - as a, with the global route's adjustment on Metal2 at 0.45 over the whole core
     - converged (0.0984)
     - no overflow, 5.64 m, but setup -1.18 ns and hold -0.67 ns: the crossings through the table row's gap
       (u_access_cdc's response_hold[17]) detoured, as the gap's Metal2 lost capacity; below the route's entry
       limit of -0.8 ns
     - not run
   * - j
     - as a (its placement and tree taken from a), with Metal2 at 0.45 over the register file's region only
     - as a
     - no overflow, 5.64 m; setup -0.49 ns at one endpoint (the register file's addr1_q[33]), hold -0.06 ns
     - 35,149, 14,387, 13,275, 1,283: passed the stop, and clean after 14 iterations (403, 209, 99, 68, 66, 66,
       36, 12, 12, 0), 47.7 minutes at five threads

Trial a's regions are placed as planned: in its picture the register file fills the centre column's lower part,
lanes 1 and 3 lie north-west of it and lanes 0 and 2 north-east, each reaching the register file over a few
hundred microns of vertical wire, and the south band keeps its units under the table row (W2). The register
file's own region stands at 45% of its unit at global placement; after repair the cells in its box fill 49.2% of
it and after global route 53.9% (scripts/guide_density.tcl), as repair, tree and hold buffers join it (W3). Every
path class met the period with 0.3 ns or more at placement; at global route the worst class is the lanes
(+0.169 ns, lane 2's accumulate), and the sequencer's issue fields and the register-file read stay above 0.3 ns
(W5).

Trial a's congestion did not fall below the first pass's (Metal3 above 80% on 36.5% of the band against 33.4%),
though its route started better: 3,549 violations after the fourth iteration against 7,559. The region spreads the
register file's cells, but not its wire: the register file's own wiring fills its region on Metal3 and Metal5
(Where the register file's wires come from, above). Raising the global route's reservation (b, e) leaves the
band too little capacity, and the lanes beside the register file (c) lengthen the wire by a fifth.

Clock tree
~~~~~~~~~~

The first pass's core_clk spread (0.668 ns at the tree stage, 0.760 ns on the final layout) ran from the capture
unit's 135 registers (latest) to register-file words (earliest). Every clock gate hangs on its parent tree as one
sink, whatever the depth of its branch: the 38 gates on the engine's gated clock (32 register-file words of 18
registers, the capture, divider, normalizer, Horner, solve and table-writer gates) and the read-back gate on
core_clk. flow/cts.tcl now balances the gated branches after the tree (balance_gated_branches, on for the
derivative): in up to four rounds, each gate whose registers' mean arrival at slow is more than half a stage
(0.04 ns) from the mean of all core_clk registers is moved, a late one up its parent tree to the ancestor net
whose driver arrives closest to what it needs, an early one behind a buffer (sg13g2_buf_2).

On the first pass's placement (build/flow_4lane/repair.odb, the tree stage again at three threads) the spread at
slow fell from 0.668 to 0.327 ns over every clock pin, SRAMs included. In the trials, over the registers alone
(the tables' SRAM pins are a leaf stage early by design): 0.390 ns in trial a (2.640 to 3.030 ns; 115 delay
buffers and three moves up, the capture gate's by 0.317 ns) and 0.363 ns in trial d (2.511 to 2.874 ns), against
the plan's 0.5 ns. The latest registers of trial a are now transmit-front counters in the south band; the
balance's four rounds still changed 18 gates in the last, so a few branches stay up to a stage apart. The final
layout's spread, and the register-file entries' clock-pin slew (201 ps at typical on the capped route), are not
measured: no trial reached a routed layout.

Register-file report
~~~~~~~~~~~~~~~~~~~~

scripts/regfile_report.tcl now reads the parasitics first and the constraints after them with the tree marked as
built, as sign-off does, so the port budgets count from the tree's mean register arrival; it fails on a failing
endpoint of the group, and passes over only the warning that core_clk at 8.695 ns and hclk at 10 ns have no
common period (they are asynchronous; their crossings are bounded by set_max_delay and have no hold check). On the
first pass's final layout at 8.695 ns: REGFILE REPORT PASS, 1,643 endpoints, worst slack +0.434 ns (the read arc,
addr1_q[15] to lane 0's operand_x[10]); the path to scan_out[2] that read -0.277 ns before is no longer the worst.
Timed at 8.0 ns (DPD_CORE_PERIOD=8.0 on the same layout) the read arc fails by 0.240 ns, and the report fails:
``FAIL 1 endpoints of the group regfile fail setup, worst -0.240 ns``, REGFILE REPORT FAIL, exit 1.

Outcome of the trials
~~~~~~~~~~~~~~~~~~~~~

Three different attempts reached the detailed route, each founded on a reading of the one before:

- a: the register file spread by a region to 45% with the placer seeing the router's congestion (W2 to W4):
  3,549 violations after four iterations, half the first pass's 7,559, and stopped.
- d: the region's shape changed to the band's height at 40%, since a's wide region left its horizontal layers full
  and its vertical ones half empty: 3,572, stopped; the wire split evenly between the directions but stayed at a
  metre inside the region.
- j: Metal2 reserved at 0.45 over the register file's region alone, since a's and d's violations lay on Metal2
  there while Metal4 stayed nearly empty, and the same reservation over the whole core (i) had starved the
  crossings through the table row's gap: 1,283 violations after four iterations, and clean after fourteen.

The register file's own wiring, about a metre inside its region, is what the route has to fit; the placer could
not spread it further (h and f did not converge), and the fit came from the router's layers: with Metal2 held
back over the region the global route sent the register file's vertical wires to Metal4, and the detailed route
kept Metal2 for pin access. On the same placement (the congestion map from the tree's database), the vertical
wires crossing the region's horizontal midline went from 861 on Metal2 and 891 on Metal4 (a) to 474 and 1,139
(j), and the band's share of Metal2 edges above 80% from 11.9% to 5.6% (Metal3 36.5%, Metal4 5.5%, Metal5 23.0%). Trial j's settings became the derivative's (flow/dpd_top_4lane.tcl, GLOBAL ROUTE);
its placement and tree are trial a's, which the same settings give.

Trial j's full route
~~~~~~~~~~~~~~~~~~~~

Trial j's detailed route (flow/droute.tcl at five threads, its global route from trial a's tree database with the
region's reservation) was clean after fourteen iterations in 47.7 minutes; antenna repair found 19 nets and
repaired them. The ECO rounds then ran in the router's session on the extracted route:

.. code-block:: text

   round   setup (ns)   hold (ns)   slew and capacitance violators   changed nets
   0       -1.378       -0.105      12
   1       -0.201       +0.028       2                               95
   2       -0.102       +0.032       2                               5
   3       stopped: RSZ-0074, the resizer found no global route to one pin of u_adc_front/_0662_

Round 0's worst path ran from the sequencer's bus_issue[43] into the register file's one-hot read address
addr1_q[33] through a nor2_1 driving 0.158 pF with 2.05 ns of slew (it read -0.49 ns at global route, the trial's
one failing endpoint there). The third round's repair stopped on a two-pin net of the ADC front end near the
core's east edge whose global route, after two rounds of incremental routes, reached one pin only. flow/eco.tcl now
runs a round's repair once more on a global route made afresh when the repair stops (inert for dpd_top, whose
rounds never stop), and the derivative allows five rounds (flow/dpd_top_4lane.tcl), since the rounds were still
gaining about 0.1 ns each. A clean clone of commit 64a0628 (``make signoff CONFIG=dpd_top_4lane THREADS=8``)
rebuilt trial j's tree and global route byte for byte (compared as DEF) and its detailed route gave the same
violation counts iteration by iteration; it was stopped in its route, since it would have stopped in the same
third ECO round.

The route again, with the recovery (build/t_k: trial j's global route, flow/droute.tcl at 14 threads, commit
e08049a's flow) repeated the route count for count (clean after fourteen iterations), the 19 antenna nets and
their repair (1,067, 207, 167, 16, 0), and ECO round 0 (setup -1.378 ns, hold -0.105 ns, 12 violators). Rounds 1
and 2 repeated j's too (setup -0.201 and -0.102 ns, hold +0.028 and +0.032 ns, two violators). In round 3 the
repair stopped on RSZ-0074 as before; the recovery made the global route afresh and ran the repair again, which
stopped once more on RSZ-0074, now at u_adc_front/_0627_ (pin u_adc_front/_3175_/Y, grid point 2,120.4 um,
450.0 um: "found route to 1 pins, expected 3"). Both nets belong to the ADC front end and lie within 20 um of
each other near the band's east end, above table2, so the fault is in how the global route reaches pins there
and not in the incremental route alone. The stage stopped with that error, and no eco.odb was written.

So the derivative's route closes, but its ECO could not take setup from -0.102 ns to the margin: the resizer's
trees for those ADC-front nets needed their global routes to reach every pin.

The resizer's stop, found
~~~~~~~~~~~~~~~~~~~~~~~~~

A session on build/t_k's route database (before the ECO; scratch scripts, nothing written) made the global route
afresh with the derivative's adjustments and repaired slew, capacitance and fanout twice:

.. code-block:: text

   parasitics source before repair_design          result
   global routing (estimate_parasitics -global_routing)   RSZ-0074 at u_adc_front/_0662_, "found route to 1 pins, expected 2"
   placement (estimate_parasitics -placement)      passed: 3 slew and 4 fanout violations, 4 buffers in 7 nets
   placement, then round 2's extracted SPEF read   passed (6 slew violations); again passed after
                                                   global_route -end_incremental and -start_incremental

The resizer builds a net's buffer tree from the global route only when global routing is its parasitics source;
with the placement source it builds Steiner trees. Round 0 had set the placement source before reading the
extraction, which is why rounds 1 and 2 repaired every net; by round 3 the source was global routing again, and
the fresh global route of the recovery did not help, since the resizer cannot follow that route either for
those two nets. What in the resizer's reading of their routes fails was not isolated (its source is not on this
machine); both nets have two loads in one gcell, at the cluster of cells at y = 476 um, as many nets that it
follows have. Why the source returned to global routing between rounds was not isolated either (the round's antenna repair, detailed
route and incremental global route run in between). flow/eco.tcl now sets the placement source before it reads
each round's extraction, and the recovery on a fresh global route is gone. Timing and the checks still read the
extraction. dpd_top's ECO ends after round 1, which had the placement source already, so its build is unchanged.

Release run at commit cc67014
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit cc67014 beside the project's workspace ran ``make signoff CONFIG=dpd_top_4lane THREADS=10
SIGNOFF_THREADS=10 SIGNOFF_ARGS=--record`` beside dpd_top's at five threads. dpd_top ended with SIGNOFF PASS (its
figures are in runs, release 1.3). The derivative's tree stage gave the same tree as trial a (core_clk spread at
the tree stage 0.521 ns at slow over its 5,169 registers: the balance's own figure of 0.390 ns in trial a was taken
over a different set of pins), its detailed route repeated trial j's (35,149, 14,387 and 13,275 violations in the
first iterations, clean after fourteen), and the route stage with its ECO took 5,638.8 s at ten threads (7.6 GB).
The ECO, now with the placement source in every round, passed round 3:

.. code-block:: text

   round   setup (ns)   hold (ns)   slew and capacitance violators   changed nets
   0       -1.378       -0.105      12
   1       -0.201       +0.028       2                               95
   2       -0.102       +0.032       2                               5
   3       +0.135       +0.032       2                               3
   4, 5    no change

Sign-off (its checks were still running when the session that made them was ended, so lvs, ir, rtl, mutants,
drc and goals were not seen) passed lock, design, size, placement, structure, bench, antenna, grid, crossings,
equiv, coverage, parasitics, slack (36 of 36), corners, macros, constrained, exceptions, sdc, power, gatesim (24
of 24) and routing (no marker), and failed two checks:

- electrical: the input slew of wire21726/A, 2.593 ns at slow against the library's 2.507 ns, in both modes.
  These were the ECO's two violators left in every round: the nets net16496 (place16496, sg13g2_buf_4, into the
  wire buffer wire21726 at 796, 174 um and _60649_) and _30420_ (_75080_, sg13g2_inv_4), which the global route
  took about 5 mm round the table row (guides of 5,500 and 4,961 um, 0.85 and 0.88 pF). The repair builds its
  trees from placement, where these nets are short, so no round changed them.
- clocks: the port-register skew of core_clk at slow in the functional mode, 0.596 ns against 0.5 ns, at
  u_adc_front/sample_valid (clock arrival 3.45 ns against the mean of 2.854 ns; one of 58 port registers). Its
  clock came through clkbuf_3_6_0, which drove 0.55 pF with 0.42 ns of slew, and the drive-4 leaf buffer
  clkbuf_leaf_23 with eight sinks (0.55 ns), to the register at 1,780.3, 517.9 um, near the ADC front's pins.
  The clock pins' slew at typical passed (worst 140.5 ps at global route, u_tx_front/scaled[8]).

Both fixes are in flow/eco.tcl and act only on what is left after a round's repair. A driver whose net has a slew
violator in two extractions in a row gets the cell of the same function at twice the drive (its slew there is
mostly its own resistance into the wire's capacitance). A register facing a data port whose clock arrives more
than 0.4 ns after its clock's mean register arrival at slow counts as a violator, and its leaf clock buffer and
that buffer's parent get the cell of twice their drive. dpd_top's ECO ends after round 1 with its port registers
within 0.33 ns of the mean, so neither rule acts there.
