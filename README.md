# dpd_top

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver on IHP SG13G2. It scales, biases and clips one
16-bit DCO-OFDM sample per 115 MHz core clock, predistorts it with a three-tap memory polynomial whose tables sit
in three two-port SRAMs, and drives a 12-bit DAC code. An adaptation engine captures what was sent and what the
photodiode saw, solves for the inverse of the LED by least squares, and rewrites the idle page of each table. An
AHB-Lite slave on the 100 MHz fabric clock controls the block.

![Routed layout with the widened table row (run widened_row)](runs/images/widened_route.png)

The block is not signed off. It is routed with no router violation, and the whole sign-off run on that layout
(runs/widened_row.rst, flow at commit 275d73f) passes the function, coverage, mutant, gate-simulation,
equivalence, structure, crossing, placement, macro, grid, routing, antenna, power, IR-drop and constraint checks.
Setup and hold, clock slew on two pins, electrical limits, one net's parasitics, the RTL comparison of merged
registers and the update-cycle limit are open. LVS passes on the rebuilt GDS; DRC on it is not judged yet. The figures
below come from the runs named.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| input-to-DAC latency | 13 cycles at most | 12 cycles | bench workload, transmit |
| sample rate | 1 sample a cycle | 1.000 | bench workload |
| update cycles | 33,600 at four lanes | 60,023 at two lanes (open: the limit is for four lanes) | bench workload |
| transmit path and tables bit-exact against the model | exact | exact on every case | bench, all twelve runs |
| setup at 115 MHz, slow corner, 5% OCV | no violation | -1.54 ns, 26 endpoints (open) | widened row |
| hold, fast corner | no violation | -0.068 ns, 7 endpoints (open) | widened row |
| register-file path group, no exception | own group | +1.35 ns at slow, 1,268 endpoints | widened row, make checks |
| cells as placed | about 34,000, at most 68,000 | 47,583 | widened row |
| starting utilization | 52% | 52.00% | widened row |
| aspect | about 2:1, long edge south | 2.07:1 | widened row |
| pins | all on the south edge, planned order | passed | floorplan check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | passed | routing, TopMetal2 check |
| static IR drop | 3% per rail | 0.14% (1.68 mV) | widened row |
| power on the workload | | 64.3 mW | widened row |
| routing | no marker | 0 | widened row |
| LVS | clean | passed on the rebuilt GDS | signoff lvs on the widened row |
| DRC | clean | not judged yet (open: run on the rebuilt GDS unfinished) | |
| coverage | 90% of lines and branches | passed | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | signoff mutants |
| scan chains balanced within 10% | 10% | 337 to 581 flops (open) | scan shift check |

The lane count is 2, chosen from trial synthesis (runs/trial_synthesis.rst): 41,095 cells against 62,182 at four
lanes. The update-cycle limit is stated for four lanes, so it stays open in signoff/pending.

## Open items

Every miss stands in signoff/pending with its figure and cause. The setup miss sits on the adaptation engine's
clock-gate enable, because the tree clocks the gate about 1.5 ns before its registers. Hold and slew repair after
routing, port buffers, the RTL comparison of registers merged in synthesis, the balance of scan chain 7 and the
update-cycle limit at two lanes are also open. The first pass with the narrower table row is kept in
runs/first_full_pass.rst.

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

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make groute`, `make route`,
`make finish`, `make all` (to GDS), and `make signoff`, which rebuilds everything from a clean checkout, runs the
whole sign-off and the project's own checks (`make checks`: scan shift, four-state reset, clock tree, regfile
path group, TopMetal2, floorplan on the final layout). It takes about 1.5 hours and runs outside CI. Each stage
saves a database under build/flow and is rebuilt when the content of its inputs changes.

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
| scripts/ | the project's own checks, pin order, layout picture |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
