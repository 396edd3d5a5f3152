# dpd_top

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver on IHP SG13G2. It scales, biases and clips one
16-bit DCO-OFDM sample per core clock, predistorts it with a three-tap memory polynomial whose tables sit in three
two-port SRAMs, and drives a 12-bit DAC code. An adaptation engine captures what was sent and what the photodiode
saw, solves for the inverse of the LED by least squares, and rewrites the idle page of each table. An AHB-Lite
slave on the 100 MHz fabric clock controls the block.

![Placed units of release 1.2: SRAMs labelled, standard cells coloured by unit, the table-row channel framed](runs/images/release_1_2_layout.png)

Release 1.2, the 125 MHz (8.0 ns) speed grade, is signed off at commit c9092c3 and is the hand-off. Its run,
`make signoff SIGNOFF_ARGS=--record` in a clean clone of that commit, ended with SIGNOFF PASS at dpd_top (29 checks
passed). Every own check passed, `make views` and its checks passed, and `signoff run signoff/dpd_top.toml
--release` passed. The run is recorded in runs/release_1_2.rst, with the two candidate runs before it, and the
path classes behind the changes in runs/speed_grade.rst. Release 1.2 keeps the function, every cycle count, the
ports, the pins and the outline of 1.1. It changes the register-file read (the address is decoded before its
register), the MAC lanes' accumulate (a carry-select sum), the clock tree and the repair plan of the flow. The
release commit corrects the testbench's model of the tap delay line after an apply and its table loads, which the
second candidate's gate-level runs had shown wrong (release notes, Testbench change). The commits after c9092c3
change documents and run records only.

Release 1.1 (commit 3bed069) is signed off at 115 MHz (8.695 ns) and stays available as the 115 MHz part. To
build it, check out 3bed069 and run `make signoff`; that commit's locked limits and constraints are at 8.695 ns.
Its run is recorded in runs/release_1_1.rst, and the power work behind it in runs/power_recovery.rst.

The four-lane derivative dpd_top_4lane is the same RTL at LANES = 4 (the define DPD_LANES in
designs/dpd_top_4lane.json) at the requirements' 115 MHz (8.695 ns), in an outline of its own at 52% starting
utilization with the same ports in the same south-edge order. It meets the update goal of about 32,000 cycles that
no signed-off part meets yet: 31,383 cycles. It is at its first full pass and its RTL freeze (runs/four_lane.rst),
not signed off; dpd_top at two lanes and 125 MHz stays the main build and the hand-off. Four lanes come to about
twice the requirements' estimate of 34,000 cells as placed (65,237 as placed in its first full pass; two lanes: 46,308).

## Targets and results

The 1.2 figures come from the release 1.2 run (c9092c3) and the 1.1 figures from the release 1.1 run (3bed069),
unless the row says otherwise. Both columns are signed off.

| target | limit | 1.1 at 115 MHz | 1.2 at 125 MHz | run |
|---|---|---|---|---|
| power on the workload, typical corner | 58.8 mW at most | 48.3 mW | 52.0 mW | release 1.1, release 1.2 |
| clock network power on the workload | 12 mW at most (1.2 plan) | 8.5 mW | 8.60 mW | release 1.1, release 1.2 |
| input-to-DAC latency | 13 cycles at most | 12 cycles | 12 cycles | bench workload, transmit |
| sample rate | 1 sample a cycle | 1.000 | 1.000 | bench workload |
| update cycles at two lanes | 62,670 at most | 59,971 | 59,971 | bench workload |
| transmit path and tables bit-exact against the model | exact | exact on every case | exact on every case | bench, all twelve runs |
| setup, slow corner, 5% OCV, both modes | no violation | +0.061 ns | +0.088 ns | release 1.1, release 1.2 |
| output timing | no violation | passed | passed | release 1.1, release 1.2 |
| hold at slow, typical and fast | no violation | +0.034 ns (fast) | +0.033 ns (fast) | release 1.1, release 1.2 |
| register-file path group with its read arc, no exception | own group | +0.512 ns | +0.801 ns (read arc +2.305 ns) | release 1.1, release 1.2, make checks |
| core_clk spread over the registers at slow | 0.5 ns at most (1.2 plan) | 0.99 ns | 0.446 ns | release 1.1, release 1.2, make checks |
| cells as placed | about 34,000, at most 68,000 | 47,438 | 46,308 | release 1.1, release 1.2 |
| die area | 2,500,000 um2 at most | 2,491,142 um2 | 2,491,142 um2 | release 1.1, release 1.2 |
| starting utilization | 52% +-1 | 51.95% | 51.81% | floorplan check |
| aspect | about 2:1, long edge south | 2.07:1 | 2.07:1 | floorplan check |
| pins | all on the south edge, planned order | passed | passed | floorplan check, LEF check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | passed | passed | routing, TopMetal2 check |
| static IR drop | 3% per rail | 0.073% | 0.077% (0.93 mV) | release 1.1, release 1.2 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | passed | passed | release 1.1, release 1.2 |
| routing | no marker | 0 | 0 | release 1.1, release 1.2 |
| DRC | clean | passed (no density rules; SRAMs as black boxes) | passed (as 1.1) | release 1.1, release 1.2 |
| LVS | clean | passed (SRAMs as black boxes) | passed (as 1.1) | release 1.1, release 1.2 |
| layout against RTL | equal | passed | passed | release 1.1, release 1.2 |
| bench on both netlists, three random starts and all ones | every run passes | 24 of 24 | 24 of 24 | release 1.1, release 1.2 |
| coverage | 90% of lines and branches | 99.6% and 98.5% | 99.6% and 98.7% | release 1.1, release 1.2 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | 28 of 30 and 16 of 20 | release 1.1, release 1.2 |
| scan chains balanced within 10% | 10% | 554 to 555 flops, shift passed | 568 to 569 flops, shift passed | release 1.1, release 1.2, make checks |
| hand-off views | LEF pins and model timing agree with the layout | passed (6 ps) | passed (8.9 ps), with OCV and output hold; `make views` passed | release 1.1, release 1.2, make checks |

