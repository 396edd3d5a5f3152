# dpd_top

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver on IHP SG13G2. It scales, biases and clips one
16-bit DCO-OFDM sample per 115 MHz core clock, predistorts it with a three-tap memory polynomial whose tables sit
in three two-port SRAMs, and drives a 12-bit DAC code. An adaptation engine captures what was sent and what the
photodiode saw, solves for the inverse of the LED by least squares, and rewrites the idle page of each table. An
AHB-Lite slave on the 100 MHz fabric clock controls the block.

![Routed layout of the closure run](runs/images/closure_route.png)

The block is not signed off. The RTL is frozen (commit f4d5b94). The last whole run,
`make signoff SIGNOFF_ARGS=--record` in a clean clone at commit fa1ae0f (runs/closure.rst), ended with
SIGNOFF FAIL: 27 checks passed, among them DRC, LVS, routing, antenna, IR drop, power, electrical limits,
parasitics, clock trees, the RTL comparison, equivalence, crossings and the gate-level bench. Slack failed on 15
setup endpoints (-0.171 ns at the slow corner), one output (-0.017 ns) and one hold endpoint (-0.065 ns). Its
row was not in signoff/pending ahead of that run and stands there now. The update-cycle goal is open, because its
limit is stated for four lanes. The project's own checks all passed on the final layout. The figures below come
from that run unless another is named.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| input-to-DAC latency | 13 cycles at most | 12 cycles | bench workload, transmit |
| sample rate | 1 sample a cycle | 1.000 | bench workload |
| update cycles | 33,600 at four lanes | 60,023 at two lanes (open: the limit is for four lanes) | bench workload |
| transmit path and tables bit-exact against the model | exact | exact on every case | bench, all twelve runs |
| setup at 115 MHz, slow corner, 5% OCV | no violation | -0.171 ns, 15 endpoints (open) | closure |
| output timing | no violation | -0.017 ns on ahb_hrdata[3] (open) | closure |
| hold, every corner | no violation | -0.065 ns, 1 endpoint (open) | closure |
| register-file path group, no exception | own group | +1.55 ns at slow, 1,273 endpoints | closure, make checks |
| cells as placed | about 34,000, at most 68,000 | 48,078 | closure |
| starting utilization | 52% | 51.98% | closure, floorplan check |
| aspect | about 2:1, long edge south | 2.07:1 | closure, floorplan check |
| pins | all on the south edge, planned order | passed | floorplan check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | passed | routing, TopMetal2 check |
| static IR drop | 3% per rail | 0.15% (1.78 mV) on VDD | closure |
| power on the workload | | 64.9 mW, 20.2 mW of it in the clock network | closure |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | passed | closure |
| clock-pin slew at typical | 150 ps | passed | closure |
| routing | no marker | 0 | closure |
| DRC | clean | passed (862 rules; density rules not run, SRAMs as the kit's black boxes) | closure |
| LVS | clean | passed (SRAMs as the kit's black boxes) | closure |
| layout against RTL | equal | passed (15 of 14,792 points rest on random cycles) | closure |
| coverage | 90% of lines and branches | passed | closure |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | closure |
| scan chains balanced within 10% | 10% | 549 to 550 flops, shift passed on all eight | closure, make checks |

The lane count is 2, chosen from trial synthesis (runs/trial_synthesis.rst): 41,095 cells against 62,182 at four
lanes. The update-cycle limit is stated for four lanes, so it stays open in signoff/pending.

## Open items

Every miss stands in signoff/pending with its figure and cause.

- Setup: the register-access decode from u_core_ctrl.access_word, south of the table row, to the capture
  registers north of it. The ECO on extracted parasitics predicted +0.06 ns, and the second route of the repaired
  design, which restores the router's patches, moved it to -0.171 ns.
- Hold: one capture-SRAM data input driven straight from its flop, against the SRAM's 0.37 ns hold time.
- The update-cycle limit at two lanes, as above.
- The 15 undecided points of the RTL comparison sit in the adaptation engine, which the check's random cycles never
  clock. Only the gate-level bench exercises them.

Earlier runs are kept in runs/: the first pass with the narrower table row (first_full_pass.rst) and the widened
row (widened_row.rst).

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
(detailed route, then the ECO in the router's session), `make reroute` (the repaired design routed again),
`make finish`, `make all` (to GDS), and `make signoff`, which rebuilds everything from a clean checkout, runs the
whole sign-off and the project's own checks (`make checks`: scan shift, four-state reset, clock tree, regfile
path group, TopMetal2, floorplan on the final layout, split wires). `make signoff SIGNOFF_ARGS=--record` also
writes runs/signoff.csv. It takes about 2.5 hours with eight threads and runs outside CI. Each stage saves a
database under build/flow and is rebuilt when the content of its inputs changes.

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
