dpd_top release notes
=====================

After release 1.3
-----------------

These changes are on main and not yet released. With the mended RTL, dpd_top passed sign-off at commit 941ec2b
(the layout of 736c2b1) and its release run at 6225886, and the derivative passed sign-off at 6225886 with its
views' checks and its release run at 3b5f26d (runs, release 1.4). The integration notes still describe release
1.3's layouts.

- RTL. cdc_handshake loads its held request only while the flop hold_open is set, which the source reset clears
  (design review X1); source_ready rises one source cycle later after a reset or an abort, and normal handshakes
  keep their timing. The normalizer registers the diagonal load when normalize starts (X2). Latency and update
  durations are unchanged. Table access times are unchanged too, except that the first access to a core resource
  after hresetn waits up to one hclk cycle more than before the mend, and up to two more than a later access
  (dpd_top interface, Table window).
- Tests. Unit benches of the handshake under a skewed source reset and of the engine with a load applied in
  mid-normalize, both seen to fail before the mends and run by ``make ci``; a bench that measures the interface's
  cycle figures (``make interface-figures``). Two more tests of the handshake assert the destination reset around
  the answer (design review X3); they pass on the RTL, and fail where the reset reaches the peer synchronizer more
  than one hclk period after the acknowledge flag.
- Limits. Both parts' locked limits hold the static IR drop to the block's 0.5% share of the 3% limit.
- Flow. Incremental global routes allow congestion and each repair block ends with a whole route, which may leave
  up to 100 edges of overflow to the detailed router, and the antenna repair is then left to the detailed route;
  the ECO buffers a path that sizing cannot mend. In dpd_top, global placement holds the table read-back registers
  under their SRAM pins and the access handshake's response registers just under them, so that the register read
  path stays south of the table row. A scripted ECO stage on the routed database (flow/clock_eco.tcl) gives a
  clock leaf whose registers stand on both sides of the table row, or whose clock-pin slew at typical exceeds
  0.135 ns, a buffer for the far ones, doubles the drive of a net with a pin over its slew limit, and gives an input
  without a buffer at its pin a buf_4 there (the derivative's hresetn, whose views then pass).
- Documents. The interface gives the held-capture update durations, the first pair's edge, the table window's
  bound, the diagonal load's rule and the core-reset rules in full; the specification's lane scaling of tabulate
  and its power-grid rows are corrected. Later corrections: a table read can get 11 wait states, the first access
  after hresetn has figures of its own, each reset's minimum length also counts periods of the other clock, and
  the README gives every placed cell of the mended RTL's layout (45,898).

Release 1.3
-----------

Release 1.3 hands off dpd_top, two lanes at 125 MHz, built at commit 433e2b8, and the four-lane derivative
(below). A clean clone ran ``make signoff
CONFIG=dpd_top SIGNOFF_ARGS=--record`` to SIGNOFF PASS (29 checks), every own check, ``make views`` with its checks
and ``signoff run signoff/dpd_top.toml --release`` (30 checks) (runs, release 1.3). Its layout, interface, figures
and views are release 1.2's: the release run's figures equal 1.2's row of runs/signoff.csv, and its ECO made the
same single round. To rebuild it, check out 433e2b8 and run ``make signoff CONFIG=dpd_top``. The later commits
change documents and, in 90d1373, the ECO's rule for late port registers, which acts only on a port register whose
clock arrives more than 0.5 ns after the mean; dpd_top's ECO found none above 0.4 ns, so the rule cannot act on
its layout, but dpd_top was not rebuilt at 90d1373.

dpd_top_4lane, the four-lane part at 115 MHz, is signed off at commit 90d1373: ``make signoff
CONFIG=dpd_top_4lane SIGNOFF_ARGS=--record`` in a clean clone of that commit ended with SIGNOFF PASS (29 checks),
every own check passed, and ``signoff run signoff/dpd_top_4lane.toml --release`` passed with 30 checks. It updates its tables in 31,383 cycles against the goal of about 32,000, at setup
+0.129 ns, hold +0.032 ns, 44.1 mW (clock network 7.51 mW) and a die of 2,858,355 um2. Its first release run, at
cc67014, had failed sign-off on two slew violators and on the clock skew of one port register
(u_adc_front/sample_valid, 0.596 ns against 0.5 ns); the ECO rules added for them closed both (runs, release 1.3,
and runs, four-lane derivative). The two parts were signed off at different commits, not in one run of one
commit.Its views are written and its LEF check passes; their timing check
fails at hresetn's recovery and removal (up to 64.6 ps from flat timing against 10 ps), so the derivative's views
are not yet a hand-off.

The shared changes since release 1.2 are settings that dpd_top leaves at their values, ECO rules that do not act
on its layout, and checks:

- Flow. Two configurations from one RTL, constraints and flow (dpd_top and dpd_top_4lane, make CONFIG=); the
  period from DPD_CORE_PERIOD. Placement settings (routing layers in the placement session, the routability and
  timing-driven modes, regions, an array of held cells) and a stop for a global placement that ends above an
  overflow of 0.10, which dpd_top's placement (0.0999) meets; a balance of the gated clock branches after the
  tree (off for dpd_top); global-route adjustments over a region (none for dpd_top); a frozen outline as a way to
  size the core.
- Detailed route. scripts/route_watch.py stops a route still above 2,000 violations after the router's fourth
  iteration. dpd_top's route had 1,085 there in the release run, as in release 1.2.
- ECO rounds. The resizer's parasitics source is set to placement before each round's extraction is read, so
  that repair builds Steiner trees (with the global-routing source it stopped on RSZ-0074 in the derivative); a
  driver whose net keeps a slew violation through a repair round gets the cell of twice its drive; a port
  register whose clock arrives more than 0.5 ns after its clock's mean register arrival (the ECO's derated timing)
  has its clock pin moved to a nearby leaf of its own tree that arrives nearer the mean. dpd_top's ECO ends after
  round 1 with none of these acting.
