dpd_top release notes
=====================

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
