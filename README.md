# dpd_top

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver on IHP SG13G2. It scales, biases and clips one
16-bit DCO-OFDM sample per core clock, predistorts it with a three-tap memory polynomial whose tables sit in three
two-port SRAMs, and drives a 12-bit DAC code. An adaptation engine captures what was sent and what the photodiode
saw, solves for the inverse of the LED by least squares, and rewrites the idle page of each table. An AHB-Lite
slave on the 100 MHz fabric clock controls the block.

![Final layout of dpd_top from the 1.3 candidate run (release 1.2's layout): SRAMs labelled, standard cells coloured by unit, the table-row channel framed](runs/images/release_1_3_layout.png)

Release 1.2, the 125 MHz (8.0 ns) two-lane part, is signed off at commit c9092c3 and is the hand-off
(runs/release_1_2.rst). Release 1.3, which is to hand off dpd_top and the four-lane derivative dpd_top_4lane
together from one clean run, is in preparation (runs/release_1_3.rst):

- dpd_top's candidate run at commit 90e0abc, `make signoff CONFIG=dpd_top SIGNOFF_ARGS=--record` in a clean clone,
  ended with SIGNOFF PASS (28 checks passed; the lock check, which had no locked files beside that clone, passed
  in the run's `--release` pass); every own check passed, `make views` and its checks passed, and `signoff run
  signoff/dpd_top.toml --release` passed with 30 checks. The run rebuilt release 1.2's layout: its final DEF and
  netlist equal 1.2's byte for byte, so no change since 1.2 altered dpd_top's build.
- dpd_top_4lane is the same RTL at LANES = 4 (the define DPD_LANES in designs/dpd_top_4lane.json) at the
  requirements' 115 MHz (8.695 ns), in a frozen outline of its own with the same ports in the same south-edge
  order. It meets the update goal of about 32,000 cycles that no signed-off part meets: 31,383 cycles. Its route
  now closes: with the register file in a region and Metal2 held back over it in the global route (closure trial
  j), detailed routing was clean after fourteen iterations, where every earlier placement stopped above 2,000
  violations after four (runs/four_lane.rst, Closure). Its ECO rounds took setup to -0.102 ns
  and then stopped on a resizer error (RSZ-0074) at nets of the ADC front end whose global route misses a pin,
  also on a global route made afresh, so the derivative is not signed off.
- The release run itself, both parts from one clean clone at one commit, is still to be made, and so are the
  derivative's views.

Four lanes come to about twice the requirements' estimate of 34,000 cells as placed (65,237 as placed in the
derivative's first full pass; two lanes: 46,308).

Release 1.1 (commit 3bed069) is signed off at 115 MHz (8.695 ns) and stays available as the 115 MHz two-lane
part. To build it, check out 3bed069 and run `make signoff`; that commit's locked limits and constraints are at
8.695 ns. Its run is recorded in runs/release_1_1.rst.

## Targets and results

The 1.2 figures come from the release 1.2 run (c9092c3); the 1.3 candidate run of dpd_top at 90e0abc rebuilt
that layout and gave the same figures (runs/release_1_3.rst). The 1.1 figures come from the release 1.1 run (3bed069). These
columns are signed off. The derivative's column is not: its figures come from its first full pass (bench at
e43819e, capped route and sign-off at 1fc0971) unless the cell names a closure trial (runs/four_lane.rst), and its
limits are those of signoff/dpd_top_4lane.limits.toml where they differ.

| target | limit | 1.1 at 115 MHz | 1.2 at 125 MHz (1.3 candidate the same) | dpd_top_4lane at 115 MHz (not signed off) | run |
|---|---|---|---|---|---|
| power on the workload, typical corner | 58.8 mW at most | 48.3 mW | 52.0 mW | 44.85 mW | release runs; derivative's sign-off power |
| clock network power on the workload | 12 mW at most (plan) | 8.5 mW | 8.60 mW | 7.66 mW | release runs, sign-off power |
| input-to-DAC latency | 13 cycles at most | 12 cycles | 12 cycles | 12 cycles | bench workload, transmit |
| sample rate | 1 sample a cycle | 1.000 | 1.000 | 1.000 | bench workload |
| update cycles | 62,670 at most at two lanes; 33,600 at four | 59,971 | 59,971 | 31,383 to 31,384 | bench workload, all twelve runs |
| transmit path and tables bit-exact against the model | exact | exact on every case | exact on every case | exact on every case | bench, all twelve runs |
| setup, slow corner, 5% OCV, both modes | no violation | +0.061 ns | +0.088 ns | +0.017 ns on the capped route; +0.17 ns at global route in closure trial a | release runs, sign-off slack |
| output timing | no violation | passed | passed | passed | release runs |
| hold at slow, typical and fast | no violation | +0.034 ns (fast) | +0.033 ns (fast) | -0.023 ns (fast), open: no ECO round in the capped pass | release runs, sign-off slack |
| register-file path group with its read arc, no exception | own group | +0.512 ns | +0.801 ns (read arc +2.305 ns) | +0.434 ns (read arc) | release runs, make checks |
| core_clk spread over the registers at slow | 0.5 ns at most (plan) | 0.99 ns | 0.446 ns | 0.760 ns on the capped route, open; 0.390 ns at the tree stage of trial a | release runs, make checks |
| clock-pin slew at typical | 150 ps | passed | 134 ps | 201 ps at 15 register-file flops, open | release runs, sign-off clocks |
| cells as placed | about 34,000, at most 68,000 | 47,438 | 46,308 | 65,237 (48,943 at synthesis without buffers and ties, at most 102,000) | release runs, sign-off size |
| die area | 2,500,000 um2 at most; 2,870,000 for the derivative | 2,491,142 um2 | 2,491,142 um2 | 2,858,355 um2 (frozen outline) | release runs, floorplan |
| starting utilization | 52% +-1 | 51.95% | 51.81% | 52.00% | floorplan check |
| aspect | about 2:1, long edge south | 2.07:1 | 2.07:1 | 2.00:1 | floorplan check |
| pins | all on the south edge, planned order | passed | passed | passed, same order | floorplan check, LEF check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | passed | passed | passed | routing, TopMetal2 check |
| static IR drop | 3% per rail | 0.073% | 0.077% (0.93 mV) | 0.074% | release runs, sign-off ir |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | passed | passed | passed | release runs, sign-off electrical |
| routing | no marker | 0 | 0 | 3,151 markers on the capped route, open; the closure's routes stopped at about 3,550 violations | release runs, sign-off routing |
| DRC | clean | passed (no density rules; SRAMs as black boxes) | passed (as 1.1) | 604 violations, open | release runs, sign-off drc |
| LVS | clean | passed (SRAMs as black boxes) | passed (as 1.1) | 123 shorts of the capped route, open | release runs, sign-off lvs |
| antennas | ratio 200 | passed | passed | 22 nets, open (no repair in the capped pass) | sign-off antenna |
| layout against RTL | equal | passed | passed | passed | release runs, sign-off equiv |
| bench on both netlists, three random starts and all ones | every run passes | 24 of 24 | 24 of 24 | 24 of 24 | release runs, sign-off gatesim |
| coverage | 90% of lines and branches | 99.6% and 98.5% | 99.6% and 98.7% | 99.6% and 98.5% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | 28 of 30 and 16 of 20 | 29 of 30 and 18 of 20 | sign-off mutants |
| scan chains balanced within 10% | 10% | 554 to 555 flops, shift passed | 568 to 569 flops, shift passed | 691 to 692 flops, shift passed | make checks |
| hand-off views | LEF pins and model timing agree with the layout | passed (6 ps) | passed (8.9 ps), with OCV and output hold; `make views` passed | none: come with its release | release runs, make checks |

The lane count of dpd_top is 2, chosen from trial synthesis (runs/trial_synthesis.rst): 41,095 cells against
62,182 at four lanes. Its update goal is stated at two lanes; the derivative's at four.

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

The four-lane derivative dpd_top_4lane is not signed off yet (runs/four_lane.rst); every failing item of its
first full pass stands in signoff/pending with its figure. What the closure found and left open:

- The route closes. With the register file in a region at 45% (trial a) or over the band's height at 40% (d),
  detailed routing stood at 3,549 and 3,572 violations after four iterations (the first pass: 7,559; release 1.2:
  1,085) and was stopped at the limit of 2,000; 72 to 80% of them lay on Metal2 over the register file, whose own
  wiring (about a metre inside its region) fills it. Reserving Metal2 at 0.45 in the global route over the
  register file's region alone (j) moved its vertical wires to Metal4: 1,283 violations after four iterations and
  clean after fourteen. Reservations over the whole core overflowed the band (b), stopped the hold repair (e) or
  detoured the crossings through the table row's gap (i); lane regions (c) overflowed the global route; a sparser
  region (h) and an entry-flop array inside the region (f) did not converge in global placement.
- The ECO rounds of trial j's route took setup from -1.378 to -0.102 ns in two rounds (hold +0.032 ns, two slew
  and capacitance violators) and stopped in the third on a net whose global route had lost a pin (RSZ-0074).
  flow/eco.tcl now runs such a repair again on a fresh global route, and the derivative allows five rounds. The
  rerun with them repeated the route and rounds 0 to 2 exactly, and in round 3 the repair stopped again after
  the fresh global route, on a neighbouring net of the ADC front end near the band's east end (RSZ-0074 at
  2,120 um, 450 um): the global route there does not reach every pin. Until that is found the derivative's ECO
  ends at setup -0.102 ns, and it has no sign-off run on a closed route (runs/four_lane.rst, Trial j's full
  route).
- The core_clk spread was 0.760 ns at slow on the capped route; the tree stage now balances the gated branches
  (0.390 ns over the registers at the tree stage of trial a, 0.327 ns on the first pass's placement). The
  register-file entries' clock-pin slew (201 ps at typical on the capped route) awaits a signed-off layout.
- Lane 0's operand registers moved up to 1.15 ns from the global route's estimate to the capped route; the
  correlation is to be read again on the closed route.
- DRC (604 violations), LVS (123 shorts), antennas (22 nets), hold (-0.023 ns) and clock slew in signoff/pending
  are the capped pass's; the record is open until a clean pass is recorded with --record.
- The die_area_um2 goal of the locked limits (at most 2,870,000 um2; the frozen outline's die is 2,858,355 um2)
  has not been judged by a sign-off run of the derivative since it joined the limits.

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
`signoff run signoff/CONFIG.toml --early build/flow.../repair.odb` on both. It took 16 minutes in a clean clone
with an empty HOME at commit 64a0628, with two detailed routes running beside it, and 18 minutes at 5ca7c0a beside
one (12 minutes at a6708ee); the derivative's placement now runs the routability and timing-driven modes.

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

`CONFIG=dpd_top_4lane` selects the four-lane derivative for any of these targets. Its floorplan takes the frozen
outline, its placement holds the register file in a region with the routability and timing-driven modes, its
tree balances the gated branches, and its global route holds Metal2 back over the register file
(flow/dpd_top_4lane.tcl). Its detailed route runs at most 20 router iterations,
and scripts/route_watch.py stops any detailed route (dpd_top's too) that is still above 2,000 violations after the
router's fourth iteration (the derivative's had 1,283 there in trial j, dpd_top's 1,085). `ROUTE_END_ITERATION=5` repeats its first
full pass (a capped route: five iterations, no antenna repair, ECO round 0 only), and `TRIAL=a` to `j` with a
`BUILD=build/t_X` of its own builds one of the closure's trials. Its build folder is build/flow_4lane, its checks
write to build/checks_4lane, and its sign-off configuration is signoff/dpd_top_4lane.toml. `make signoff` builds
and signs off both configurations from one clean checkout, one after the other; with CONFIG on the command line it
runs that one only (`make signoff CONFIG=dpd_top` signs off dpd_top alone, as release 1.3 did). The derivative's
own checks are the layout checks (scan shift, clock tree, regfile group, TopMetal2, floorplan on the final layout,
split wires); the RTL and bench checks run at two lanes in dpd_top's, and its views come with its release.
`make CONFIG=dpd_top_4lane trial-reports` writes the path classes at placement and global route, the regfile
report at placement and the global route's congestion map on Metal2 to Metal5 with its picture;
scripts/guide_density.tcl gives the cell density in a guide's region at any stage; `make route-correlation`
compares the ten worst routed endpoints with the global route; `make CONFIG=dpd_top_4lane power-sources` writes
the derivative's feed points from its grid.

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
