# dpd_top

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver on IHP SG13G2. It scales, biases and clips one
16-bit DCO-OFDM sample per 115 MHz core clock, predistorts it with a three-tap memory polynomial whose tables sit
in three two-port SRAMs, and drives a 12-bit DAC code. An adaptation engine captures what was sent and what the
photodiode saw, solves for the inverse of the LED by least squares, and rewrites the idle page of each table. An
AHB-Lite slave on the 100 MHz fabric clock controls the block.

![Routed layout of the first full pass (run first_full_pass)](runs/images/first_route.png)

The block is not signed off. It has been taken once through clock tree, routing and GDS, and the whole sign-off run
on that layout (runs/first_full_pass.rst, flow at commit 27db254) ended in SIGNOFF FAIL: the function, coverage,
mutant, gate-simulation, equivalence, structure, crossing, grid, power and constraint checks pass, while routing
over the table row, timing, DRC, LVS, antennas and IR are open. The figures below come from the runs named.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| input-to-DAC latency | 13 cycles at most | 12 cycles | bench workload, transmit |
| sample rate | 1 sample a cycle | 1.000 | bench workload |
| update cycles | 33,600 at four lanes | 60,023 at two lanes (open: the limit is for four lanes) | bench workload |
| transmit path and tables bit-exact against the model | exact | exact on every case | bench, all twelve runs |
| setup at 115 MHz, slow corner, 5% OCV | no violation | -1.92 ns, 82 endpoints (open) | first full pass |
| hold, fast corner | no violation | -0.146 ns, 9 endpoints (open) | first full pass |
| shift mode (25 MHz) setup | no violation | +5.44 ns | first full pass |
| cells as placed | about 34,000, at most 68,000 | 47,865 | first full pass |
| starting utilization | 52% | 52.04% | trial placement |
| aspect | about 2:1, long edge south | 1.85:1 | trial placement |
| pins | all on the south edge, planned order | passed | floorplan check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | passed | floorplan and TopMetal2 checks |
| static IR drop | 3% per rail | not measured (open: feed points) | first full pass |
| power on the workload | | 64.3 mW | first full pass |
| routing, DRC, LVS | clean | 780 router markers, 39 DRC markers, 1 short (open) | first full pass |
| coverage | 90% of lines and branches | passed | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | signoff mutants |
| scan chains balanced within 10% | 10% | 337 to 581 flops (open) | scan shift check |

The lane count is 2, chosen from trial synthesis (runs/trial_synthesis.rst): 41,095 cells against 62,182 at four
lanes. The update-cycle limit is stated for four lanes, so it stays open in signoff/pending.

## Open items

Every miss stands in signoff/pending with its figure and cause. The main one is the table row: 284 nets cross it
through 248 vertical tracks, and the router drove the rest over the SRAMs into the supply straps, which causes the
shorts, DRC and LVS markers and the setup miss on the detoured paths (runs/wide_channel.rst gives the next step).
The IR feed points, port buffers, the clock-slew leaf, the RTL comparison of the lanes' issue queue, the balance
of scan chain 7 and the update-cycle limit at two lanes are also open.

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