- Views. The derivative's south-edge pin table stands in the integration notes, written by
  scripts/views/pin_table.py, and ``make check-views-lef`` checks each part's LEF against its own table.
- Checks. scripts/regfile_report.tcl reads the constraints after the parasitics with the tree marked as built, so
  port budgets count from the tree's mean arrival as in sign-off, and it fails on a failing endpoint of the group
  (seen to fail at 8.0 ns on the derivative's layout). The floorplan check holds the starting utilization to the
  cell area that placement records before the timing-driven mode resizes. The congestion map covers Metal2 to
  Metal5, and scripts/guide_density.tcl measures a guide's region at any stage.
- Limits. The locked limits of the derivative gained its die_area_um2 goal (at most 2,870,000 um2). dpd_top's
  locked limits and testbench are unchanged.

Release 1.2
-----------

Release 1.2 is release 1.1 at a core clock of 125 MHz (8.0 ns) against 115 MHz, signed off at commit c9092c3. It
keeps the function, every cycle count (latency 12, update 59,971 cycles), the ports, the registers, hclk at
100 MHz, the scan shift at 25 MHz, the port budgets in ns, the pins and the outline of 1.1, and the power goal of
58.8 mW, now on the workload run at 8.0 ns. Cycle behaviour at the ports is unchanged, so the dpd_top interface
holds as it stands.

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of c9092c3 with an empty build
folder ended with SIGNOFF PASS at dpd_top (29 checks passed). Every own check passed, ``make views`` wrote and
checked the views, and ``signoff run signoff/dpd_top.toml --release`` passed (runs, release 1.2). The figures
against 1.1 are below.

Two candidate runs came first. The first, at 06cd1bf, ended with SIGNOFF FAIL because gatesim failed. The
second, at b56b102, ended with SIGNOFF OPEN with gatesim the one open item. Its cause was in the testbench, whose
model clipped the two earlier samples of each output again after an apply (Testbench change, below). The release
commit corrects the bench and adds two own checks. Its flow, RTL and constraints are those of b56b102, and it
rebuilds the same layout.

Before anything changed, the 1.1 databases were timed at 8.0 ns and their failing paths put into classes by
cause (runs, 125 MHz speed grade: path classes). Routed, the 1.1 layout read -0.613 ns at slow (table writer to
table0 B_WEN), -0.380 ns on the port B reads, -0.296 ns on the port A reads and -0.162 ns on the register-file
read arc. Most changes below answer one of those classes or a finding of the design review (Q1 to Q5).

What changed
~~~~~~~~~~~~

- Core clock at 8.0 ns with 0.24 ns of setup uncertainty. Crossings and core_rst_n are bounded to 8.0 ns, and the
  scan ports and test controls keep 40% of the period in func (3.2 ns). The locked limits change only in the
  core clock's period and uncertainty and in max_delay_ns.
- RTL, register file. The read address is decoded to one-hot, 32 bits for each read port of each lane, before
  its register, and the entries are selected by an AND-OR after it. Nothing is selected before the register, and
  the read still returns in the next cycle, with no timing exception. The path-class record called for it. Its
  register-file read class read -0.162 ns routed and -0.714 ns at placement, from a skew that balancing cannot
  remove (1.163 and 1.042 ns of insertion below the common buffer in the 1.1 regfile report) and a nand3_1
  driving 451 um of select wire. The change adds 108 flops.
- RTL, MAC lanes. The 48-bit accumulate is a carry-select sum split at bit 24. The upper half is formed for both
  carries and chosen by the carry out of the lower half. The path classes of the first partial 1.2 run called
  for it. With every other change in place, lanes' product_first to accumulator[46] read -0.29 ns at the tree
  stage and -0.91 ns at global route through 57 cells of carry chain. With the change the lanes read +0.17 ns at
  the tree stage and +0.15 ns at global route. Nothing else in the lane changes, and the bench's cycle counts
  are those of 1.1.
- Floorplan. The core keeps the 286 rows of 1.1, and the floorplan stage stops when the starting utilization
  leaves 52% +-1, so the die stays at 2,491,142 um2.
- Test controls. Setup is repaired and reported with scan_en and scan_mode low at every stage. Both are freed only
  around hold repair and around electrical repair, which now buffers scan_en's loads.
- Repair. The slew limit is 1.0 ns (2.0 ns at 1.1). Drive-1 drivers of nets over 250 um get their drive-2 cell
  before repair, delay cells serve hold repair only, and power recovery leaves the SRAM output buffers alone. The
  read-back registers of port B are placed beside their SRAM output buffers. Runs of four or more rebuffer cells
  are removed after setup repair, and setup repair buffers nothing after global route. The global-route estimate
  takes 0.131 fF/um on Metal2, fitted to its own lengths. The ECO rounds on the extracted wires repair slew to
  2.0 ns, as at 1.1, so that a round changes only what timing and sign-off's limits need.
- Clock tree. Each clock gate gets a buf_8 trunk buffer beside it before the tree is built, so the tree builder
  inserts far fewer delay buffers to balance gated and ungated branches. Each table's A_CLK and B_CLK take the net
  above the nearest leaf, a leaf stage ahead of their tap and read-back registers, and the other SRAM clock pins
  join only leaves that drive registers alone. The clock report prints each table clock pin against the
  registers on its data paths.
- Clock tree, second candidate. The ungated core_clk registers south and north of the table strip get a buffer
  each before the tree is built, so each side gets a tree of its own. The first candidate's clock report and its
  tree (one H-tree over both sides, leaf clusters joined to branch points up to 1.1 mm away across the strip)
  called for it. The spread fell from 0.626 to 0.446 ns and the worst tree slew from 0.499 to 0.209 ns.
- Repair, second candidate. Electrical repair runs again after power recovery at global route. The first
  candidate's route-against-estimate comparison called for it: recovery had left 1,364 pins over the 1.0 ns slew
  limit, among them the drivers of the B_WEN path, which moved 1.45 ns from global route to the extracted route.
  Nine of the ten worst endpoints now move 0.07 to 0.16 ns, and the ECO's second round changes 12 nets (246 in
  the first candidate).
