dpd_top release notes
=====================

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
   * - constraints by mode: functional, scan shift, and the chip top's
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
