dpd_top interface
=================

This document gives what is seen at the ports and in the registers of dpd_top, fully enough to verify the block
from. The arithmetic behind the transmit path and the update is in the dpd_top specification.

Release 1.1 adds clock gates inside the adaptation engine and changes nothing that is visible at the ports or in
the registers, the update's cycle count included.

Release 1.2 runs core_clk at 125 MHz (8.0 ns) instead of 115 MHz, and only the clock period changes. The ports,
the registers, the wait states, the transmit latency of 12 cycles, the update's duration in core cycles and every
other cycle behaviour below are those of 1.1. What is counted in core cycles therefore takes less time. The
register file now decodes its read address before the address register, and its read and write timing in cycles
stays as stated under Register file.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - core clock, 125 MHz (25 MHz shift clock in shift mode)
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - hclk
     - in
     - 1
     -
     - fabric clock, 100 MHz, asynchronous to core_clk (25 MHz shift clock in shift mode)
   * - hresetn
     - in
     - 1
     - hclk
     - fabric reset, active low, released in step with hclk
   * - sample_valid, sample_data
     - in
     - 1, 16
     - core_clk
     - modulator samples, Q1.15
   * - dac_valid, dac_code
     - out
     - 1, 12
     - core_clk
     - DAC code, unsigned, from a register at the pins; holds the last valid code while dac_valid is low
   * - adc_valid, adc_data
     - in
     - 1, 12
     - core_clk
     - photodiode ADC samples, unsigned
   * - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata, ahb_hready
     - in
     - 1, 14, 2, 1, 3, 3, 4, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hrdata, ahb_hresp, ahb_irq
     - out
     - 1, 32, 1, 1
     - hclk
     - AHB-Lite slave outputs and the interrupt (level, high)
   * - scan_en, scan_mode
     - in
     - 1 each
     - static in each mode
     - scan shift enable (also the test enable of every clock gate); test mode (bypasses the reset synchronizers)
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - shift clock
     - scan chains 0 to 7; chain 7 is on hclk, chains 0 to 6 on core_clk

In functional mode scan_en and scan_mode are held low. scan_out is driven low by the RTL; the scan chains are
stitched after synthesis.

Either clock may run at any frequency up to its nominal one. The cycle figures of the crossings, the table window
and the update hold at the nominal clocks.

AHB-Lite slave
--------------

The slave decodes ahb_haddr[13:0] as a byte address and supports 32-bit accesses only (ahb_hsize = 2). A transfer
of another size, or to an address that is not listed, gets an ERROR response. ahb_hburst and ahb_hprot are not
used: bursts are taken as single transfers. Writes take the data in the data phase, as the protocol says.

Every ahb_* output is driven from a flop with only a port buffer after it. Register writes complete with no wait
state. A register read inserts exactly one wait state, in which the selected register is loaded into the read-data
flops. Accesses to the command register and to core resources (the status snapshot, the clip counters and the
table window) insert wait states until the core has answered, and a read takes its data from the core's answer in
the same cycle as ahb_hreadyout rises. An ERROR response takes two cycles, the first with ahb_hreadyout low, as the
protocol requires.

