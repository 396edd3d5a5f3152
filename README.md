# dpd_top

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver on IHP SG13G2. It scales, biases and clips one
16-bit DCO-OFDM sample per core clock, predistorts it with a three-tap memory polynomial whose tables sit in three
two-port SRAMs, and drives a 12-bit DAC code. An adaptation engine captures what was sent and what the photodiode
saw, solves for the inverse of the LED by least squares, and rewrites the idle page of each table. An AHB-Lite
slave on the 100 MHz fabric clock controls the block.

![Final layout of dpd_top with the mended RTL, from the run at 736c2b1 (scripts/layout_picture.py): SRAMs labelled, standard cells coloured by unit, the table-row channel framed](runs/images/release_1_4_layout.png)

The RTL from commit 5f5b465 on carries two mends (doc/design_review.rst, X1 and X2): the held request of every
clock-domain handshake loads only while one flop that the source reset clears is set, so a source reset with skew
can no longer reload it in mid-handshake, and an update takes one diagonal load, the one in effect when its
normalize starts. Both mends have unit benches that failed before them (`make unit-tests`). The static IR drop is
now held to the block's 0.5% share of the 3% limit by both parts' locked limits.

Both parts are signed off with the mended RTL (runs/release_1_4.rst, "Last ECO stage and sign-off of both parts"
and "Port buffer at hresetn and release runs"):

- dpd_top at commit 941ec2b: a clean clone ran `make signoff CONFIG=dpd_top THREADS=6 SIGNOFF_THREADS=6
  SIGNOFF_ARGS=--record` to SIGNOFF PASS (29 checks) and every own check, among them the views' LEF and timing
  checks. Its global route came out byte for byte equal to the run at 736c2b1 and its detailed-route stage was
  taken from that run; its clock_eco.odb, final.odb, DEF and netlist equal 736c2b1's, and strmcmp finds the GDS
  equal, so the figures below hold for both commits. The flow of 045c82b builds the same files again, and at
  commit 6225886 `signoff run signoff/dpd_top.toml --release` passed (30 checks).
- dpd_top_4lane at commit 6225886 (flow of 045c82b): the last ECO stage gave hresetn a port buffer beside its pin,
  and `make signoff CONFIG=dpd_top_4lane THREADS=8 SIGNOFF_ARGS=--record` ended with SIGNOFF PASS (29 checks) and
  every own check of that make; its views pass their LEF and timing checks (largest difference 7.4 ps). At commit
  3b5f26d (its new record) `signoff run signoff/dpd_top_4lane.toml --release` passed on the same build (30 checks).

Three flow changes closed them. Global placement holds the table read-back registers under their SRAM pins and the
access handshake's 33 response registers in an array just under them (0cf5a0d), so that the core's register read
path stays in the south band. The derivative's routability mode caps the register file's region at a target
density of 0.75 (dcf4027); uncapped, it packed the region at 0.91 and the global route overflowed over it. A
scripted last ECO stage on the routed database (flow/clock_eco.tcl, 736c2b1, 84226e1 and 045c82b) gives a clock
leaf whose registers stand on both sides of the table row, or whose clock-pin slew at typical exceeds 0.135 ns, a
buffer for its far sinks, doubles the drive of a net with a pin over its slew limit, and gives an input without a
buffer at its pin a buf_4 there. In dpd_top it took three
table-writer registers off a leaf whose clock pins read 198.95 ps at typical in the run at 0cf5a0d; in the
derivative it split four leaves (186.12 ps at dcf4027 against sign-off's 150 ps) and upsized the driver of
table1's B_DIN[16] (0.6059 ns against 0.5952 at slow). Commits 941ec2b and 712f789 mended the stage's row-leaf list
and its report, and 3470a32 gave its two legalizations one procedure; at 712f789 and again at 3470a32 the stage
ran on both parts' routed databases and wrote the same databases, DEF and netlists, and strmcmp found the GDS
files equal. At 045c82b the stage gave the derivative's hresetn its port buffer and left dpd_top's files byte for
byte as they were.

Both layouts were built again at 6882fbd and came out byte for byte the same. To rebuild either part, check out
commit 6225886 or later and run `make signoff CONFIG=dpd_top` or `make signoff
CONFIG=dpd_top_4lane`. This is the release 1.4 candidate of both parts; the integration notes still describe
release 1.3's layouts (Open items).

Release 1.3's layouts are of the RTL before the mends and hold faults X1 and X2: the derivative at commit
90d1373 (SIGNOFF PASS, 29 checks, and --release, 30 checks; its views' timing check fails at hresetn's recovery
and removal, 64.6 ps against 10 ps) and dpd_top at commit 433e2b8 (runs/release_1_3.rst). To rebuild either, check
out its commit and run `make signoff CONFIG=...`.

Release 1.2 (commit c9092c3) and release 1.1 (commit 3bed069, the 115 MHz two-lane part) stay available; to build
one, check out its commit and run `make signoff`. Their runs are in runs/release_1_2.rst and runs/release_1_1.rst.

Four lanes come to about twice the requirements' estimate of 34,000 cells as placed (63,980 as placed in the
derivative's run at 6225886, whose layout picture is runs/images/four_lane_release_1_4.png; 64,583 in release 1.3;
two lanes: 46,308 in release 1.3 and 45,898 with the mended RTL).

