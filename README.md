# dpd_top

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver on IHP SG13G2. It scales, biases and clips one
16-bit DCO-OFDM sample per 115 MHz core clock, predistorts it with a three-tap memory polynomial whose tables sit
in three two-port SRAMs, and drives a 12-bit DAC code. An adaptation engine captures what was sent and what the
photodiode saw, solves for the inverse of the LED by least squares, and rewrites the idle page of each table. An
AHB-Lite slave on the 100 MHz fabric clock controls the block.

![Placed units of the release run: SRAMs labelled, standard cells coloured by unit, the table-row channel framed](runs/images/release_layout.png)

The block is signed off. `make signoff SIGNOFF_ARGS=--record` in a clean clone at commit 7b4980b ended with
SIGNOFF PASS at dpd_top (28 checks passed; lock, frozen, rebuilt, levels, faults and record had nothing to judge
there), and every own check of the project passed, including the checks of the hand-off views. That run is
release 1.0 (runs/release_1_0.rst, doc/release_notes.rst), and the figures below come from it.
`signoff run signoff/dpd_top.toml --release` in the same clone also ended with SIGNOFF PASS (29 checks, record
included). Its flow repeated
the development run of runs/closure_rounds.rst byte for byte. The commits after 7b4980b add only its records and
documents.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| input-to-DAC latency | 13 cycles at most | 12 cycles | bench workload, transmit |
| sample rate | 1 sample a cycle | 1.000 | bench workload |
| update cycles at two lanes | 62,670 at most | 59,971 | bench workload |
| transmit path and tables bit-exact against the model | exact | exact on every case | bench, all twelve runs |
| setup at 115 MHz, slow corner, 5% OCV, both modes | no violation | +0.080 ns (regfile read arc) | release |
| output timing | no violation | passed | release |
| hold at slow, typical and fast | no violation | +0.036 ns (fast) | release |
| register-file path group with its read arc, no exception | own group | +0.080 ns, 1,290 endpoints | release, make checks |
| cells as placed | about 34,000, at most 68,000 | 48,334 | release |
| die area | 2,500,000 um2 at most | 2,499,673 um2 | release |
| starting utilization | 52% | 51.94% | release, floorplan check |
| aspect | about 2:1, long edge south | 2.06:1 | release, floorplan check |
| pins | all on the south edge, planned order | passed | floorplan check, LEF check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | passed | routing, TopMetal2 check |
| static IR drop | 3% per rail | 0.159% (1.91 mV) | release |
| power on the workload | | 65.4 mW, 20.4 mW of it in the clock network | release |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | passed | release |
| routing | no marker | 0 | release |
| DRC | clean | passed (the kit's deck without density rules; SRAMs as the kit's black boxes) | release |
| LVS | clean | passed (SRAMs as the kit's black boxes) | release |
| layout against RTL | equal | passed (15 of 14,900 points rest on random cycles) | release |
| coverage | 90% of lines and branches | passed | release |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | release |
| scan chains balanced within 10% | 10% | 553 to 554 flops, shift passed on all eight | release, make checks |
| hand-off views | LEF pins and model timing agree with the layout | passed (model within 10 ps of flat timing) | release, make checks |

The lane count is 2, chosen from trial synthesis (runs/trial_synthesis.rst): 41,095 cells against 62,182 at four
lanes. The update goal is stated at two lanes.

## Open items

No target is missed, and signoff/pending is empty. What the runs leave unchecked:

- DRC density rules were not run, and the SRAMs are the kit's black boxes in DRC and LVS. Figures that depend on
  the SRAMs rest on the kit's Liberty and LEF views.
- 15 of the 14,900 compare points of the layout-against-RTL check rest on random cycles, in the adaptation engine,
  which those cycles never clock. The gate-level bench exercises them.
- Nine mutants survive sign-off's draw, each with its reason in doc/verification.rst.
- The Liberty models leave out OCV inside the block and hold at the outputs (doc/integration.rst gives the
  figures).
- The last ECO round resized four cells, rerouted no net and moved setup from -0.048 to +0.050 ns on the flow's
  extraction. The cause of that step is not known; sign-off's own extraction of the final database reads
  +0.080 ns.

Earlier runs are kept in runs/: the first pass with the narrower table row (first_full_pass.rst), the widened
row (widened_row.rst), the closure run (closure.rst) and the closure rounds (closure_rounds.rst).

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d), which is the project's sign-off: only
its SIGNOFF PASS counts. It also needs OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in),
Verilator 5, Icarus Verilog, KLayout with its Python module, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and
Python 3 with pytest.

## Build and test

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the model's tests, regenerates the test cases and compares them with the committed ones, runs
`signoff run signoff/dpd_top.toml --only lock,design,bench,coverage,mutants`, builds the flow through placement
(`make place`), holds the placed design to the floorplan targets (`make check-floorplan`), and runs
`signoff run signoff/dpd_top.toml --early build/flow/repair.odb`.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make groute`, `make route`
(detailed route, then rounds of repair on extracted parasitics and incremental route in the router's session),
`make finish`, `make all` (to GDS), `make views` (the hand-off views in build/views), and `make signoff`, which
rebuilds everything from a clean checkout, runs the whole sign-off and the project's own checks (`make checks`:
scan shift, four-state reset, clock tree, regfile path group, TopMetal2, floorplan on the final layout, split
wires, the LEF's pins and the Liberty models against flat timing). `make signoff SIGNOFF_ARGS=--record` also
writes runs/signoff.csv. In the release run it took 73 minutes with eight threads, 48 of them in the flow, and it
runs outside CI. Each stage saves a database under build/flow and is rebuilt when the content of its inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, verification plan, integration notes, release notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model, its tests, and the generator of tests/cases |
| tb/ | self-checking top-level testbench |
| tests/ | test cases written by the model, unit bench of the adaptation engine |
| constraints/ | SDC for the func and shift modes, and for the chip top |
| flow/ | ORFS synthesis settings and the project's own openroad stages |
| scripts/ | the project's own checks, pin order, layout picture, view scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