- Views. Each corner has a max and a min Liberty model with the block's 5% OCV in every arc and the earliest
  clock-to-output in the min model (dpd_top_CORNER_max.lib and dpd_top_CORNER_min.lib).
  ``make check-views-timing`` compares setup, hold and the late and early clock-to-output at every port and edge
  with flat timing within 10 ps. The integration notes give the chip's side.
- scripts/path_classes.tcl classes setup at slow by cause on any stage's database or netlist, with the test
  controls low.
- Testbench. The model takes the earlier samples as the delay line holds them, and the ramp loads write whole
  pages of taps 1 and 2 (Testbench change, below). The second candidate's gatesim failure called for it.
- Own checks. ``make check-bench-variants`` runs the bench on the RTL and on two copies whose delay line is
  wrong in the two ways that the bench must see, at 8.0 and 8.695 ns. ``make check-table-trace`` runs
  both_resets from random register and SRAM contents with seeds 1 to 3 and fails on any read of an unwritten
  table word outside bypass.

Figures against 1.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1.1
     - 1.2 (release run, c9092c3)
   * - core clock
     -
     - 8.695 ns (115 MHz)
     - 8.0 ns (125 MHz)
   * - power on the workload at typical
     - 58.8 mW
     - 48.3 mW at 8.695 ns
     - 52.0 mW
   * - clock network power
     - 12 mW (target)
     - 8.5 mW
     - 8.60 mW
   * - setup at slow, 5% OCV
     - no violation
     - +0.061 ns at 8.695 ns, -0.613 ns at 8.0 ns
     - +0.088 ns
   * - hold at slow, typical and fast
     - no violation
     - +0.034 ns (fast)
     - +0.033 ns (fast)
   * - regfile path group
     - no violation
     - +0.512 ns at 8.695 ns, -0.162 ns at 8.0 ns
     - +0.801 ns (read arc +2.305 ns)
   * - core_clk spread over the registers at slow
     - 0.5 ns (target)
     - 0.988 ns
     - 0.446 ns
   * - hold buffers of the clock tree stage
     -
     - 394
     - 267
   * - update cycles at two lanes
     - 62,670
     - 59,971
     - 59,971
   * - input-to-DAC latency
     - 13 cycles
     - 12 cycles
     - 12 cycles
   * - flops after scan replacement
     -
     - 4,437
     - 4,545
   * - cells as placed
     - 68,000
     - 47,438
     - 46,308
   * - starting utilization
     - 52% +-1
     - 51.95%
     - 51.81%
   * - die area
     - 2,500,000 um2
     - 2,491,142 um2
     - 2,491,142 um2
   * - static IR drop
     - 3% per rail
     - 0.073% (0.87 mV)
     - 0.077% (0.93 mV)
   * - mutants caught
     - 26 of 30, 14 of 20
     - 27 of 30, 16 of 20
     - 28 of 30 and 16 of 20
   * - coverage, lines and branches
     - 90%
     - 99.6% and 98.5%
     - 99.6% and 98.7%
   * - gate-level runs passed
     - all
     - 24 of 24
     - 24 of 24

