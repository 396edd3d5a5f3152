dpd_top verification
====================

The testbench dpd_tb checks dpd_top at its ports against the dpd_top specification and the dpd_top interface. It
was written from those two documents and does not look inside the design. Expected DAC codes and table words come
from the reference model's cases in tests/cases. The bench also carries its own reading of the transmit arithmetic,
and at the start of the workload and transmit runs the two agree on every code of the case before any is used.

Testbench
---------

- core_clk runs at the period given by ``+period_ns`` (8.695 ns). hclk runs at 10.0 ns and starts at a phase that
  depends on the seed and never puts an hclk edge on a core_clk edge. ``+seed=N`` also changes every random
  choice. Without it the seed follows from the run's name.
- Both resets are asserted at time zero. core_rst_n is released asynchronously, and hresetn in step with hclk. The
  runs that test resets hold them for the minimum length of 100 ns.
- The AHB-Lite master issues pipelined sequences, so the address phase of one transfer waits in the data phase of
  the one before. On every transfer of every run it checks the response, the two-cycle shape of an ERROR, and that
  the slave is ready with OKAY when no transfer is open.
- The photodiode loop drives adc_data in core cycle t with the case's LED curve applied to dac_code in cycle t - D,
  and adc_valid with dac_valid of that cycle.
- Every sample that enters is followed to the DAC. Its latency must be exactly 12 cycles, and its code must match
  the state in effect (configuration, active page, valid flags). A command opens a window in which the old or the
  new state is accepted. The switch happens once, and every sample sent after the command has completed on AHB
  must use the new state. A dac_valid with no sample outstanding fails, as does a sample that never comes out.
- Each run has a watchdog, and every wait for the design has its own limit.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - run
     - what it checks
     - covers
   * - ``+test=workload``
     - Update of case update_d40 while one sample per cycle streams. Every DAC code against the bypass codes until
       a single switch to the new tables at the end of the update, and against the new-table codes after it. The
       768 written words read back, STATUS (delay, exponent, error, page, valid flags), the clip counters after
       all samples, the done interrupt and its clear. Prints the figures below.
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
       while idle, a swap to an invalid page, and an update from a held capture (use_held) that starts at align
       and writes the same tables into page 0.
     - R4
   * - ``+test=core_reset``
     - core_rst_n alone in traffic, in each of the six update phases and after a completed update. STATUS answers
       ERROR and CONFIG answers OKAY during the reset, and the first access after the release has been seen works.
       STATUS, counters and DAC at their reset state. After an apply with bypass off the DAC stays in bypass until
       a page is marked valid and made active.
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
     - Updates of update_d2 and update_d65 with a core reset between them. Delay found, exponent, error code,
       tables, counters and DAC.
     - R7
   * - ``+test=capture_gap``
     - A one-cycle gap in sample_valid and a three-cycle gap in adc_valid during the capture set the restart flag
       and keep the update in capture. The continuous stream that follows gives the tables of a clean capture.
       With the ADC stopped the update waits in capture until abort, which leaves pages and flags as they were.
       Abort in align keeps both valid flags, and abort in tabulate leaves the page under rewrite invalid.
     - S1, S3
   * - ``+test=errors``
     - ID and the reset value of every register, the width of every field, writes to ID and IRQ_STATUS, a
       transfer with hsel low, 8-bit and 16-bit transfers, unmapped addresses, writes to the active page, table
       accesses while a capture or an update is busy, core resources during a core reset, and a STATUS read left
       open by a core reset.
     - S4, ERROR cases
   * - ``+test=ordering``
     - Back-to-back transfers: set_valid0, swap and STATUS; two applies with writes between them; a write and a
       read of one register; table writes followed by a swap, and writes to both pages right after a swap; a clear
       followed by both counter reads; an INCR burst of writes and reads.
     - S2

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
     - DAC codes per core cycle from the first to the last code of the 40,000-sample stream
   * - update_cycles
     - workload
     - core cycles from the completion of the start command on AHB to the done interrupt seen on hclk. It includes
       a few cycles of interrupt synchronization, so the update itself is slightly shorter.

Results
-------

All eleven runs take about 3 s together in Verilator on the RTL. We also ran each of them with seeds 1 to 11.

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
     - 31,435
     - 33,600 or fewer

``+test=fabric_reset`` fails with every seed. hresetn a few hclk cycles into an apply leaves the core
with the gain of the new configuration and the bias and clip levels of the old one, and every sample uses that
mix until the next apply. The dpd_top interface requires an open handshake to complete or be dropped without
effect on the transmit path (section Resets), and every sample to see a whole configuration (section Commands).
The core loads its shadows in three steps, one for each stage that uses them, and each step needs the
synchronized request, which the fabric reset drops between the steps. The other ten runs pass on every seed.

Limits
------

- With one AHB-Lite master the data phase of the apply covers its whole handshake, so no configuration write can
  complete inside it. The apply run places writes in the address phase that waits through the handshake and in
  the cycles around it, and moves the apply against core_clk with random delays.
- The clip counters are not driven to their maximum of 2**32 - 1 events.
- No case ends with the pivot error, so that outcome is checked only through the expected error code of each case.
- Scan mode is not simulated, and only the planned four lanes are.