The lane count is 2, chosen from trial synthesis (runs/trial_synthesis.rst): 41,095 cells against 62,182 at four
lanes. The update goal is stated at two lanes.

### dpd_top_4lane: first full pass

Figures from the derivative's first full pass (runs/four_lane.rst): the bench on commit e43819e, the flow and
sign-off of the capped pass at commit 1fc0971 (detailed route stopped after five router iterations, no antenna
repair, no ECO repair round). It is not signed off: SIGNOFF FAIL with routing, antenna, DRC, LVS, slack (hold), clocks and record open,
23 checks passed.

| target | limit (dpd_top_4lane) | first full pass | run |
|---|---|---|---|
| update cycles at four lanes | 33,600 at most | 31,383 to 31,384 | bench, all twelve runs |
| input-to-DAC latency, sample rate | 13 cycles at most, 1 a cycle | 12 cycles, 1.000 | bench |
| power on the workload at 8.695 ns | 58.8 mW at most | 44.85 mW (clock network 7.66 mW, plan 12 mW) | sign-off power |
| setup, slow corner, both modes | no violation | met (+0.017 ns after ECO round 0) | sign-off slack |
| hold at slow, typical and fast | no violation | -0.018, -0.014, -0.023 ns (open) | sign-off slack |
| core_clk spread at slow | 0.5 ns at most (plan) | 0.760 ns (open) | make check-clocks |
| clock-pin slew at typical | 150 ps | 201 ps at 15 register-file flops (open) | sign-off clocks |
| routing, LVS, antennas, DRC | clean | 3,151 markers, 604 DRC violations, 123 LVS shorts, 22 antenna nets (open) | sign-off |
| cells, as placed | about 34,000, at most 68,000 | 65,237; 48,943 at synthesis without buffers and ties (at most 102,000) | sign-off size |
| die area, starting utilization, aspect | joins the limits at the freeze; 52% +-1, about 2:1 | 2,858,355 um2; 52.00%, 2.00:1 | floorplan check |
| static IR drop | 3% per rail | 0.074% | sign-off ir |
| bench on both netlists | every run passes | 24 of 24 | sign-off gatesim |
| coverage, mutants | 90%; 85% and 70% | 99.6% and 98.5%; 29 of 30 and 18 of 20 | sign-off |
| scan chains | balanced within 10% | 691 to 692 flops, shift passed | make check-scan |

## Open items

Neither release misses a target, and signoff/pending holds no row of dpd_top. What 1.2 passes with less margin:

- Detailed routing moves table0's B_MEN path 0.48 ns from the global route's estimate, along 18 cells that each
  extract a little above their estimate. The other nine of the ten worst endpoints move 0.07 to 0.16 ns, about
  the plan's 0.15 ns (first candidate: 0.39 to 1.47 ns). One ECO round of 12 changed nets closes the gap.
- The worst clock-pin slew at typical is 134 ps against sign-off's 150 ps (first candidate: 83 ps), at the tap0
  registers, whose leaf parent also drives table0's clock pins 374 and 403 um away.

What the runs leave unchecked:

- DRC density rules were not run, and the SRAMs are the kit's black boxes in DRC and LVS. Figures that depend on
  the SRAMs rest on the kit's Liberty and LEF views.