The release run rebuilt the second candidate's layout exactly, so its layout figures are that candidate's.
The outline, the pins, their order and their x positions are those of 1.1. The 1.1 figures at 8.0 ns are from
the path-class record, not from a sign-off run.

Known limits
~~~~~~~~~~~~

- The limits of 1.0 below still hold, except that the Liberty models now carry the block's OCV and the earliest
  clock-to-output. The clock spread and the route move that 1.1 lists are given for 1.2 in the table above and
  the line below.
- Detailed routing moves table0's B_MEN path by 0.48 ns from global route, along 18 cells that each extract a
  little above their estimate. The other nine of the ten worst endpoints move 0.07 to 0.16 ns.
- The worst clock-pin slew at typical is 134 ps against sign-off's 150 ps, at the tap0 registers whose leaf
  parent also drives table0's clock pins (83 ps in the first candidate).
- Six mutants survive sign-off's draw, and the verification plan gives the
  reason for each.

Testbench change
~~~~~~~~~~~~~~~~

The bench's transmit model and its ramp tables were corrected in commit 99b0a2e. Before it, the model clipped the
two earlier samples of each output again with the configuration of that output, while the specification's table
lookup and the reference model keep each sample in the delay line as stage 4 clipped it. After an apply the two
readings differ for the first two samples. The ramp tables left taps 1 and 2 at zero over the words they wrote
and the rest of the page unwritten, so the difference showed only where a sample clipped under the old
configuration read a word that nothing wrote. That word is zero in the RTL runs and random in the gate-level
runs, and both_resets failed gatesim at 8.0 ns with three DAC codes (for example the bench sample 0x869a sent in
core cycle 32698, expected 0x241 from page 1). Every run, seed, stream length, latency check, update window and
other check is unchanged, and so is the bench's random stream. The hunks:

- tb/dpd_tb_model.svh, state order and sample numbers. Each scoreboard state gets an order number that rises with
  every state added, and each sample a serial number. A held value is paired with the state that clipped it by
  this order. The state's ticket could not serve, because a cancelled command shifts the later tickets.
- tb/dpd_tb_model.svh, lookup_code. The table sum is split from model_code, which keeps its old meaning (the whole
  history clipped under one state) for the comparison of the vector files with the bench's reading at the start
  of the workload and transmit runs. That comparison is unchanged.
- tb/dpd_tb_model.svh, expected_code. It takes the earlier samples as held. A case's vector file stands in for the
  model only where the held values equal what the case configuration makes of the case samples before it,
  because the vector files assume a history clipped under that configuration. After an apply into the case
  configuration the vector would otherwise be taken for the first two samples.
