# dpd_top

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver on IHP SG13G2. It scales, biases and clips one
16-bit DCO-OFDM sample per 115 MHz core clock, predistorts it with a three-tap memory polynomial whose tables sit
in three two-port SRAMs, and drives a 12-bit DAC code. An adaptation engine captures what was sent and what the
photodiode saw, solves for the inverse of the LED by least squares, and rewrites the idle page of each table. An
AHB-Lite slave on the 100 MHz fabric clock controls the block.

![Placement at two lanes (run trial_placement)](runs/images/trial_placement.png)

The block is not signed off. It is placed, with timing met at the slow corner before the clock tree; clock tree,
routing, GDS and the full sign-off run are open. Figures below come from commit e5e5ea3 and the runs named.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| input-to-DAC latency | 13 cycles at most | 12 cycles | bench workload, transmit |
| sample rate | 1 sample a cycle | 1.000 | bench workload |
| update cycles | 33,600 at four lanes | 60,023 at two lanes (open: the limit is for four lanes) | bench workload |
| transmit path and tables bit-exact against the model | exact | exact on every case | bench, all twelve runs |
| core clock | 115 MHz at the slow corner with 5% OCV | WNS -0.00 ns after placement, ideal clocks | trial placement |
| hold at the fast corner | no violation | -0.69 ns before the clock tree and hold repair (open) | trial placement |
| cells as placed | about 34,000, at most 68,000 | 45,525 | trial placement |
| starting utilization | 52% | 52.04% | trial placement |
| aspect | about 2:1, long edge south | 1.85:1 | trial placement |
| static IR drop | 3% per rail | not measured at sign-off (open) | |
| coverage | 90% of lines and branches | passed | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | passed | signoff mutants |
| DRC, LVS, antennas | clean | not run (no GDS yet) | |

The lane count is 2, chosen from trial synthesis (runs/trial_synthesis.rst): 41,095 cells against 62,182 at four
lanes. The update-cycle limit is stated for four lanes, so it stays open in signoff/pending.

## Open items

Every miss stands in signoff/pending with its reason. The main ones are the clock tree, routing and GDS stages,
hold repair, the full sign-off run, the update-cycle limit at two lanes, and the short
hclk scan chain (337 flops against 580 on each core_clk chain).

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

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`. Each stage saves a database under
build/flow and is rebuilt when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, verification plan, integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model, its tests, and the generator of tests/cases |
| tb/ | self-checking top-level testbench |
| tests/ | test cases written by the model, unit bench of the adaptation engine |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS synthesis settings and the project's own openroad stages |
| scripts/ | floorplan target check, layout picture |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
