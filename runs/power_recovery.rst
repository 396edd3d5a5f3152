Power recovery for release 1.1
==============================

Release 1.0 draws 65.37 mW on the workload at the typical corner. Release 1.1 must draw at most 58.8 mW on the
same run (the whole ``+test=workload`` run of the locked testbench, 627,657 ns) with every other limit kept. We
measured where 1.0's power goes, changed the RTL's clock gating, the clock tree, the estimates the flow repairs on
and its sizing, and then ran the whole flow and sign-off with all of it. Two fixes found by that run went into the
release run (release_1_1.rst).

Every power figure here is sign-off's power check: the final netlist with its extracted parasitics at the typical
corner, annotated with the activity of the workload run. The figures by unit are sign-off's per-instance table
(build/signoff/dpd_top/power/instances.tsv) summed by scripts/power_by_unit.py, which names a cell's unit from
its instance name and gives a synthesized gate without one the unit of the loads it drives.

Where 1.0's power goes
----------------------

The 1.0 figures come from the release 1.0 run (commit 7b4980b, runs/release_1_0.rst).

.. list-table:: Release 1.0 by group (mW)
   :header-rows: 1

   * - group
     - 1.0
   * - clock network
     - 20.44
   * - sequential
     - 21.22
   * - combinational
     - 5.57
   * - macro
     - 18.15
   * - leakage
     - 0.01
   * - internal
     - 53.50
   * - switching
     - 11.86
   * - total
     - 65.37

The workload runs 72,186 core cycles. The update takes 59,971 of them, and the engine is gated off for the rest.
Within the update, align (30,734 cycles) and accumulate (25,964) take 95%. The register file, the normalizer's
pass, the divider and the table writer work only in normalize, solve and tabulate, about 2,240 cycles in all, but
at 1.0 they took every edge of the engine clock.

Two findings decide the work:

- The clock network is 31% of the total, and almost all of it is in the tree's own buffers. Every one of the 953
  tree buffers is an sg13g2_buf_16 (25 leaf buffers that the flow adds for trunk registers aside). Their internal
  power alone is 13.2 mW, 7.7 mW of it in the engine clock's tree. The tree builder sizes buffers against their
  Liberty capacitance limit derated to 1% unless a buffer is named, and only buf_16 passes that for a cluster of
  eight flops. With a buffer every 100 um the core_clk registers sat 17 buf_16 deep.
- Flops are the other third. 19.6 mW is the internal power of the 4,237 scan flops, which is mostly their clock
  pins. The register file's 576 entry flops, written only in solve and tabulate, take an edge in every update
  cycle.

SRAM power (18.1 mW) is fixed by the workload. The three tables' port A reads every cycle for the transmit path
(4.2 mW each), and capture_x and capture_y are read through align and accumulate.

Changes
-------

- Clock gating by phase (specification, Clock gating). The 32 register-file entries each have a gate on the engine
  clock, enabled by the decode of the lanes' registered write-back. The capture unit, the normalizer's pass, the
  divider, the sequencer's solve controller and Horner generators, and the table writer each have a gate opened by
  a phase flag from the sequencer's next-phase decode. A flag is high from the first cycle of its phases, so the
  update still takes 59,971 cycles. sum_bits, the basis generator, the lanes and the gram read register stay on
  the engine clock. The basis generator was not gated, because it works in align and accumulate and is idle for
  only about 5% of the update.