![Final layout of dpd_top_4lane with the mended RTL, from the run at 6225886 (scripts/layout_picture.py)](runs/images/four_lane_release_1_4.png)

## Targets and results

The 1.2 figures come from the release 1.2 run (c9092c3); the 1.3 release run of dpd_top (flow at 433e2b8) rebuilt
that layout and gave the same sign-off figures (runs/release_1_3.rst). The 1.1 figures come from the release 1.1
run (3bed069); those two columns are layouts of the RTL before the mends, as is the derivative's release 1.3
layout (90d1373), whose figures are in runs/release_1_3.rst. The columns of the mended RTL come from the sign-off
runs at 941ec2b (dpd_top, the layout of 736c2b1) and 6225886 (the derivative, flow of 045c82b),
runs/release_1_4.rst: SIGNOFF PASS (29 checks) in each, the figures recorded in runs/signoff.csv, and the own checks of the same makes. Every column is
signed off. The derivative's limits are those of signoff/dpd_top_4lane.limits.toml where they differ.

| target | limit | 1.1 at 115 MHz | 1.2 and 1.3 at 125 MHz | mended RTL at 941ec2b (736c2b1), 125 MHz | dpd_top_4lane, mended RTL at 6225886, 115 MHz | run |
|---|---|---|---|---|---|---|
| power on the workload, typical corner | 58.8 mW at most | 48.3 mW | 52.0 mW | 51.9 mW | 44.3 mW | release runs; sign-off power |
| clock network power on the workload | 12 mW at most (plan) | 8.5 mW | 8.60 mW | 8.46 mW | 7.75 mW | release runs, sign-off power |
| input-to-DAC latency | 13 cycles at most | 12 cycles | 12 cycles | 12 cycles | 12 cycles | bench workload, transmit |
| sample rate | 1 sample a cycle | 1.000 | 1.000 | 1.000 | 1.000 | bench workload |
| update cycles | 62,670 at most at two lanes; 33,600 at four | 59,971 | 59,971 | 59,971 | 31,383 | bench workload, all twelve runs |
| transmit path and tables bit-exact against the model | exact | exact on every case | exact on every case | exact on every case | exact on every case | bench, all twelve runs |
| setup, slow corner, 5% OCV, both modes | no violation | +0.061 ns | +0.088 ns | +0.274 ns | +0.427 ns | release runs, sign-off slack |
| output timing | no violation | passed | passed | passed | passed | release runs |
| hold at slow, typical and fast | no violation | +0.034 ns (fast) | +0.033 ns (fast) | +0.025 ns | +0.017 ns (fast) | release runs, sign-off slack |
| register-file path group with its read arc, no exception | own group | +0.512 ns | +0.801 ns (read arc +2.305 ns) | +2.104 ns (read arc), entry-gate enables +2.731 ns | +2.054 ns (read arc), entry-gate enables +3.016 ns | release runs, make checks |
| core_clk spread over the registers at slow | 0.5 ns at most (plan) | 0.99 ns | 0.446 ns | 0.491 ns | 0.939 ns, open | release runs, make checks |
| clock-pin slew at typical | 150 ps | passed | 134 ps | 122 ps | 120 ps | release runs, sign-off clocks |
| cells as placed | about 34,000, at most 68,000 | 47,438 | 46,308 | 45,898 (34,307 buffers and ties aside; 37,263 at synthesis) | 63,980 (48,700 buffers and ties aside; 59,222 at synthesis; at most 102,000) | release runs, sign-off size |
| die area | 2,500,000 um2 at most; 2,870,000 for the derivative | 2,491,142 um2 | 2,491,142 um2 | 2,491,142 um2 | 2,858,355 um2 (frozen outline), goal passed | release runs, floorplan |
| starting utilization | 52% +-1 | 51.95% | 51.81% | 51.86% | 52.02% | floorplan check |
| aspect | about 2:1, long edge south | 2.07:1 | 2.07:1 | 2.07:1 | 2.00:1 | floorplan check |
| pins | all on the south edge, planned order | passed | passed | passed | passed, same order | floorplan check, LEF check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | passed | passed | passed | passed | routing, TopMetal2 check |
| static IR drop | 0.5% per rail, the block's share of the 3% limit | 0.073% | 0.077% (0.93 mV) | 0.065% (0.78 mV) | 0.060% (0.72 mV) | release runs, sign-off ir |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | passed | passed | passed | passed | release runs, sign-off electrical |
| routing | no marker | 0 | 0 | 0 | 0 | release runs, sign-off routing |
| DRC | clean | passed (no density rules; SRAMs as black boxes) | passed (as 1.1) | passed (as 1.1) | passed (as 1.1) | release runs, sign-off drc |
| LVS | clean | passed (SRAMs as black boxes) | passed (as 1.1) | passed (as 1.1) | passed (as 1.1) | release runs, sign-off lvs |
| antennas | ratio 200 | passed | passed | passed | passed | sign-off antenna |
| layout against RTL | equal | passed | passed | passed | passed | release runs, sign-off equiv |
| bench on both netlists, three random starts and all ones | every run passes | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | release runs, sign-off gatesim |
| coverage | 90% of lines and branches | 99.6% and 98.5% | 99.6% and 98.7% | 99.8% and 98.9% | 99.8% and 98.7% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | 28 of 30 and 16 of 20 | 28 of 30 and 17 of 20 (16 at 736c2b1) | 29 of 30 and 18 of 20 | sign-off mutants |
| scan chains balanced within 10% | 10% | 554 to 555 flops, shift passed | 568 to 569 flops, shift passed | 570 to 571 flops, shift passed | 693 to 694 flops, shift passed | make checks |
| hand-off views | LEF pins and model timing agree with the layout | passed (6 ps) | passed (8.9 ps), with OCV and output hold; `make views` passed in both runs | passed (9.5 ps, within 10) | passed (7.4 ps) | release runs, make checks |

