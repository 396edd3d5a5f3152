# dpd_top

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver on IHP SG13G2. It scales, biases and clips one
16-bit DCO-OFDM sample per core clock, predistorts it with a three-tap memory polynomial whose tables sit in three
two-port SRAMs, and drives a 12-bit DAC code. An adaptation engine captures what was sent and what the photodiode
saw, solves for the inverse of the LED by least squares, and rewrites the idle page of each table. An AHB-Lite
slave on the 100 MHz fabric clock controls the block.

![Final layout of dpd_top from the release 1.3 run: SRAMs labelled, standard cells coloured by unit, the table-row channel framed](runs/images/release_1_3_layout.png)

Release 1.3 hands off dpd_top, two lanes at 125 MHz (8.0 ns), built at commit 433e2b8: `make signoff
CONFIG=dpd_top SIGNOFF_ARGS=--record` in a clean clone ended with SIGNOFF PASS (29 checks), every own check passed,
`make views` and its checks passed, and `signoff run signoff/dpd_top.toml --release` passed with 30 checks
(runs/release_1_3.rst). Its figures are release 1.2's. To rebuild it, check out 433e2b8 and run `make signoff
CONFIG=dpd_top`. Of the later commits only 90d1373 touches its flow: it changes the ECO's rule for late port
registers, which acts only above 0.5 ns and found no port register above 0.4 ns in dpd_top's ECO; dpd_top was not
rebuilt at 90d1373 or later.

dpd_top_4lane, the same RTL at four lanes (the define DPD_LANES) at the requirements' 115 MHz (8.695 ns) in a
frozen outline of its own with the same ports in the same south-edge order, meets the update goal of about 32,000
cycles that no signed-off part meets (31,383 cycles), and is not signed off, so release 1.3 is dpd_top's alone.
The derivative's route is clean. Its release run at cc67014 failed sign-off on two slew violators and one port
register's clock skew; the ECO rules added for them (commits 5eeb073 and 90d1373) brought a later run's ECO to its
margins (setup +0.129 ns, hold +0.032 ns), whose sign-off is not recorded here (Open items).

Release 1.2 (commit c9092c3) and release 1.1 (commit 3bed069, the 115 MHz two-lane part) stay available; to build
one, check out its commit and run `make signoff`. Their runs are in runs/release_1_2.rst and runs/release_1_1.rst.

Four lanes come to about twice the requirements' estimate of 34,000 cells as placed (65,237 as placed in the first full pass of the
derivative; two lanes: 46,308).

## Targets and results

The 1.2 figures come from the release 1.2 run (c9092c3); the 1.3 release run of dpd_top (flow at 433e2b8) rebuilt
that layout and gave the same sign-off figures (runs/release_1_3.rst). The 1.1 figures come from the release 1.1
run (3bed069). These columns are signed off. The derivative's column is not: unless the cell names another run, its
figures come from its first full pass (bench at e43819e, capped route and sign-off at 1fc0971), and "release run"
in it means its release run at cc67014 (runs/four_lane.rst, Release run at commit cc67014); its limits are those
of signoff/dpd_top_4lane.limits.toml where they differ.

| target | limit | 1.1 at 115 MHz | 1.2 and 1.3 at 125 MHz | dpd_top_4lane at 115 MHz (not signed off) | run |
|---|---|---|---|---|---|
| power on the workload, typical corner | 58.8 mW at most | 48.3 mW | 52.0 mW | 44.85 mW | release runs; derivative's sign-off power |
| clock network power on the workload | 12 mW at most (plan) | 8.5 mW | 8.60 mW | 7.66 mW | release runs, sign-off power |
| input-to-DAC latency | 13 cycles at most | 12 cycles | 12 cycles | 12 cycles | bench workload, transmit |
| sample rate | 1 sample a cycle | 1.000 | 1.000 | 1.000 | bench workload |
| update cycles | 62,670 at most at two lanes; 33,600 at four | 59,971 | 59,971 | 31,383 to 31,384 | bench workload, all twelve runs |
| transmit path and tables bit-exact against the model | exact | exact on every case | exact on every case | exact on every case | bench, all twelve runs |
| setup, slow corner, 5% OCV, both modes | no violation | +0.061 ns | +0.088 ns | passed in the release run (the ECO's last round +0.135 ns) | release runs, sign-off slack |
| output timing | no violation | passed | passed | passed | release runs |
| hold at slow, typical and fast | no violation | +0.034 ns (fast) | +0.033 ns (fast) | passed in the release run (the ECO's last round +0.032 ns) | release runs, sign-off slack |
| register-file path group with its read arc, no exception | own group | +0.512 ns | +0.801 ns (read arc +2.305 ns) | +0.434 ns (read arc) | release runs, make checks |
| core_clk spread over the registers at slow | 0.5 ns at most (plan) | 0.99 ns | 0.446 ns | 0.521 ns at the tree stage of the release run (over 5,169 registers), open; 0.760 ns on the capped route | release runs, make checks |
| clock-pin slew at typical | 150 ps | passed | 134 ps | passed in the release run; its port-register skew failed (0.596 ns against 0.5 ns at sample_valid), open | release runs, sign-off clocks |
| cells as placed | about 34,000, at most 68,000 | 47,438 | 46,308 | 65,237 (48,943 at synthesis without buffers and ties, at most 102,000) | release runs, sign-off size |
| die area | 2,500,000 um2 at most; 2,870,000 for the derivative | 2,491,142 um2 | 2,491,142 um2 | 2,858,355 um2 (frozen outline) | release runs, floorplan |
| starting utilization | 52% +-1 | 51.95% | 51.81% | 52.00% | floorplan check |
| aspect | about 2:1, long edge south | 2.07:1 | 2.07:1 | 2.00:1 | floorplan check |
| pins | all on the south edge, planned order | passed | passed | passed, same order | floorplan check, LEF check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | passed | passed | passed | routing, TopMetal2 check |
| static IR drop | 3% per rail | 0.073% | 0.077% (0.93 mV) | 0.074% | release runs, sign-off ir |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | passed | passed | failed in the release run (2.593 ns against 2.507 ns at wire21726/A), open; the ECO rule added since cleared both nets in the run at 433e2b8 | release runs, sign-off electrical |
| routing | no marker | 0 | 0 | 0 in the release run (route clean after fourteen iterations) | release runs, sign-off routing |
| DRC | clean | passed (no density rules; SRAMs as black boxes) | passed (as 1.1) | not seen on a clean route (the release run was ended before it), open | release runs, sign-off drc |
| LVS | clean | passed (SRAMs as black boxes) | passed (as 1.1) | not seen on a clean route, open | release runs, sign-off lvs |
| antennas | ratio 200 | passed | passed | passed in the release run | sign-off antenna |
| layout against RTL | equal | passed | passed | passed | release runs, sign-off equiv |
| bench on both netlists, three random starts and all ones | every run passes | 24 of 24 | 24 of 24 | 24 of 24 | release runs, sign-off gatesim |
| coverage | 90% of lines and branches | 99.6% and 98.5% | 99.6% and 98.7% | 99.6% and 98.5% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | 28 of 30 and 16 of 20 | 29 of 30 and 18 of 20 | sign-off mutants |
| scan chains balanced within 10% | 10% | 554 to 555 flops, shift passed | 568 to 569 flops, shift passed | 691 to 692 flops, shift passed | make checks |
| hand-off views | LEF pins and model timing agree with the layout | passed (6 ps) | passed (8.9 ps), with OCV and output hold; `make views` passed in both runs | none: come with its release | release runs, make checks |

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

The four-lane derivative dpd_top_4lane is not signed off (runs/four_lane.rst); its open items stand in
signoff/pending with their figures. What its closure found and left open:

- The route closes. Reserving Metal2 at 0.45 in the global route over the register file's region (trial j) moved
  its vertical wires to Metal4: 1,283 violations after four iterations and clean after fourteen, repeated count
  for count by all three release runs. Earlier placements stopped above 2,000 violations after four iterations
  (trials a and d at 3,549 and 3,572; the first pass 7,559) or overflowed (b, c, e, i), and a sparser region (h)
  and an entry-flop array (f) did not converge in global placement.
- The ECO. With the placement source for the resizer in every round (commit cc67014) the rounds pass where
  trial j's stopped on RSZ-0074, and the release run at cc67014 reached setup +0.135 ns and hold +0.032 ns. Its
  sign-off failed electrical and clocks: two nets that the global route takes about 5 mm round the table row kept
  2.59 ns of slew at slow, and the port register u_adc_front/sample_valid's clock came 0.596 ns after core_clk's
  mean (limit 0.5 ns); 21 checks passed, and ir, lvs, rtl, mutants, drc and goals were not seen, since the
  session running it was ended. The slew rule added since cleared both nets in the run at 433e2b8; that run's
  clock rule (twice the drive on the register's leaf buffer and its parent) moved a whole subtree, and hold
  repair then cost setup (-0.598 ns), so it was stopped. Commit 90d1373 moves the late register's clock pin alone.
  In a run at 90d1373 from the same global route the rule moved sample_valid's clock pin in round 1, the slew
  rule acted in round 2, and the ECO met its margins after round 3: setup +0.129 ns, hold +0.032 ns, no slew
  or capacitance violator. Its sign-off was still running when release 1.3 was committed, so no verdict of it
  stands here (runs/release_1_3.rst).
- The core_clk spread over the registers at the tree stage is 0.521 ns at slow in the release runs, above the
  plan's 0.5 ns, though the tree balances the gated branches (0.760 ns on the first pass's capped route).
- Route correlation on the release run's route: three of the ten worst endpoints within 0.15 ns of the global
  route, seven moved 0.43 to 0.88 ns, all on long wires of the register file's read-address decodes and a lane's
  result mux, whose capacitance extracts 11 to 22% above the estimate (runs/four_lane.rst, Route correlation of
  the release run). The ECO rounds recover them.
- The die_area_um2 goal of the locked limits (at most 2,870,000 um2; the frozen outline's die is 2,858,355 um2)
  has not been judged by sign-off: no run of the derivative reached its goals check.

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
`signoff run signoff/CONFIG.toml --early build/flow.../repair.odb` on both. It took 27 minutes in a clean clone
with an empty HOME at commit 433e2b8, beside the two parts' release runs on all fifteen cores, and 27 minutes at
90d1373 at the lowest priority beside a twelve-thread route (16 minutes at 64a0628 beside two routes); that is
above the aim of about 20 minutes on a loaded machine, and it was not timed on an idle one.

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