- Six mutants survive sign-off's draw on the 1.2 RTL (seven on 1.1), each with its reason in
  doc/verification.rst.
- scripts/table_trace.sh starts the RTL from random register contents in Verilator, where asynchronous resets act
  only on an edge. Runs other than both_resets can then fail for that reason alone, so only both_resets is judged
  there (verification plan, Limits). The netlists clear on the reset's level, and sign-off's gate-level runs pass
  from random starts.

The four-lane derivative dpd_top_4lane is at its first full pass (runs/four_lane.rst); every failing item stands
in signoff/pending with its figure:

- Detailed routing does not converge at the trial's placement: at eight threads it was at 947 violations after
  eleven iterations and 16 minutes an iteration, where 1.2 was clean after nine. The first full pass is a capped
  pass of five iterations, so routing, LVS (the route's shorts), antennas and hold are open. The violations and
  the global route's congestion (Metal3 above 80% on a third of the solver band, 1.2: 13%) sit over the register
  file and the lanes west of the band's middle. Guides that would put lanes 0 and 1 west and 2 and 3 east of a
  central register file did not converge in global placement, so the band is placed freely.
- The core_clk spread is 0.760 ns at slow against the plan's 0.5 ns, and 15 register-file flops have 201 ps of
  clock-pin slew at typical against 150 ps.
- Lane 0's operand registers moved up to 1.15 ns from the global route's estimate to the capped route.
- DRC shows 604 width and spacing violations of the capped route on Metal2 to Metal5, all over the register file;
  the record is open until a clean pass is recorded with --record.
- scripts/regfile_report.tcl reads the constraints before the tree's mean arrival is set, so it times a port path
  from an ideal edge. At four lanes scan chain 2 ends on a read-address register, and the group's worst path,
  to scan_out[2], reads -0.277 ns there while sign-off passes it; the read arc (+0.434 ns) is unaffected.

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
`signoff run signoff/dpd_top.toml --only lock,design,bench,coverage,mutants` and
`signoff run signoff/dpd_top_4lane.toml --only lock,design,bench`, builds each configuration through placement
(`make place`), holds each placed design to the floorplan targets (`make check-floorplan`), and runs
`signoff run signoff/CONFIG.toml --early build/flow.../repair.odb` on both. It took 12 minutes in a clean clone
with an empty HOME (commit a6708ee; 13 minutes at f42e5d7 on seven cores).

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make groute`, `make route`
(detailed route, then rounds of repair on extracted parasitics and incremental route in the router's session),
`make finish`, `make all` (to GDS), `make views` (the hand-off views in build/views, with the chip SDC written from
the layout's clock arrivals), and `make signoff`, which rebuilds everything from a clean checkout, runs the whole
sign-off and the project's own checks (`make checks`: scan shift, four-state reset, clock tree, regfile path
group, TopMetal2, floorplan on the final layout, split wires, the LEF's pins and the Liberty models against flat
timing, the bench on two wrong copies of the tap delay line, and both_resets from random contents).
`make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv. In the release 1.2 run it took 82 minutes with
eight threads, 47 of them in the flow, and it runs outside CI. Each stage saves a database under build/flow and is
rebuilt when the content of its inputs changes.

`CONFIG=dpd_top_4lane` selects the four-lane derivative for any of these targets. Until its closure its detailed
route is capped at five router iterations (ROUTE_END_ITERATION=5, no antenna repair, ECO round 0 only), so that
`make CONFIG=dpd_top_4lane all` repeats its first full pass in about 70 minutes; `ROUTE_END_ITERATION=` on the
command line lifts the cap. `make signoff CONFIG=dpd_top` signs off dpd_top alone. Its build folder is
build/flow_4lane, its checks write to build/checks_4lane, and its sign-off configuration is
signoff/dpd_top_4lane.toml. `make signoff` builds and signs off both configurations from one clean checkout, one
after the other; with CONFIG on the command line it runs that one only. The derivative's own checks are the layout
checks (scan shift, clock tree, regfile group, TopMetal2, floorplan on the final layout, split wires); the RTL and
bench checks run at two lanes in dpd_top's, and its views come with its release. `make CONFIG=dpd_top_4lane
trial-reports` writes the path classes at placement and global route, the regfile report at placement and the
global route's congestion map with its picture; `make route-correlation` compares the ten worst routed endpoints
with the global route; `make CONFIG=dpd_top_4lane power-sources` writes the derivative's feed points from its
grid.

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
| designs/ | design description of the four-lane derivative (dpd_top's is design.json) |
| signoff/ | sign-off configurations of both parts, their shared entries, locked limits, open items |
| runs/ | run table and records |