The lane count of dpd_top is 2, chosen from trial synthesis (runs/trial_synthesis.rst): 41,095 cells against
62,182 at four lanes. Its update goal is stated at two lanes; the derivative's at four.

## Open items

The mended RTL (5f5b465 and later):

- dpd_top's ECO met its margins after one round (setup +0.274 ns, hold +0.025 ns at the flow's extraction). Of
  the 301 worst setup paths at its global route, 22 still cross the table row once (the clip registers of
  u_tx_front, whose logic the placer draws north of the row, the table writer's data and u_event_cdc's peer
  synchronizer), the worst at +0.176 ns there; the placement holds only the register read path's registers.
- The last ECO stage is a repair on the routed database, not a change of the tree builder or the placer: a later
  placement can give the tree another leaf across the table row or a far sink, which the stage then splits again.
  The tree builder put u_core_ctrl.clip_hi[14] on a leaf 526 um from its other sinks in the derivative.
- The ECO rounds of the detailed-route stage find a slew violator's driver only where the pin name is a word, so
  they skip bus pins such as an SRAM's B_DIN[16]. The last ECO stage repairs what they leave; the detailed-route
  stage was left as it is, so that neither part's detailed route had to run again.
- The derivative's core_clk registers spread 0.939 ns at slow (plan: 0.5 ns); sign-off's port-skew rule passes
  (0.419 ns of 0.5).
- The repair stage's buffer_ports gave the derivative's hresetn no port buffer (its net already drove two fanout
  buffers from timing-driven placement), and the hand-off model then read hresetn's recovery 144.1 ps late. The
  last ECO stage now adds the buffer (045c82b) and the views pass; the repair stage itself is unchanged, so that
  neither part's placement had to run again.
- The integration notes describe release 1.3's layouts; the mended RTL's figures stand in this README and in
  runs/release_1_4.rst.
- The answering side of a handshake under the destination reset (design review X3) is covered by two unit
  tests and needs no RTL change: an answer in the reset's own cycle always aborts (ERROR), and the held response of
  an answer before the reset never changes (`make unit-tests`; doc/verification.rst, Unit benches).
- The interface's update ranges with a capture hold at 8.0 ns; at 8.695 ns the two-, three- and six-lane updates
  read one cycle below them (`make interface-figures`; doc/verification.rst, Unit benches).
- Sign-off's mutant check caught 16 of 20 control mutants at 736c2b1 and 17 of 20 at 941ec2b on the same RTL,
  bench and layout (one set aside in the second run); both pass its 70%.

