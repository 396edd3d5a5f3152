# dpd_top

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver on IHP SG13G2. It scales, biases and clips one
16-bit DCO-OFDM sample per core clock, predistorts it with a three-tap memory polynomial whose tables sit in three
two-port SRAMs, and drives a 12-bit DAC code. An adaptation engine captures what was sent and what the photodiode
saw, solves for the inverse of the LED by least squares, and rewrites the idle page of each table. An AHB-Lite
slave on the 100 MHz fabric clock controls the block.

![Placed units of the 1.2 candidate run: SRAMs labelled, standard cells coloured by unit, the table-row channel framed](runs/images/release_1_2_candidate_layout.png)

Release 1.1 (commit 3bed069) is signed off at 115 MHz (8.695 ns) and stays the hand-off. To build it, check out
3bed069 and run `make signoff`; that commit's locked limits and constraints are at 8.695 ns. Its run is recorded
in runs/release_1_1.rst, and the power work behind it in runs/power_recovery.rst.

Release 1.2, the 125 MHz (8.0 ns) speed grade, is not made yet. The main branch is at 8.0 ns, and the candidate
run, `make signoff SIGNOFF_ARGS=--record` in a clean clone at commit 06cd1bf, ended with SIGNOFF FAIL at dpd_top:
27 checks passed, and gatesim failed. Setup (+0.112 ns at slow), hold (+0.032 ns at fast), power (52.2 mW
against at most 58.8 mW), IR drop, DRC, LVS, equivalence and every own check and view check passed. The failure
is the locked testbench's both_resets run on the synthesized and final netlists with random initial values. The
RTL fails it the same way under random initialization at 8.0 ns and passes at 8.695 ns, and the 1.1 netlists
fail it at 8.0 ns too. With the SRAM model's arrays starting at zero the RTL passes, so after those reset
sequences the transmit path reads table words that no update wrote. The page or valid state that leads there has
not been found, and the item is listed in signoff/pending. That run is recorded in runs/release_1_2.rst, and
the path classes and runs behind it in runs/speed_grade.rst. The 1.2 candidate keeps the function, every cycle
count, the ports, the pins and the outline of 1.1. It changes the register-file read (the address is decoded
before its register), the MAC lanes' accumulate (a carry-select sum), the clock tree and the repair plan of the
flow.

## Targets and results

The 1.2 figures come from the 1.2 candidate run and the 1.1 figures from the release 1.1 run, unless the row says
otherwise. Only the 1.1 column is signed off.

