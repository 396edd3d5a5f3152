dpd_top verification
====================

The testbench dpd_tb checks dpd_top at its ports against the dpd_top specification and the dpd_top interface. It
was written from those two documents and does not look inside the design. Expected DAC codes and table words come
from the reference model's cases in tests/cases. The bench also carries its own reading of the transmit arithmetic,
and at the start of the workload and transmit runs the two agree on every code of the case before any is used.

Testbench
---------

- core_clk runs at the period given by ``+period_ns`` (8.0 ns in sign-off's runs). hclk runs at 10.0 ns and
  starts at a phase that depends on the seed and never puts an hclk edge on a core_clk edge. ``+seed=N`` also
  changes every random choice. Without it the seed follows from the run's name.
- Both resets are asserted at time zero. core_rst_n is released asynchronously, and hresetn in step with hclk. The
  runs that test resets hold them for the minimum length of 100 ns.
- The AHB-Lite master issues pipelined sequences, so the address phase of one transfer waits in the data phase of
  the one before. On every transfer of every run it checks the response, the two-cycle shape of an ERROR, and that
  the slave is ready with OKAY when no transfer is open. An OKAY read of a register that the slave answers itself
  (ID, CONFIG to DIAG_LOAD, COMMAND, IRQ_STATUS and IRQ_ENABLE) must take exactly one wait state.
- The photodiode loop drives adc_data in core cycle t with the case's LED curve applied to dac_code in cycle t - D,
  and adc_valid with dac_valid of that cycle.
- Every sample that enters is followed to the DAC. Its latency must be exactly 12 cycles, and its code must match
  the state in effect (configuration, active page, valid flags). A command opens a window in which the old or the
  new state is accepted. The switch happens once, and every sample sent after the command has completed on AHB
  must use the new state. A dac_valid with no sample outstanding fails, as does a sample that never comes out.
- Taps 1 and 2 take the two earlier samples as the delay line holds them, each clipped under the state that
  applied to it. Where a code fits more than one state of a command's window and those states clip the sample
  differently, the bench holds each clipped value with its state. The next code is tried with every pair of held
  values whose states come in order, and the values that fit no code are dropped, so a later output settles the
  earlier one. The true pair is always among those tried, so an ambiguous sample is still checked and never fails
  falsely. A core reset clears the held values. A case's vector file stands in for the model only where the held
  values equal what the case configuration makes of the case samples before it.
- The bench's ramp tables give tap 0 a ramp over the indices that a run's clip levels reach, and taps 1 and 2 a
  fixed pattern over the whole page, within -492 to 452 and never zero. Neighbouring words differ by at least 168
  in the term at every fraction, so a wrong word moves the DAC code. No run reads a word that it did not write.
- Each run has a watchdog, and every wait for the design has its own limit. An update, and every wait for an
  update phase, may take up to 80,000 core cycles. That covers the two-lane update of about 60,000 cycles with
  margin. The limits and reset windows hold for two to six lanes.
- After each update that captures a continuous stream and ends with the done interrupt, the bench counts the core
  cycles from the first cycle after the start command with dac_valid and adc_valid both high to the rise of
  ahb_irq. Its streams begin after the command, so this is the duration defined in the dpd_top interface, section
  Update duration. The count must fall in the range of the lane count that the bench finds (see below), or the run
  fails with the count. A fault that only lengthens or shortens the update is caught in this way. The workload,
  commands, core_reset, delays and pivot runs make the check. The updates from a held capture, the one with
  capture gaps and the failed one are not checked.

Lane count
~~~~~~~~~~

The bench is not told the lane count. It takes it from the align phase, which runs ceil(64 / lanes) passes of 959
cycles (30,688 cycles at two lanes and 15,344 at four). The runs that check the duration poll STATUS through the
update, no more than about 35 hclk cycles apart. When polls no more than 200 core cycles apart bracket both the
start and the end of align, the time from the first poll that shows align to the first that shows accumulate is its
length. The lane count is the one whose align length lies within 5% of it, and a length that fits no count from two
to six fails the run. An update whose align the polls do not bracket takes the count of an earlier update of the
run, or two when there is none. Every update of a run must give the same count.

Release of the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

In one reset of the core_reset run, core_rst_n is released between core_clk edges R and R + 1, 30% to 70% of a
period after edge R, while sample_valid is high in every cycle before and after the release. The first stage of
the synchronizer takes the release at edge R + 1, and the second releases the core at edge R + 2. The sample
register therefore first loads at edge R + 3, with the sample presented after edge R + 2, and the samples
presented before it are lost. With the 12-cycle latency, the first dac_valid must stand at the pins in the cycle
after edge R + 14, and that code must belong to the sample presented after edge R + 2. A synchronizer that
releases one edge early gives the first dac_valid one cycle sooner.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - run
     - what it checks
     - covers
   * - ``+test=workload``
     - Update of case update_d40 while its 66,000 samples stream one per cycle, through the whole update and past
       the switch. Every DAC code against the bypass codes until a single switch to the new tables at the end of
       the update, and against the new-table codes after it. The 768 written words read back, STATUS (delay,
       exponent, error, page, valid flags, bypass), the clip counters after all samples, the update duration, the
       done interrupt and its clear. Prints the figures below.
     - bit-exact update and transmit path, throughput, R9
   * - ``+test=transmit``
     - Both pages loaded over the table window from case transmit, random gaps in sample_valid, an apply that
       leaves bypass, eight swaps between samples and a return to bypass. Codes against the model's codes for
       bypass, page 0 and page 1. Clip counters after 4,000 samples, a counter clear while idle and one in traffic.
     - transmit path, table window
   * - ``+test=apply``
     - 64 applies in traffic, rotating three configurations that differ in every register. Configuration writes
       are placed up to three cycles before the apply, in the address phase that waits through its handshake,
       and up to four cycles after it. Every code must come from the whole old or the whole new configuration,
       and writes that were not applied must never reach the DAC.
     - R3
   * - ``+test=commands``
     - Update of update_d40 with page 1 marked valid beforehand, so that only the busy rule can refuse a swap.
       Start, trigger and swap in each phase as STATUS reports it, with the refused flags set and cleared by the
       next read. set_valid1 ignored while tabulate writes page 1. Tables equal the model's afterwards. A trigger
       while idle, a swap to an invalid page, and an update from a held capture (use_held) that starts at align and
       writes the same tables into page 0. Finally commands combined in one write, with start, trigger and abort
       registered in the core: trigger with start runs the capture and refuses the start, and abort with start ends
       the capture with the error interrupt alone and begins a new update in capture.
     - R4, U1
   * - ``+test=core_reset``
     - core_rst_n alone in traffic, with the timed release described above, in each of the six update phases and
       after a completed update whose result is checked in full. STATUS answers ERROR and CONFIG answers OKAY
       during the reset, and the first access after the release has been seen works. STATUS, counters and DAC at
       their reset state. After an apply with bypass off the DAC stays in bypass until a page is marked valid and
       made active.
     - R5, S4, Resets
   * - ``+test=fabric_reset``
     - hresetn alone in traffic, then a write and a read-back from the first cycle after its release. The hclk
       registers are at reset while the core keeps its state and the DAC its output. hresetn in each hclk cycle of
       a table write (the word holds the old or the new value, its neighbours are unchanged) and of an apply (the
       old or the new configuration as a whole).
     - R2, R6
   * - ``+test=both_resets``
     - From a random state (configuration, table words, pages, interrupt enables, a running capture, traffic),
       both resets together and in six overlapping or back-to-back orders. A write and read-back from the first
       cycle after hresetn, core resources after the core reset, and every register and STATUS field at reset.
     - R2, Resets
   * - ``+test=delays``
     - Updates of update_d2 and update_d65 with a core reset between them. The case's samples are followed by
       bench samples until the update ends, so that the single switch is seen at any update length. Delay found,
       exponent, error code, tables, counters and DAC.
     - R7
   * - ``+test=capture_gap``
     - A one-cycle gap in sample_valid and a three-cycle gap in adc_valid during the capture set the restart flag
       and keep the update in capture. The continuous stream that follows gives the tables of a clean capture.
       With the ADC stopped the update waits in capture until abort, which leaves pages and flags as they were.
       Abort in align keeps both valid flags, and abort in tabulate leaves the page under rewrite invalid.
     - S1, S3
   * - ``+test=errors,ordering``
     - Two runs in one simulation, with both resets between them. Errors: ID and the reset value of every
       register, each read with its one wait state, the width of every field, writes to ID and IRQ_STATUS, a
       transfer with hsel low, 8-bit and 16-bit transfers, unmapped addresses, writes to the active page, table
       accesses while a capture or an update is busy, core resources during a core reset, and a STATUS read left
       open by a core reset. Ordering, with back-to-back transfers: set_valid0, swap and STATUS; two applies with
       writes between them; a write and a read of one register; table writes followed by a swap, and writes to
       both pages right after a swap; a clear followed by both counter reads; an INCR burst of writes and reads.
     - S2, S4, ERROR cases
   * - ``+test=pivot``
     - Update of update_pivot (constant photodiode response, no diagonal load) with bypass set and both pages
       valid: error 1 in STATUS with the case's delay and exponent, the error interrupt alone, busy clear, no
       swap, both valid flags kept, tabulate never reported, and page 1 unchanged. Then core_rst_n alone at
       100 ns and an update of update_dim (weak optical path, saturation both ways) with its 768 words read back
       and the new tables at the DAC. The case's 3,000 samples stream first, and sample_valid then stays low until
       the update ends.
     - pivot error, saturation, nothing kept over a core reset
   * - ``+test=autoswap_end``
     - A held capture of update_d40, a table that gives code 0 in both pages, and auto_swap with use_held, so that
       every update rewrites page 1 while page 0 is active. A first update, with samples throughout, measures where
       the engine ends, taken as two cycles after the first sample that meets page 1 was sent, and is checked in
       full. In each of 39 further updates one access arrives in a chosen core cycle, from 6 cycles before to 6
       after the engine ends: a start, a STATUS read or a window write to page 1, each at all 13 offsets. A start
       must be refused until page 1 is in effect and taken from then on, and a STATUS read that shows busy clear
       must show page 1 active and valid. The offsets with a refused start or a busy read must all come before those
       without, and both must occur. Every window write must get ERROR. Each update must give one done interrupt and
       switch the DAC to page 1 at the measured cycle. An accepted start runs a second update, which an abort ends
       in align.
     - U3

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - figure
     - run
     - meaning
   * - latency_cycles
     - workload, transmit
     - core cycles from a sample at sample_data to its code at dac_code, the largest seen (every sample must take
       exactly 12)
   * - samples_per_cycle
     - workload
     - DAC codes per core cycle from the first to the last code of the 66,000-sample stream
   * - update_cycles
     - workload
     - core cycles from the first cycle after the start command with dac_valid and adc_valid both high to the
       done interrupt seen on hclk, the update duration of the dpd_top interface. It includes the synchronization
       of the interrupt.

Results
-------

We ran sign-off's design and bench checks on the RTL, which has two lanes, with the bench of commit 99b0a2e
(``signoff run signoff/dpd_top.toml --only design,bench,coverage,mutants``). All twelve entries pass at 8.0 ns.
Run one after another in ``make check-bench-variants``, they also pass at 8.695 ns and take 27.9 s together at
8.0 ns on a shared machine. autoswap_end alone takes 18.3 s of that, because it runs 40 updates. The bench before
that commit took 26.7 s on the same machine. With the earlier bench every entry also passed with seeds 1 to 11.

.. list-table::
   :header-rows: 1

   * - run
     - s
     - run
     - s
   * - workload
     - 0.68
     - both_resets
     - 0.53
   * - transmit
     - 0.25
     - delays
     - 1.26
   * - apply
     - 0.16
     - capture_gap
     - 1.22
   * - commands
     - 1.42
     - errors,ordering
     - 0.16
   * - core_reset
     - 2.58
     - pivot
     - 1.21
   * - fabric_reset
     - 0.16
     - autoswap_end
     - 18.28

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - goal
   * - latency_cycles
     - 12
     - 13 or fewer
   * - samples_per_cycle
     - 1.000
     - 1.0 or more
   * - update_cycles
     - 59,971
     - dpd_top specification, section Update cycle count

We also built the bench against copies of the RTL at three to six lanes. Every entry passes there, without a seed
and with seeds 1 and 2. Every checked update found its lane count from align and fell in that count's range.

.. list-table::
   :header-rows: 1

   * - lanes
     - align as polled (cycles)
     - update duration (cycles)
   * - 2
     - 30,713 to 30,752
     - 59,970 to 59,971
   * - 3
     - 21,127 to 21,166
     - 40,976 to 40,977
   * - 4
     - 15,375 to 15,414
     - 31,383 to 31,384
   * - 5
     - 12,500 to 12,539
     - 25,628 to 25,629
   * - 6
     - 10,613 to 10,622
     - 21,795 to 21,796

The four-lane derivative dpd_top_4lane is the RTL at LANES = 4 with the same locked bench. Sign-off's design and
bench checks on it (``signoff run signoff/dpd_top_4lane.toml --only lock,design,bench``, commit e43819e, and in
every CI run) pass all twelve runs at 8.695 ns with updates of 31,383 to 31,384 cycles and a latency of 12, as the
four-lane row above. Its coverage and mutants run in ``make signoff`` (runs, four-lane derivative).

The timed release of core_rst_n gives the first dac_valid exactly 14 cycles after edge R, as expected.

In autoswap_end a start is refused at offsets -6 to 0 and taken from +1 on. A STATUS read shows busy from -6 to +2
and page 1 active from +3 on, and the window write gets ERROR at all 13 offsets. Every seed gives the same pattern.
On the RTL of the freeze, which lacks the fix of design review U3, the run fails. The start at offset -2 is taken
while page 0 is still active, so the finished update never reaches the DAC and its done interrupt is lost. At
offset 0 a STATUS read shows busy clear with page 0 active, and the window write to page 1 gets OKAY. Its local
register reads also take no wait state, which the wait-state check reports.

Sign-off's mutant draw on the 1.2 RTL catches 28 of 30 and 16 of 20 and leaves six survivors, all of them also
among 1.1's below. The bench of commit 99b0a2e gives the same scores and survivors, with coverage at 99.6% of
lines and 98.7% of branches as before. The survivors are bit 16 of the clip counter's compare, lane 1's
result-valid flag without reset, the first stage of the acknowledge synchronizer without reset, the constant bit
of the Horner point lane counter, lane 0's address compare for register-file entry 12, and the gram enable held
high. The one mutant drawn on the new read decode of the register file was caught. Lane 0's term for entry 24 was
not drawn again.

At four lanes (dpd_top_4lane, ``signoff run signoff/dpd_top_4lane.toml --only coverage,mutants``, commit
f42e5d7, and again in its first full pass) the bench covers 99.6% of lines and 98.5% of branches, and sign-off's
draw catches 29 of 30 mutants and 18 of 20 in control logic, with one and three more proved to change no output.
The three survivors are among 1.1's below: bit 16 of the clip counter's compare, the first stage of the
acknowledge synchronizer without reset, and the gram enable held high by the accumulate write term.

Sign-off's mutant draw on the 1.1 RTL leaves seven survivors. It catches 27 of 30 mutants over all modules and 16
of 20 in control logic, and four more were proved to change no output. No run catches the survivors, and we found
no way for them to reach the ports within a simulation's length:

- the result-valid flag of lane 1 without reset. A stale result can land only in the capture phase of the next
  update, and the update writes every register and gram entry before it reads it.
- the gram enable held high by the accumulate write term. No table word, STATUS field or timing differs in any
  run, so only the power changes.
- the first stage of the acknowledge synchronizer without reset. It takes the source's value at the first edge,
  before any handshake can start.
- bit 16 of the clip counter's saturation compare stuck at 1. The counter would stop at 2**32 - 2**16 - 1 events
  instead of 2**32 - 1, which no run reaches (see Limits).
- a constant bit of the Horner point lane counter inverted, so that one generator's steps all go to lane 0. Both
  lanes compute the same step, so the table words do not change, and the update duration stays within the range
  that the bench allows.
- lane 0's term of the write decode of register-file entry 24 stuck at 0, and the address compare of lane 0 for
  entry 12 stuck at 0 (1.1's entry gates). At two lanes the sequencer gives each register-file word a fixed lane.
  A probe of the writes over all twelve runs shows that lane 0 never writes entries 4, 10, 12, 14, 22, 24 and 26,
  and lane 1 never writes entries 1, 7, 9, 15, 17, 19, 29 and 31, so these decode terms are dead at LANES = 2 and
  no run of the testbench can reach them.

Of 1.0's nine survivors, four are not among 1.1's. The draw follows each expression's text, and the 1.1 RTL
changed the divider and the engine's gate, so the divider's bad and rounding flags without reset and the engine's
gate enable held high were not drawn. Bit 3 of the solve's term counter was drawn again and is now proved to
change no output.

A settle count of 11 instead of 9 after the scale steps only lengthens the update, by 16 cycles. The check of the
update duration catches it. The workload, commands, core_reset, delays and pivot runs fail with 59,986 or 59,987
cycles, above the two-lane range.

Unit benches
------------

Two unit benches check what the top-level bench cannot reach. ``make unit-tests`` runs both, and CI runs it.

- tests/unit/cdc_tb.sv (tests/unit/run_cdc.sh, Icarus) runs three handshakes through cdc_handshake, with
  source and destination clocks of 10.0 and 8.0 ns, and checks each response. It then asserts the source reset in
  mid-handshake with skew: request_flag and releasing are cleared 0.1 ns before a source clock edge, as if the
  reset reached them first, and the reset reaches the other flops 0.1 ns after the edge. destination_data must
  not change while the destination sees the request, and must still hold the request four source cycles later.
  A static timing run does not time the assertion of a reset and a zero-delay simulation cannot show the skew, so
  this bench stands for both.

  Two more tests assert the destination reset around the destination's answer (design review X3), with the
  reset reaching the acknowledge flag first and the peer synchronizer's input 0, 0.5, 2.0 or 8.695 ns later (the
  derivative's crossing budget); each run moves the source clock 0.1 ns against the destination's, and 100 runs
  step their relative phase five times over. answer_reset answers 0xEE in the destination cycle in which the
  reset arrives, as an answer that the reset may have corrupted, and clears the acknowledge flag 0.05, 0.5 or
  2.0 ns after the edge: the source must abort and never complete with 0xEE. reset_after_answer answers 0xA5 and
  asserts the reset 0.3 to 30 ns later, clearing the acknowledge flag first: the held response must stay 0xA5,
  and a completed handshake must carry it. Each run must end in done or abort, and a normal handshake follows
  each test. Metastability is not modelled: a first synchronizer stage that resolves within its cycle acts as
  one of the simulated samples.

  At commit 6225886, which added them, answer_reset ran 1,200 answers, the source took the response in 74 and all
  1,200 aborted; reset_after_answer ran 400, the source took the response in 321 and 302 aborted (in the rest the
  reset came after the handshake had ended). The same counts came again after the two tests' answer and reset steps
became shared tasks (6882fbd). Run on a bad input, with the reset reaching the peer synchronizer
  10.5 ns after the flag (``vvp ... +test=answer_reset +peer_skew=10.5``, more than one hclk period and so beyond
  the crossing budget), answer_reset failed: 33 of 300 accesses completed with 0xEE.
- tests/unit/engine_tb.sv (tests/unit/run_engine.sh, Verilator) runs the adaptation engine alone at LANES 2 to 6
  on cases from the reference model and checks every table word. The load_change test starts an update with a
  diagonal load of 5,982, applies 0x40 in accumulate and 5,982 again 60 cycles into normalize, and expects the
  tables of 0x40.

tests/unit/interface_tb.sv (``make interface-figures``, tests/unit/run_interface.sh) measures the interface's cycle
figures at the ports of dpd_top at LANES 2 to 6, with core_clk at 8.0 and 8.695 ns, auto_swap clear and set, and
twelve hclk phases, three runs each. On the RTL of commit 5f5b465, which no later commit changes, it gave the ranges that the interface states under Update
duration and Table window. The table's ranges with a capture hold at 8.0 ns. At 8.695 ns the two-, three- and
six-lane updates read one cycle below them (59,959, 40,965 and 21,784), and the four-lane update stays inside
(31,373 to 31,377).

Both benches were run on the RTL before the mends of design review X1 and X2 (commit 5f5b465's parent with the
benches of 5f5b465). The skewed reset changed destination_data from 0xA5 to 0x00 in mid-handshake, and
load_change got 768 of 768 table words wrong at LANES 2 and 4. At commit 5f5b465 every test passes, with the
engine's update cycles unchanged.

Limits
------

- No run lands an abort in the last cycle of an update, where the interface says the update ends normally and the
  abort is ignored. That case rests on reading the RTL: the engine takes abort only while its phase is not idle.
- With one AHB-Lite master the data phase of the apply covers its whole handshake, so no configuration write can
  complete inside it. The apply run places writes in the address phase that waits through the handshake and in
  the cycles around it, and moves the apply against core_clk with random delays.
- The clip counters are not driven to their maximum of 2**32 - 1 events.
- Every stream of the bench begins after the start command, so no run counts the update duration from the
  completion of the write with traffic already running. That end of the ranges was measured with ten seeds at
  each lane count, with the stream and the photodiode loop running before the command.
- autoswap_end needs one update for each access kind and offset. Two core accesses in a row arrive 14 to 17 core
  cycles apart, because each waits for the four-phase handshake of the one before, and the window is only 13 cycles
  long. Its 40 updates make it the longest run, on the RTL and in the gate-level runs of sign-off.
- Scan mode is not simulated by this bench. The scan shift simulation of the project pushes a pattern through all
  eight chains of the final netlist with hclk a quarter period ahead of core_clk. In that order chain 7 loses a bit
  where it passes from hclk to core_clk without a latch that holds through the high phase of hclk, which a copy of
  the netlist with a positive latch in its place showed. The chain trace also checks the latch's gate.
- The sign-off comparison of the layout with the RTL leaves 15 points undecided: bits of the lanes' numbers that
  synthesis recoded in the sequencer and one bit of the normalizer's scaled value. Such points rest on random runs
  of the netlist, which never start the adaptation engine and so never clock them. They are exercised only by the
  gate-level runs of this bench in sign-off, which start it.
- The RTL is run at two lanes. Builds at three to six lanes were run only to measure the update duration and to
  repeat the runs.
- The delay line after an apply is covered by the held values of the earlier samples (Testbench, above) and by
  the ramp pages, whose taps 1 and 2 are written in full. Three runs show that the check reaches it.
  ``make check-bench-variants`` (scripts/bench_variants.sh) runs all twelve entries at 8.0 and 8.695 ns on the
  RTL and on two copies that the script makes of it. In the first copy, taps 1 and 2 take the two earlier raw
  samples clipped again by two more front ends with the configuration of the current sample. In the second, the
  delay line is cleared when the clip levels of an apply load. ``make check-table-trace`` runs both_resets at
  8.0 ns with seeds 1 to 3 from random register and SRAM contents and lists every table read of a word that no
  write reached. The gate-level runs of sign-off cover the same case from random starts.
- scripts/table_trace.sh starts every register and SRAM word at a random value in Verilator. There the RTL's
  asynchronous resets act only on an edge. When the reset synchronizer's output starts low, it never falls, and
  the registers behind the engine's clock gates, which see no clock edge during the power-up reset, keep their
  start values. A table writer that starts with its finished flag set ends tabulate after one cycle, for
  example. The workload, commands, delays, capture_gap and autoswap_end runs then fail in about a third of the
  seeds, from the first update on. The kit's flip-flops clear on the level of RESET_B, so the netlists and the
  silicon are not affected, and the gate-level runs of sign-off pass from random starts. Only both_resets, which
  asserts the core reset again with the clocks running, is meaningful under the script.