Release 1.3's layouts (RTL before the mends) miss no target; dpd_top's figures are in the table above and the
derivative's in runs/release_1_3.rst. What 1.2
passes with less margin:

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

The four-lane derivative dpd_top_4lane is signed off in release 1.3 with the RTL before the mends
(runs/four_lane.rst, runs/release_1_3.rst); signoff/pending holds its row for the mended RTL. What its release 1.3
closure found and left open:

- The route closes. Reserving Metal2 at 0.45 in the global route over the register file's region (trial j) moved
  its vertical wires to Metal4: 1,283 violations after four iterations and clean after fourteen, repeated count
  for count by each of its three runs since (at cc67014, 433e2b8 and 90d1373).
- The ECO needed three rules that dpd_top never used: the placement source for the resizer in every round
  (RSZ-0074 had stopped it), twice the drive for the driver of a net that keeps a slew violation through a repair
  (two nets that the global route takes about 5 mm round the table row), and the clock pin of a port register
  more than 0.5 ns late moved alone to a nearby leaf of its tree (u_adc_front/sample_valid, 0.596 ns after the
  mean in the run at cc67014). Doubling that register's leaf buffer and its parent instead moved a whole subtree
  and cost setup (-0.598 ns in the run at 433e2b8). The two nets' long global routes themselves are not changed.
- The core_clk spread over the registers is 0.856 ns at slow on the final layout (0.521 ns at the tree stage),
  above the plan's 0.5 ns; sign-off's port-register skew passes (0.472 ns on hclk, 0.224 ns on core_clk).
- Route correlation: three of the ten worst endpoints within 0.15 ns of the global route, seven moved 0.43 to
  0.88 ns, all on long wires of the register file's read-address decodes and a lane's result mux, whose
  capacitance extracts 11 to 22% above the estimate (runs/four_lane.rst, Route correlation of the release run).
  The ECO rounds recover them.
- The two parts were signed off at different commits (dpd_top at 433e2b8, the derivative at 90d1373), not in one
  run of one commit as release 1.3 planned; a run of both at one commit is still to be made.
- The derivative's timing models fail `make check-views-timing` at hresetn's recovery and removal: 64.6 ps at
  slow and 22.2 ps at fast from flat timing against the check's 10 ps, the removal read up to 58.4 ps more
  optimistically (against at least 0.115 ns of slack); the cause was not found. Its `signoff run --release`
  passed (30 checks) on the same build.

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

It runs the model's tests, regenerates the test cases and compares them with the committed ones, runs the unit
benches (`make unit-tests`: the handshake under a skewed source reset, and the adaptation engine at LANES 2 to 6
with a diagonal load applied in mid-normalize), runs
`signoff run signoff/dpd_top.toml --only lock,design,bench,coverage,mutants` and
`signoff run signoff/dpd_top_4lane.toml --only lock,design,bench`, builds each configuration through placement
(`make place`), holds each placed design to the floorplan targets (`make check-floorplan`), and runs
`signoff run signoff/CONFIG.toml --early build/flow.../repair.odb` on both. It took 27 minutes in a clean clone
with an empty HOME at commit 433e2b8, beside the two parts' release runs on all fifteen cores, and 27 minutes at
90d1373 at the lowest priority beside a twelve-thread route (16 minutes at 64a0628 beside two routes); that is
above the aim of about 20 minutes on a loaded machine, and it was not timed on an idle one. With the unit benches
it took 29 minutes at commit 19b8ec2, at the lowest priority beside two layout runs, and 29 minutes at 71cde10
with no other run on the machine, and 30 minutes at 414b2bb at the lowest priority beside two layout runs.

Other targets: `make interface-figures` (the interface's cycle figures measured on the RTL, about 20 minutes),
`make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make groute`, `make route`
(detailed route, then rounds of repair on extracted parasitics and incremental route in the router's session),
`make clock-eco` (a clock leaf with registers across the table row split on the routed database),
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
split wires); the RTL and bench checks run at two lanes in dpd_top's, and `make CONFIG=dpd_top_4lane views` writes its views into build/views_4lane.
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
| tests/ | test cases written by the model; unit benches of the adaptation engine and the handshake, and the bench that measures the interface's cycle figures |
| constraints/ | SDC for the func and shift modes, and the template of the chip top's SDC |
| flow/ | ORFS synthesis settings and the project's own openroad stages |
| scripts/ | the project's own checks, pin order, layout picture, view scripts |
| designs/ | design description of the four-lane derivative (dpd_top's is design.json) |
| signoff/ | sign-off configurations of both parts, their shared entries, locked limits, open items |
| runs/ | run table and records |