Bits outside the fields read as zero and are ignored on write, so a COMMAND write with bits 7:0 clear is a write
of zero.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x44504401
     - identification
   * - 0x004
     - CONFIG
     - RW
     - 0x00000001
     - bit 0 bypass, bit 1 auto_swap, bit 2 use_held. An update takes use_held when it starts and auto_swap
       when tabulate ends.
   * - 0x008
     - GAIN
     - RW
     - 0x00004000
     - transmit gain, Q2.14 signed, bits 15:0
   * - 0x00C
     - BIAS
     - RW
     - 0x00000000
     - transmit bias, Q1.15 signed, bits 15:0
   * - 0x010
     - CLIP_LO
     - RW
     - 0x00008000
     - low clip level, Q1.15 signed, bits 15:0
   * - 0x014
     - CLIP_HI
     - RW
     - 0x00007FFF
     - high clip level, Q1.15 signed, bits 15:0
   * - 0x018
     - ADC_OFFSET
     - RW
     - 0x00000000
     - ADC offset, bits 11:0 unsigned
   * - 0x01C
     - ADC_GAIN
     - RW
     - 0x00004000
     - ADC gain, Q2.14 signed, bits 15:0
   * - 0x020
     - DIAG_LOAD
     - RW
     - 0x00000040
     - diagonal load, Q1.16 unsigned, bits 15:0
   * - 0x024
     - COMMAND
     - WO
     - 
     - one command a bit, see below; reads as zero
   * - 0x028
     - STATUS
     - RO, wait states
     - 
     - snapshot of the core status, see below
   * - 0x02C
     - CLIP_LO_COUNT
     - RO, wait states
     - 0
     - low clip events, 32 bits, saturating
   * - 0x030
     - CLIP_HI_COUNT
     - RO, wait states
     - 0
     - high clip events, 32 bits, saturating
   * - 0x034
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 update done, bit 1 update error
   * - 0x038
     - IRQ_ENABLE
     - RW
     - 0
     - enables for the bits of IRQ_STATUS
   * - 0x2000 to 0x27FC
     - TABLE0
     - RW, wait states
     -
     - table of tap 0, word w at offset 4w; bit 8 of w is the page
   * - 0x2800 to 0x2FFC
     - TABLE1
     - RW, wait states
     -
     - table of tap 1
   * - 0x3000 to 0x37FC
     - TABLE2
     - RW, wait states
     -
     - table of tap 2

ahb_irq is registered and is high from the cycle after ``IRQ_STATUS & IRQ_ENABLE`` becomes nonzero until the
cycle after it becomes zero. Update done is set when the new page is in effect at stage 5 (with auto_swap), or
when the engine ends a successful update (without it). Update error is set each
time the engine's error status changes from none to pivot or abort, which includes an aborted capture. Both events
cross to hclk through a four-phase handshake. An event sets its bit even in the cycle in which a write of 1 clears
it.

Writes to ID are ignored with OKAY and no wait state. Outside a core reset, so are writes to STATUS and the
counters, and a read of COMMAND returns zero with one wait state, like any register read. A misaligned address gets ERROR. Writes to the configuration registers
(CONFIG to DIAG_LOAD) change only the hclk-side copies. They reach the core with the apply command.

Commands
~~~~~~~~

A write to COMMAND with one or more bits set runs those commands in one crossing to the core. The write holds
ahb_hreadyout low until the core has acted on the commands and the handshake has ended, so commands take effect in
the order in which they are written and the next transfer sees their result. Outside a core reset, a write of zero
completes with one wait state and no crossing. Commands of one write run in three steps: apply, clear and abort first, then
set_valid0, set_valid1, swap and trigger (after the engine has gone idle from an abort), then start. So set_valid1
with swap in one write selects page 1, trigger with start refuses the start, and abort with start begins a new
update.

Start, trigger and abort are registered in the core before they reach the engine, so the engine acts on each one
core cycle after its step. The write still completes only after the engine has acted, and an accepted start or
trigger counts as busy from its step on. An abort that reaches the engine in the last cycle of an update comes too
late: the update ends normally and the abort is ignored, as it is when the engine is idle. An abort while only the
page swap is pending (busy set, phase 0) is ignored, and the update ends normally.

.. list-table:: COMMAND bits
   :header-rows: 1

   * - bit
     - command
     - effect in the core
   * - 0
     - apply
     - copies the configuration registers into the core shadows, all in one cycle
   * - 1
     - clear
     - sets both clip counters to zero
   * - 2
     - abort
     - ends a running update or capture with the abort error; ignored when idle
   * - 3
     - set_valid0
     - marks page 0 valid, unless an update is writing it
   * - 4
     - set_valid1
     - marks page 1 valid, unless an update is writing it
   * - 5
     - swap
     - makes the other page active; refused while busy
   * - 6
     - trigger
     - starts a capture alone; refused while busy
   * - 7
     - start
     - starts an update; refused while busy

The apply command copies the configuration into an hclk-side bank that stays frozen until the handshake ends. The
core loads its shadows from that bank in step with the pipeline: gain, the ADC settings, the diagonal load,
use_held and auto_swap in apply cycle A, the bias and clip levels in cycle A + 2, and bypass in cycle A + 3. The
sample that meets the new gain at stage 2 therefore meets the new bias and clip levels at stage 4 and the new
bypass bit at stage 5, and every sample sees either the whole old or the whole new configuration. Every core cycle
is a sample boundary, whether it holds a valid sample or not. An update adds the diagonal load in effect when its
normalize starts, to all nine diagonal entries.