- Clock tree. Each level names its buffer: buf_4 for the leaves, buf_8 for the trunk and the root, and a buffer
  every 200 um. A leaf that takes an SRAM clock pin becomes a buf_8, because with buf_2 leaves gram's clock pin
  reached 209 ps of slew at the typical corner, over sign-off's 150 ps. On the 1.0 netlist at the tree stage this
  cut the clock network from 20.0 to 9.1 mW with the 1.0 activity, at 867 buffers (633 buf_4, 233 buf_8, one
  buf_16 that the tree's wire repair adds), and the deepest register path from 17 to 12 buffers.
- Estimates. The platform's RC values gave Metal2 and Metal3 three to six times the kit's 0.44 ohm/um, vias 2 ohm
  against 20, Metal5 half its capacitance, and no corner scale. Long Metal5 nets were 26% light at nominal and
  41% light at the slow corner, so global route read setup +0.118 ns on the 1.0 netlist where the routed layout
  read -0.537 ns. The flow now takes each layer's R and C from the kit's extraction of the 1.0 route, with
  sign-off's corner scales (1.12, 1.0, 0.88). On the same 1.0 database the estimate then reads -0.681 ns, long nets
  agree within 3% in C and 1% in R, and the ten worst extracted endpoints are within -0.57 to +0.18 ns (mean
  -0.08), against +0.79 to +1.47 ns before.
- Buffers. Of the 4,990 buffers that repair with ideal clocks added at 1.0, about 4,600 are needed by the kit's
  fanout limit of 8 and its slew and capacitance limits, which sign-off holds (scan_en alone has 4,432 loads and
  core_reset_n 1,171). About 400 buffers and 195 resizes came from the flow's own 1 ns slew limit, which had been
  set against the light estimates. Repair now works to 2.0 ns, 80% of the library's 2.5 ns.
- Downsizing. At the end of global-route repair, cells on paths with more slack than the 1.0 margins (setup
  0.15 ns, hold 0.05 ns) are downsized, and setup is repaired once more before hold. On the 1.0 netlist this
  downsized 1,451 cells. The ECO rounds downsize nothing (design review P4).
- ECO figures. The 1.0 rounds judged setup with scan_en and scan_mode free, as the flow repairs, so test-control
  paths that sign-off never times could set the figure. Round 3's +0.050 ns was scan_en to a scan enable pin, and
  with both ports low the flow read +0.080 ns on that database, as sign-off did. Round 3 also rerouted the nets of
  its four resized cells, because resizing drops their wires, but only nets whose wires the stage removed itself
  were counted. The rounds now read setup with both ports low, write their worst path and count every changed net.

First 1.1 run
-------------

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of 1b7360c, which held every
change above. The flow took 36 minutes. Sign-off read 48.34 mW, and 27 checks passed, but electrical failed:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_engine.u_seq.solve_clk/X 32 (at most 8),
        clkbuf_0_u_engine.u_normalizer.pass_clk/X 16 (at most 8)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine.u_capture.held$_DFFE_PN0P_/Q 300.9 fF (at most 300)

- The unit gates drive nets of 84 to 135 flops. The tree builder gave each an H-tree whose upper levels were
  shorter than the 200 um buffer distance, so no buffer stood there and the root drove the 16 or 32 buffers of
  the last level. The tree stage now splits the loads of any clock net over the fanout limit by position into
  groups of eight at most, each behind a buf_8 at its centre. In the release run this added 8 buffers on the
  normalizer's, the Horner generators' and the solve controller's nets.
- The flag engine_held runs from the capture unit in the north to core control in the south, 0.29 pF of wire on
  a drive-1 flop. The flow read 0.3003 to 0.3009 pF and its timer did not flag it, and sign-off read 300.9 fF
  against the 300 fF limit. Repair in the ECO rounds sees global-route estimates, not the extraction, so it did
  not act either, and no round followed the last reroute. A drive-1 cell whose extracted load is above 95% of its
  0.3 pF limit now counts as a violator, and the next round takes it to the drive-2 cell of the same function.

Every other check and every own check passed in that run, so the fixes went straight into a second clean run.
That run (e9b70ea) stopped in ECO round 1 with EST-0104 (inconsistent parasitics state). It swapped the 19 cells
near the limit before the round's repair, and repair then refuses to run on parasitics read from the extraction.
We reproduced the stop on the first run's ECO database and found that a swap after the round's repairs,
followed by detailed placement and the incremental route, goes through. The release run has the swap there.
Four of the 19 cells were sg13g2_dlygate4sd3_1 that repair had used as wire buffers. They have no drive-2 cell,
so the flow warns and leaves them to the round's own repair.

Estimate against extraction in 1.1
----------------------------------

Global route read setup +0.16 ns at the slow corner in the first 1.1 run (scan_en and scan_mode low), and ECO
round 0 read -0.414 ns on the extracted detailed route, a move of about 0.57 ns against 0.65 ns at 1.0. We timed
the ten worst endpoints of round 0 through the same pins on both, with our own extraction of route.odb, which
reproduces round 0 exactly.

.. list-table:: Global-route slack less extracted slack, first 1.1 run, slow corner (ns)
   :header-rows: 1

   * - endpoint
     - estimate
     - extraction
     - difference
   * - u_table1.macro/B_WEN
     - +0.640
     - -0.414
     - +1.054
   * - u_access_cdc/request_flag/D
     - +0.186
     - -0.406
     - +0.592
   * - u_access_cdc/releasing/D
     - +0.223
     - -0.372
     - +0.595
   * - u_ahb/state[1]/D
     - +0.312
     - -0.279
     - +0.591
   * - u_ahb/hresp/D
     - +0.371
     - -0.183
     - +0.554
   * - u_ahb/state[3]/D
     - +0.413
     - -0.176
     - +0.589
   * - u_table0.macro/B_WEN
     - +0.808
     - -0.173
     - +0.981
   * - u_ahb/hreadyout/D
     - +0.465
     - -0.101
     - +0.566
   * - u_ahb/state[5]/D
     - +0.554
     - -0.042
     - +0.596
   * - u_ahb/state[0]/D
     - +0.578
     - -0.018
     - +0.597

The corrected layer values hold on average and on the clock nets, whose estimate is now slightly pessimistic
(0.02 to 0.09 ns in extraction's favour). They do not hold on a few long signal nets in dense routing. These
are no longer than their global routes (3 to 10% shorter), but extract at 0.21 to 0.26 fF/um at nominal, 64 to
82% of it coupling, against 0.16 to 0.20 fF/um in the layer table. Every one of them is driven by a drive-1
cell near the 2.0 ns repair slew limit, which turns the missing capacitance into delay. The input buffer
input4345 (sg13g2_buf_1) drives ahb_hwdata[5] 1.8 mm east at 2.31 ns of slew before routing and 3.05 ns after,
and that one stage costs 0.53 ns. On u_table1.macro/B_WEN the slower pin slew also raises the SRAM's setup time
by 0.17 ns.

.. code-block:: text

   global route: 3  0.3676  2.3090  1.6670  ^ input4345/X (sg13g2_buf_1)
   extracted:    3  0.4830  3.0504  2.0608  7.3788 ^ input4345/X (sg13g2_buf_1)

One ECO round repaired it (300 changed nets, against 714 in 1.0's first round). We did not find why repair left
input4345 at 2.31 ns against its own 2.0 ns limit. The likely fixes are a separate capacitance for long signal
nets or a tighter slew limit on long nets, and neither has been tried. This item stays open.

Release 1.1 run
---------------

The release run (release_1_1.rst) is ``make signoff`` in a clean clone of 3bed069. Sign-off read 48.34 mW on the
workload, 26% below 1.0 and 10.5 mW under the 58.8 mW goal, and ended with SIGNOFF PASS.

.. list-table:: Power by group on the workload (mW)
   :header-rows: 1

   * - group
     - 1.0
     - 1.1
     - change
   * - clock network
     - 20.44
     - 8.52
     - -11.92
   * - sequential
     - 21.22
     - 16.36
     - -4.85
   * - combinational
     - 5.57
     - 5.32
     - -0.25
   * - macro
     - 18.15
     - 18.15
     - 0.00
   * - leakage
     - 0.01
     - 0.01
     - 0.00
   * - internal
     - 53.50
     - 39.05
     - -14.45
   * - switching
     - 11.86
     - 9.29
     - -2.58
   * - total
     - 65.37
     - 48.34
     - -17.03

.. list-table:: Power by unit on the workload (mW), sign-off's per-instance table summed by scripts/power_by_unit.py
   :header-rows: 1

   * - unit
     - active in the workload (cycles)
     - 1.0
     - 1.1
     - change
     - flops
   * - clock tree buffers
     - all
     - 20.39
     - 8.45
     - -11.94
     - 
   * - table0 SRAM
     - transmit, every cycle
     - 4.22
     - 4.22
     - +0.00
     - 
   * - table1 SRAM
     - transmit, every cycle
     - 4.22
     - 4.21
     - -0.00
     - 
   * - table2 SRAM
     - transmit, every cycle
     - 4.21
     - 4.21
     - +0.00
     - 
   * - predistorter (tap reads, interpolation, sum)
     - transmit, every cycle
     - 3.69
     - 3.60
     - -0.09
     - 499
   * - basis generator
     - align, accumulate (56,698)
     - 3.60
     - 3.59
     - -0.01
     - 445
   * - lane 1
     - align to tabulate (58,934)
     - 3.07
     - 3.04
     - -0.03
     - 417
   * - lane 0
     - align to tabulate (58,934)
     - 3.05
     - 3.11
     - +0.06
     - 417
   * - capture_x SRAM
     - capture, align, accumulate (57,726)
     - 2.73
     - 2.73
     - -0.00
     - 
   * - capture_y SRAM
     - capture, align, accumulate (57,726)
     - 2.73
     - 2.73
     - +0.00
     - 
   * - sequencer and table writer
     - whole update (59,962)
     - 2.71
     - 1.45
     - -1.26
     - 684
   * - register file
     - solve, tabulate (2,122)
     - 2.31
     - 0.17
     - -2.13
     - 596
   * - transmit front end
     - transmit, every cycle
     - 1.57
     - 1.50
     - -0.07
     - 158
   * - core control
     - every cycle
     - 1.21
     - 1.20
     - -0.02
     - 329
   * - repair, hold and port buffers
     - with their nets
     - 1.16
     - 1.06
     - -0.09
     - 
   * - access crossing
     - AHB accesses
     - 1.06
     - 1.04
     - -0.01
     - 232
   * - ADC front end
     - every cycle
     - 0.79
     - 0.70
     - -0.08
     - 60
   * - AHB slave
     - AHB accesses
     - 0.74
     - 0.72
     - -0.01
     - 170
   * - capture
     - capture (1,028)
     - 0.71
     - 0.09
     - -0.62
     - 135
   * - normalizer
     - accumulate loads, normalize, solve (673)
     - 0.55
     - 0.16
     - -0.39
     - 149
   * - divider
     - solve (559)
     - 0.34
     - 0.01
     - -0.32
     - 84
   * - engine (gate and gram register)
     - whole update
     - 0.20
     - 0.20
     - +0.00
     - 48
   * - event crossing
     - events
     - 0.07
     - 0.07
     - +0.00
     - 14
   * - gram SRAM
     - accumulate, normalize, solve
     - 0.05
     - 0.05
     - +0.00
     - 
   * - unattributed logic
     - 
     - 0.01
     - 0.00
     - -0.01
     - 
   * - fill, taps and diodes
     - 
     - 0.01
     - 0.02
     - +0.01
     - 
   * - scan lockup latch
     - 
     - 0.00
     - 0.00
     - +0.00
     - 
   * - total
     -
     - 65.37
     - 48.35
     - -17.03
     - 4,437

The clock tree gave 11.9 mW and the gated units 4.7 mW: the register file 2.13 mW, the sequencer's solve and Horner
groups and the table writer 1.26 mW, the capture unit 0.62 mW, the normalizer 0.39 mW and the divider 0.32 mW.
Each unit gate costs a few microwatts, and every gate we added paid for itself many times over. The basis
generator, the lanes and the transmit path are unchanged, because they work in almost every cycle of the run.
A clock gate's own power counts in its unit above, and the tree below a gate counts in the clock tree.

.. list-table:: Clock network in the final layout
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - tree buffers
     - 929 buf_16, 25 buf_4
     - 614 buf_8, 456 buf_4
   * - clock gates
     - 2
     - 40
   * - deepest path from core_clk to a register
     - 17 buffers
     - 20 buffers, on an ungated branch
   * - core_clk insertion at slow, min / mean / max over the registers
     - 1.950 / 2.113 / 2.299 ns
     - 2.028 / 2.433 / 3.016 ns
   * - clock power on the workload
     - 20.44 mW
     - 8.52 mW

The tree is deeper and its skew is wider than at 1.0. The tree builder balances each gated net on its own, and
then delays the ungated branches towards the latency of the branches behind two gates, so the trunk of the
engine clock has more buf_8 stages than the tree stage on the 1.0 netlist gave (233 buf_8). The spread over the
core_clk registers grew from 0.35 to 0.99 ns at slow. Setup and hold still close with it (release_1_1.rst), the
tree stage added 394 hold buffers against 344, and sign-off's port-register check passes at 0.409 ns against
its 0.5 ns limit. This spread is the first thing to look at if the clock has to be balanced better.

Downsizing at global route resized 1,221 cells. The flow's own estimate at global route, with default activity,
fell from 82.8 to 82.4 mW, so downsizing gives little on this design beside the clock tree and the gates.

.. list-table:: ECO rounds of the release run (the flow's extraction, scan_en and scan_mode low for setup)
   :header-rows: 1

   * - round
     - nets routed again
     - setup slow (ns)
     - hold slow / typ / fast (ns)
     - pins over the flow's slew or capacitance limit
   * - 0, detailed route
     -
     - -0.448
     - +0.076 / +0.033 / -0.007
     - 134
   * - 1
     - 296
     - +0.063
     - +0.084 / +0.063 / +0.022
     - 1
   * - 2
     - 34
     - +0.061
     - +0.198 / +0.105 / +0.034
     - 0

Sign-off's own extraction of the final database reads setup +0.061 ns and hold +0.034 ns, the same figures as
the last round. At 1.0 the rounds rerouted 714 nets in round 1.

Not done
--------

- The correlation of long coupled nets above stays open, and detailed routing still moves setup by about
  0.5 ns from the global route's estimate.
- The basis generator (3.6 mW) is idle only in capture, normalize, solve and tabulate, about 5% of the update,
  and was left ungated.
- The clock skew of the gated tree has not been reduced.
