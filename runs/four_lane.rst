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

``make CONFIG=dpd_top_4lane groute`` and ``make CONFIG=dpd_top_4lane trial-reports`` (commit 8c2924b): scan
chains of 691 and 692 flops (eight chains), repair with ideal clocks in 87 s, and at placement setup met to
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