A refused command sets a sticky flag in STATUS (bits 14 to 12). The flags clear on a STATUS read.

Update duration
~~~~~~~~~~~~~~~

An update runs for a fixed number of core cycles that depends on the lane count alone. It does not depend on the
data or on the delay found. The duration is counted from the completion of the COMMAND write that starts the
update to the first hclk edge that samples ahb_irq high, with the done interrupt enabled. The capture takes its
first pair in the first cycle in which dac_valid and adc_valid are both high. If that cycle comes after the write
has completed, as when the samples begin with the update, the duration is counted from that cycle instead, and the
first pair then names the core clock edge after which it stands at the pins. When pairs are already flowing, the
first pair is the one at the pins 7 to 9 core cycles before the write completes. After a restart the duration
counts from the first pair of the capture that completes.

.. list-table::
   :header-rows: 1

   * - lanes
     - with a capture
     - from a held capture (use_held)
   * - 2
     - 59,960 to 59,973 core cycles
     - 58,929 to 58,937 core cycles
   * - 3
     - 40,966 to 40,979 core cycles
     - 39,935 to 39,944 core cycles
   * - 4
     - 31,373 to 31,386 core cycles
     - 30,341 to 30,350 core cycles
   * - 5
     - 25,617 to 25,631 core cycles
     - 24,587 to 24,595 core cycles
   * - 6
     - 21,785 to 21,798 core cycles
     - 20,754 to 20,762 core cycles

The ranges hold with core_clk at 8.0 ns and, at four lanes, at 8.695 ns, with auto_swap set or clear. They contain
the spread of the command and interrupt crossings, widened by two core cycles on each side. An update from a held
capture has no capture phase and counts from the completion of the write alone.

The engine ends the update in the cycle after the edge 59,962 cycles after the first pair at two lanes (capture
1,028, align 30,734, accumulate 25,964, normalize 114, solve 559, tabulate 1,563) and 31,375 at four lanes
(capture 1,028, align 15,408, accumulate 13,473, normalize 114, solve 559, tabulate 793). With core_clk at 8.0 ns,
ahb_irq is sampled high 7 or 8 core cycles later, and 9 or 10 with auto_swap, which adds the page swap; at
8.695 ns it is one cycle sooner. A gap in the pairs restarts the capture and makes the update longer.

STATUS fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - busy
     - an update or a capture runs, a start or trigger is on its way to the engine, or, with auto_swap, the
       finished update's page swap is pending (from the cycle of done until the new page is in effect)
   * - 3:1
     - phase
     - 0 idle, 1 capture, 2 align, 3 accumulate, 4 normalize, 5 solve, 6 tabulate; 0 also while busy waits for
       the page swap after tabulate
   * - 5:4
     - error
     - result of the last update or capture: 0 none, 1 pivot, 2 abort; cleared when an update or capture starts
   * - 6
     - active_page
     - page used at stage 5
   * - 8:7
     - page_valid
     - valid flags of pages 1 and 0
   * - 9
     - held
     - a complete capture is held
   * - 10
     - restart
     - sticky: a capture restarted after a gap in the valid strobes
   * - 11
     - bypass_active
     - bypass is in effect at stage 5
   * - 12
     - start_refused
     - sticky
   * - 13
     - trigger_refused
     - sticky
   * - 14
     - swap_refused
     - sticky, also set by a swap to a page that is not valid
   * - 21:15
     - delay
     - round-trip delay found by the last align, 2 to 65; 0 until the first align after a core reset
   * - 27:22
     - exponent
     - shared exponent of the last normalize
   * - 31:28
     - reserved
     - zero

The sticky flags (restart, start_refused, trigger_refused, swap_refused) clear when STATUS is read.

Table window
~~~~~~~~~~~~

Table accesses go to port B of the table SRAMs through the core. A read returns the 32-bit word (value in bits
15:0, slope in 31:16). The following accesses get an ERROR response and change nothing:

- a write to the active page,
- any table access while an update or capture is busy,
- any access to a core resource (STATUS, the counters, the table window, COMMAND) while core_rst_n is asserted or
  its release has not yet been seen on the hclk side.

A table access takes about six core cycles and two synchronizer delays in each direction. At the nominal clocks a
write gets 10 to 12 wait states and a read 11 to 14, so the data phase of an access lasts at most 15 hclk cycles.