| target | limit | 1.1 at 115 MHz | 1.2 candidate at 125 MHz | run |
|---|---|---|---|---|
| power on the workload, typical corner | 58.8 mW at most | 48.3 mW | 52.2 mW | release 1.1, 1.2 candidate |
| clock network power on the workload | 12 mW at most (1.2 plan) | 8.5 mW | 8.91 mW | release 1.1, 1.2 candidate |
| input-to-DAC latency | 13 cycles at most | 12 cycles | 12 cycles | bench workload, transmit |
| sample rate | 1 sample a cycle | 1.000 | 1.000 | bench workload |
| update cycles at two lanes | 62,670 at most | 59,971 | 59,971 | bench workload |
| transmit path and tables bit-exact against the model | exact | exact on every case | exact on every case | bench, all twelve runs |
| setup, slow corner, 5% OCV, both modes | no violation | +0.061 ns | +0.112 ns | release 1.1, 1.2 candidate |
| output timing | no violation | passed | passed | release 1.1, 1.2 candidate |
| hold at slow, typical and fast | no violation | +0.034 ns (fast) | +0.032 ns (fast) | release 1.1, 1.2 candidate |
| register-file path group with its read arc, no exception | own group | +0.512 ns | +0.546 ns (read arc +1.526 ns) | release 1.1, 1.2 candidate, make checks |
| core_clk spread over the registers at slow | 0.5 ns at most (1.2 plan) | 0.99 ns | 0.626 ns | release 1.1, 1.2 candidate, make checks |
| cells as placed | about 34,000, at most 68,000 | 47,438 | 46,130 | release 1.1, 1.2 candidate |
| die area | 2,500,000 um2 at most | 2,491,142 um2 | 2,491,142 um2 | release 1.1, 1.2 candidate |
| starting utilization | 52% +-1 | 51.95% | 51.81% | floorplan check |
| aspect | about 2:1, long edge south | 2.07:1 | 2.07:1 | floorplan check |
| pins | all on the south edge, planned order | passed | passed | floorplan check, LEF check |
| signal layers | Metal1 to Metal5, nothing on TopMetal2 | passed | passed | routing, TopMetal2 check |
| static IR drop | 3% per rail | 0.073% | 0.06% (0.72 mV) | release 1.1, 1.2 candidate |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | passed | passed | release 1.1, 1.2 candidate |
| routing | no marker | 0 | 0 | release 1.1, 1.2 candidate |
| DRC | clean | passed (no density rules; SRAMs as black boxes) | passed (as 1.1) | release 1.1, 1.2 candidate |
| LVS | clean | passed (SRAMs as black boxes) | passed (as 1.1) | release 1.1, 1.2 candidate |
| layout against RTL | equal | passed | passed | release 1.1, 1.2 candidate |
| coverage | 90% of lines and branches | 99.6% and 98.5% | 99.6% and 98.7% | release 1.1, 1.2 candidate |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | 28 of 30 and 16 of 20 | release 1.1, 1.2 candidate |
| scan chains balanced within 10% | 10% | 554 to 555 flops, shift passed | 568 to 569 flops, shift passed | release 1.1, 1.2 candidate, make checks |
| hand-off views | LEF pins and model timing agree with the layout | passed (6 ps) | passed (8.1 ps), with OCV and output hold | release 1.1, 1.2 candidate, make checks |

The lane count is 2, chosen from trial synthesis (runs/trial_synthesis.rst): 41,095 cells against 62,182 at four
lanes. The update goal is stated at two lanes.

## Open items

Release 1.1 misses no target. The 1.2 candidate misses these, and signoff/pending lists the first:

- Gate-level simulation at 8.0 ns. The both_resets run of the locked testbench fails on both netlists with random
  initial values (three DAC codes after the core-then-fabric and fabric-then-core reset sequences), and on the
  RTL under Verilator's random initialization at 8.0 ns. It passes at 8.695 ns and with zero initial values, and
  the 1.1 netlists fail it at 8.0 ns too. With the SRAM model's arrays starting at zero the RTL passes, so the
  transmit path reads table words that no update wrote after those reset sequences. The cause in the page or
  valid state is not yet found.
- The core_clk spread at slow is 0.626 ns in the clock report, against the plan's 0.5 ns (1.1: 0.99 ns). The
  trunk buffers at the clock gates brought the tree builder's delay buffers from 47 to 13 and the tree-stage
  hold buffers from 394 to 277, and the clock network takes 8.91 mW at 8.0 ns (at most 12 mW). In the trials of the
  tree stage the late end was core_ctrl registers at the west end, which the H-tree reaches last.
- Detailed routing still moves setup by 0.4 to 1.5 ns on the ten worst paths from the global route's estimate,
  against the plan's 0.15 ns. Global route read +0.15 ns and ECO round 0 -0.994 ns. The worst are the B_WEN net
  to the three tables and the access handshake's response words, long nets that extract far above their
  estimate and that the per-layer values cannot represent (runs/speed_grade.rst). One ECO round of 246 changed
  nets repairs it.

What the runs leave unchecked:

- DRC density rules were not run, and the SRAMs are the kit's black boxes in DRC and LVS. Figures that depend on
  the SRAMs rest on the kit's Liberty and LEF views.
- Six mutants survive sign-off's draw on the 1.2 RTL (seven on 1.1), each with its reason in
  doc/verification.rst.
- The 1.2 candidate's typical-corner Liberty model and chip SDC were not written, because `make views` was not
  run after the failed sign-off. The slow and fast models were written and checked by `make checks`.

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
writes runs/signoff.csv. In the 1.2 candidate run it took about 86 minutes with eight threads, 56 of them in the flow,
and it runs outside CI. Each stage saves a database under build/flow and is rebuilt when the content of its inputs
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