- tb/dpd_tb_model.svh, held history. For each of the last two checked samples the bench holds the clipped value
  under every state that fitted its code. A core reset clears them, as it clears the design's delay line. A
  sample that failed its check, or never came out, is held under every state of its window, so that one
  failure is not repeated in the next two checks.
- tb/dpd_tb_model.svh, check_output and state_fits. This is the correction itself. A code is tried in each state
  of the window with every pair of held values whose states come in order (sample n-2, then n-1, then n), and
  the values of the sample before that no fitting pair used are dropped. The state picked is still the earliest
  that fits, and the clip counts are marked uncertain, as before, when fitting states clip the sample
  differently. A failure message lists the codes each state would give.
- tb/dpd_tb_model.svh, scratch queues. The queues of held values for the sample being checked are kept at module
  level, because local queues made autoswap_end about 10% slower.
- tb/dpd_tb.sv, the 12-cycle watchdog. A sample that reaches no output is held like a failed one.
- tb/dpd_tb.sv, load_ramp. Tap 0 keeps its ramp over the given words. Taps 1 and 2 get a fixed pattern over the
  whole page (value 40 * ((5w + 11t + 7p) mod 23) - 460 and slope 16 * ((3w + t + p) mod 5) - 32 for word w, tap
  t and page p), within -492 to 452 in the term, never zero, with neighbouring words at least 168 apart at every
  fraction. Taps 1 and 2 still draw their ramp values and discard them, so that the random stream of every run
  stays the same. No run reads a word it did not write, so no check is marked unknown.

Release 1.1
-----------

Release 1.1 is release 1.0 with less power. It keeps the function, the ports, the registers, the clocks, the
constraints, the pin order and every limit of 1.0, and draws 48.3 mW on the workload at the typical corner
against 65.4 mW, where the goal was 58.8 mW at most. It is built from commit 3bed069. The commits after it add only
the records of the release run and the figures in the documents.

The release run is ``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of 3bed069
with an empty build folder, followed by ``make views`` and ``signoff run signoff/dpd_top.toml --release`` in the
same clone. Both sign-off runs ended with SIGNOFF PASS, and every own check and view check passed. The verdicts
and figures are in runs/release_1_1.rst, and the power by group and by unit against 1.0 in
runs/power_recovery.rst.

What changed
~~~~~~~~~~~~

- Clock gating by phase. Under the engine gate, the capture unit, the normalizer's pass, the divider, the
  sequencer's solve controller and Horner generators, and the table writer each have a gate, opened by a phase
  flag that the sequencer sets from its next-phase decode. Each of the 32 register-file entries has a gate on the
  engine clock, enabled by the decode of the lanes' registered write-back. The update still takes 59,971 cycles.
  The specification (Clock gating) lists the gates and which SRAM ports are enabled when.
- The clock tree is built from buf_4 leaves and a buf_8 trunk, where 1.0's tree was buf_16 throughout. Gated
  nets over the fanout limit of 8 are split by position.
- The flow estimates wires with the kit's extracted layer values and sign-off's corner scales, repairs to a
  2.0 ns slew limit, downsizes cells with slack above the 1.0 margins at global route, and judges its ECO rounds
  with scan_en and scan_mode low, as sign-off does.
- ``make views`` writes the chip SDC from its template in constraints/ with the register arrivals measured on the
  layout, so the hand-off SDC is build/views/dpd_top_chip.sdc.
- The regfile report gives the read arc's common clock point and the insertion on each side, and the entry gates'
  enable checks in the regfile group.

Figures against 1.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1.0
     - 1.1
   * - power on the workload at typical
     - 58.8 mW (1.1)
     - 65.4 mW
     - 48.3 mW
   * - clock network power
     -
     - 20.4 mW
     - 8.5 mW
   * - setup at 115 MHz, slow corner, 5% OCV
     - no violation
     - +0.080 ns
     - +0.061 ns
   * - hold at slow, typical and fast
     - no violation
     - +0.036 ns (fast)
     - +0.034 ns (fast)
   * - regfile path group
     - no violation
     - +0.080 ns
     - +0.512 ns
   * - update cycles at two lanes
     - 62,670
     - 59,971
     - 59,971
   * - input-to-DAC latency
     - 13 cycles
     - 12 cycles
     - 12 cycles
   * - cells as placed
     - 68,000
     - 48,334
     - 47,438
   * - die area
     - 2,500,000 um2
     - 2,499,673 um2
     - 2,491,142 um2
   * - die outline
     -
     - 2,256.96 x 1,107.54 um
     - 2,256.96 x 1,103.76 um
   * - static IR drop
     - 3% per rail
     - 0.159% (1.91 mV)
     - 0.073% (0.87 mV)
   * - mutants caught
     - 26 of 30, 14 of 20
     - 26 of 30, 15 of 20
     - 27 of 30, 16 of 20