After hresetn the hclk side of the crossing starts no handshake until its synchronizer has seen the core's
acknowledge low and it has then opened its request hold. The first access to a core resource therefore waits up to
two cycles longer. With its address phase in the first hclk cycle after the release, a table write gets 12 to 14
wait states and a read 13 to 16 (a data phase of at most 17 hclk cycles). An address phase in the second cycle
waits one cycle longer than the figures above, and one in the third cycle or later none. A core reset adds no
wait: the hold opens in the cycle after the hclk side has seen the core running, so the first access that the
slave accepts after a core reset gets the figures above.

Port B of a table is shared between the table writer and the AHB window. The two never meet, because the window
is refused while busy. Port A reads the active page every cycle, and a window write never goes to the active page,
so port A and port B never address the same word in one cycle with one of them writing. A swap command and a window
access are serialized by the AHB order of their transfers.

Register file
-------------

The solver's lane register file has 32 entries of 18 bits, two read ports and one write port per lane. A read
address registered at the end of cycle t gives the data at the end of cycle t + 1, and a write at the end of cycle t
is seen by a read in cycle t + 1. Two lanes never write one entry in the same cycle. If that happened, the highest
lane would win. A testbench assertion in the RTL fails on it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves
   * - core_rst_n
     - 100 ns and 4 hclk periods
     - transmit and ADC pipelines, configuration shadows (to the register reset values), clip counters, page
       valid flags, active page (0), the engine (idle, error none, delay and exponent 0), the core side of every
       crossing
     - the SRAM contents; the core flops that hold snapshots and table read data
   * - hresetn
     - 100 ns and 8 core_clk periods
     - the AHB slave and register bank, the hclk side of every crossing
     - the core and its shadows; the hclk flops that hold a request's address and data

Each reset is asserted asynchronously. core_rst_n is released through a two-stage synchronizer on core_clk;
hresetn is released by the fabric in step with hclk and reaches the AHB slave directly, so the slave accepts a
transfer in the first hclk cycle after the release. Each domain sees the other's reset through a synchronizer.

- core_rst_n alone: the transmit output goes to bypass with dac_valid low (dac_code 0) until samples arrive
  again, and an update in progress is lost with both pages invalid. An open AHB access to a core resource ends
  with an ERROR response, even if the core had already acted on it (a table write may then have been stored). The
  hclk side sees the core reset two to three hclk cycles late, so an access started in that window waits and then
  gets ERROR. Configuration registers on the hclk side keep their values; they reach the core again with the next
  apply.
- hresetn alone: the core keeps running with its shadows. An open handshake is completed or dropped by the core
  side without effect on the transmit path; a table write whose request had reached the core is completed. After
  hresetn alone the hclk side takes the core as running, so a core access in the first cycle is served, with the
  longer wait given under Table window.
- Both together: every register takes its reset value.

While core_rst_n is asserted, or until its release has been seen on the hclk side, the slave answers every access
to a core resource with ERROR. While the core reset is seen, every access to COMMAND, STATUS and the counters gets
ERROR, reads, writes of zero and ignored writes included. Register accesses on the hclk side are answered
normally.

Every flop that a reset clears, the transmit pipeline's included, is cleared asynchronously. A reset needs its
length for what the other clock domain must see or finish before the release, and its minimum is the longer of
100 ns and a count of the other clock's periods. At the nominal clocks 100 ns is the longer of the two.

- core_rst_n must last until the hclk side has seen it and dropped an open request, because the core takes a
  request that is still raised after its release as a new one. This takes at most four hclk periods: two
  synchronizer stages, one more for a first sample that resolves late, and the cycle of the abort. The hclk side of
  the event crossing drops its acknowledge in the same time. The two core_clk cycles of the core's own release
  are margin.
- hresetn must last until the core has finished a request that it accepted, because the hclk side opens its hold
  for a new request as soon as it sees the core's acknowledge low. The core can accept a request up to two core
  cycles after hresetn is asserted and answers a command with an abort five cycles later, and the acknowledge
  falls in the cycle after that, which makes eight core_clk periods. The core sees hresetn through its own
  synchronizer well within them.

In scan mode (scan_mode high) both reset synchronizers are bypassed, so the tester controls both resets directly.
