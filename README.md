# dpd_top

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver on IHP SG13G2. It scales, biases and clips one
16-bit DCO-OFDM sample per 115 MHz core clock, predistorts it with a three-tap memory polynomial whose tables sit
in three two-port SRAMs, and drives a 12-bit DAC code. An adaptation engine captures what was sent and what the
photodiode saw, solves for the inverse of the LED by least squares, and rewrites the idle page of each table. An
AHB-Lite slave on the 100 MHz fabric clock controls the block.

![Placed units of the release 1.1 run: SRAMs labelled, standard cells coloured by unit, the table-row channel framed](runs/images/release_1_1_layout.png)

Release 1.1 is signed off and is the hand-off. `make signoff SIGNOFF_ARGS=--record` in a clean clone at commit
3bed069 ended with SIGNOFF PASS at dpd_top (28 checks passed; lock, frozen, rebuilt, levels, faults and record had
nothing to judge there), and every own check of the project passed, including the checks of the hand-off views.
`make views` and `signoff run signoff/dpd_top.toml --release` in the same clone passed as well. That run is
recorded in runs/release_1_1.rst, and the power work behind it in runs/power_recovery.rst. Release 1.1 draws
48.3 mW on the workload against 65.4 mW at release 1.0 (commit 7b4980b, runs/release_1_0.rst), through clock
gating by phase in the adaptation engine, a gate per register-file entry and a clock tree sized to its loads.
Nothing that the ports or registers show has changed. The commits after 3bed069 add only records and documents.

## Targets and results

Figures come from the release 1.1 run unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| power on the workload, typical corner | 58.8 mW at most (1.1) | 48.3 mW (1.0: 65.4 mW) | release 1.1 (1.0: release 1.0) |
| input-to-DAC latency | 13 cycles at most | 12 cycles | bench workload, transmit |
| sample rate | 1 sample a cycle | 1.000 | bench workload |
| update cycles at two lanes | 62,670 at most | 59,971 | bench workload |
| transmit path and tables bit-exact against the model | exact | exact on every case | bench, all twelve runs |
| setup at 115 MHz, slow corner, 5% OCV, both modes | no violation | +0.061 ns (table writer to table0 port B) | release 1.1 |
| output timing | no violation | passed | release 1.1 |
| hold at slow, typical and fast | no violation | +0.034 ns (fast) | release 1.1 |
| register-file path group with its read arc, no exception | own group | +0.512 ns, 1,318 endpoints | release 1.1, make checks |
| cells as placed | about 34,000, at most 68,000 | 47,438 | release 1.1 |
| die area | 2,500,000 um2 at most | 2,491,142 um2 | release 1.1 |
| starting utilization | 52% | 51.95% | release 1.1, floorplan check |
| aspect | about 2:1, long edge south | 2.07:1 | release 1.1, floorplan check |
| pins | all on the south edge, planned order | passed | floorplan check, LEF check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | passed | routing, TopMetal2 check |
| static IR drop | 3% per rail | 0.073% (0.87 mV) | release 1.1 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | passed | release 1.1 |
| routing | no marker | 0 | release 1.1 |
| DRC | clean | passed (the kit's deck without density rules; SRAMs as the kit's black boxes) | release 1.1 |
| LVS | clean | passed (SRAMs as the kit's black boxes) | release 1.1 |
| layout against RTL | equal | passed | release 1.1 |
| coverage | 90% of lines and branches | 99.6% and 98.5% | release 1.1 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | release 1.1 |
| scan chains balanced within 10% | 10% | 554 to 555 flops, shift passed on all eight | release 1.1, make checks |
| hand-off views | LEF pins and model timing agree with the layout | passed (model within 6 ps of flat timing) | release 1.1, make checks |

The lane count is 2, chosen from trial synthesis (runs/trial_synthesis.rst): 41,095 cells against 62,182 at four
lanes. The update goal is stated at two lanes.

## Open items

No target is missed, and signoff/pending is empty. What the runs leave unchecked or open:

- DRC density rules were not run, and the SRAMs are the kit's black boxes in DRC and LVS. Figures that depend on
  the SRAMs rest on the kit's Liberty and LEF views.
- Seven mutants survive sign-off's draw, each with its reason in doc/verification.rst. Two of them are decode
  terms of the register-file entry gates that no lane drives at two lanes.
- The Liberty models leave out OCV inside the block and hold at the outputs (doc/integration.rst gives the
  figures).
- Detailed routing still moves setup by about 0.5 ns from the global route's estimate. The layer values now come
  from the kit's extraction and hold on average, but long coupled nets driven by drive-1 cells extract 20 to 45%
  above them (runs/power_recovery.rst). One ECO round repairs it.
- The core_clk tree spreads over 0.99 ns at slow, against 0.35 ns at 1.0, because gated branches sit up to two
  gates deeper. Timing closes with it, and the port-register check passes at 0.41 ns against 0.5 ns.

Earlier runs are kept in runs/: the first pass with the narrower table row (first_full_pass.rst), the widened
row (widened_row.rst), the closure run (closure.rst), the closure rounds (closure_rounds.rst) and release 1.0
(release_1_0.rst).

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
`make finish`, `make all` (to GDS), `make views` (the hand-off views in build/views, with the chip SDC written from
the layout's clock arrivals), and `make signoff`, which
rebuilds everything from a clean checkout, runs the whole sign-off and the project's own checks (`make checks`:
scan shift, four-state reset, clock tree, regfile path group, TopMetal2, floorplan on the final layout, split
wires, the LEF's pins and the Liberty models against flat timing). `make signoff SIGNOFF_ARGS=--record` also
writes runs/signoff.csv. In the release 1.1 run it took 77 minutes with eight threads, 52 of them in the
flow, and it runs outside CI. Each stage saves a database under build/flow and is rebuilt when the content of its inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, verification plan, integration notes, release notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model, its tests, and the generator of tests/cases |
| tb/ | self-checking top-level testbench |
| tests/ | test cases written by the model, unit bench of the adaptation engine |
| constraints/ | SDC for the func and shift modes, and the template of the chip top's SDC |
| flow/ | ORFS synthesis settings and the project's own openroad stages |
| scripts/ | the project's own checks, pin order, layout picture, view scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