The outline is 3.78 um lower, because the netlist at 52% starting utilization is smaller. The pins keep their
order and their x positions on the south edge.

Known limits
~~~~~~~~~~~~

- The limits of 1.0 below still hold.
- The core_clk tree spreads over 0.99 ns at slow, against 0.35 ns at 1.0, because gated branches are up to two
  gates deeper. Setup, hold and the port-register check close with it.
- Detailed routing still moves setup by about 0.5 ns from the global route's estimate on long coupled nets, which
  the first ECO round repairs.
- Seven mutants survive sign-off's draw. Two are decode terms of the entry gates that no lane drives at two
  lanes, and the verification plan gives the reason for each.

Release 1.0
-----------

Release 1.0 is the hard block dpd_top on IHP SG13G2: the clip-and-bias stage, the three-tap memory-polynomial
predistorter with its tables in three two-port SRAMs, and the least-squares adaptation engine with two lanes,
controlled over AHB-Lite. It is built from commit 7b4980b. The commit after it adds only the records of the
release run (runs/release_1_0.rst, runs/signoff.csv, the layout picture and the figures in the documents).

The release run is ``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of
7b4980b with an empty build folder, followed by ``make views`` and ``signoff run signoff/dpd_top.toml --release``
in the same clone. Both sign-off runs ended with SIGNOFF PASS, and every own check and view check passed. The
verdicts and figures are in runs/release_1_0.rst.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL, one module a file, LANES = 2
     - rtl/
   * - reference model and the generator of the test cases
     - model/, tests/cases/
   * - self-checking testbench with twelve runs, and the scan shift bench
     - tb/
   * - constraints by mode: functional, scan shift, and the chip top's (a template, written out by make views
       from 1.1 on)
     - constraints/dpd_top_func.sdc, dpd_top_shift.sdc, dpd_top_chip.sdc
   * - flow from ORFS synthesis to GDS as the project's own stages
     - flow/, Makefile
   * - hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, pin list)
     - views.mk, scripts/views/; built by ``make views``, not committed
   * - sign-off configuration and the own checks
     - signoff/, scripts/
   * - specification, interface, verification plan, design review, integration notes
     - doc/

Targets
~~~~~~~

Every target of the requirements is met in the release run, which ended with SIGNOFF PASS. The README gives each
target with its figure. The main ones:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release run
   * - setup at 115 MHz, slow corner, 5% OCV, both modes
     - no violation
     - +0.080 ns
   * - hold at slow, typical and fast
     - no violation
     - +0.036 ns (fast)
   * - input-to-DAC latency
     - 13 cycles at most
     - 12 cycles
   * - update cycles at two lanes
     - 62,670
     - 59,971
   * - die area
     - 2,500,000 um2
     - 2,499,700 um2
   * - static IR drop
     - 3% per rail
     - 0.159% (1.91 mV)
   * - DRC and LVS
     - clean
     - passed (SRAMs as the kit's black boxes, density rules not run)

Changes since the closure run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The core registers the start, trigger and abort commands before they reach the engine. Each takes effect one
  core cycle later (design review U1).
- STATUS busy covers the cycle of done with auto_swap set, so a start there is refused (U3).
- Every AHB output leaves from a flop. A register read has one wait state, and ahb_irq follows IRQ_STATUS one
  hclk cycle later.
- The flow loads three corners in every repairing stage and ends with rounds of repair on the extracted
  parasitics and incremental routing, in place of a full second route (U2).
- The update goal is stated at two lanes (U4), and the regfile path group includes the read arc (U5).

Known limits
~~~~~~~~~~~~

- The DRC run covers the kit's deck without its density rules, and the SRAMs are the kit's black boxes in DRC
  and LVS. Figures that depend on the SRAMs (read and hold timing, their share of power) rest on the kit's
  Liberty models.
- The Liberty models of the block leave out OCV inside the block and hold at the outputs; the integration notes
  give the figures.
- Nine mutants survive sign-off's draw, each with a reason in the verification plan. One of them (the solver's
  term counter) was shown unreachable by a proof that is not kept in the repository.
