dpd_top specification
=====================

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver, built on IHP SG13G2 for a core clock of 125 MHz
(8.0 ns). It takes one 16-bit DCO-OFDM sample per core clock (125 MS/s), scales, biases and clips it, and passes it
through a three-tap parallel-Hammerstein predistorter whose tables sit in three two-port SRAMs. The result is a
12-bit unsigned DAC code.
An adaptation engine captures what was sent and what the photodiode saw, fits the inverse of the LED by indirect
learning, and rewrites the idle page of each table. An AHB-Lite slave on the fabric clock controls the block.

The block is one level, implemented flat, with six SRAM macros. Register-level behaviour, the register map and the
reset rules are in dpd_top interface. This document gives the function, the arithmetic
that the reference model and the RTL share bit for bit, the clocking, and the floorplan.

The RTL was frozen after the first full pass through sign-off, at commit f4d5b94. Its last change before the freeze
made the sequencer's second and third issue buses register only the fields of a Horner step that vary, because
synthesis had removed the constant flops of those buses and the sign-off comparison of the layout with the RTL could
not match the registers they fed. Any later RTL change needs a reason from a report, a review or a failing test.

Three changes came after the freeze, each with such a reason (design review U1, U3 and the closure run's output
miss). The core registers the start, trigger and abort pulses before they reach the engine, because the decode of
the access word and the engine's flush fell in one cycle across the table row. STATUS busy covers the cycle of done
when auto_swap is set, because a start taken there was lost. Every AHB output leaves from a flop, so a register read
has one wait state.

Release 1.1 added the clock gates of section Clock gating for its power goal. Release 1.2 raises the core clock
from 115 MHz (8.695 ns) to 125 MHz and changes two things in the RTL. The register file decodes its read address
before the address register (section Timing budgets, Register file), because the read arc of the 1.1 layout missed
setup by 0.162 ns when timed at 8.0 ns (runs, 125 MHz speed grade: path classes). The MAC lanes form their 48-bit
accumulate as a carry-select sum split at bit 24, because with every other 1.2 change in place the carry chain
of 57 cells from product_first to the accumulator read -0.29 ns at the tree stage and -0.91 ns at global route
(the same record). The function and every cycle count stay as they were.

Configurations
--------------

One RTL, one testbench and one flow are built in two configurations. Everything in this document holds for both,
except where a section names the lane count or the period.

.. list-table:: Configurations
   :header-rows: 1

   * - item
     - dpd_top
     - dpd_top_4lane
   * - lanes of the adaptation engine
     - 2 (the default of DPD_LANES)
     - 4 (DPD_LANES = 4 in designs/dpd_top_4lane.json)
   * - core_clk
     - 8.0 ns (125 MHz), setup uncertainty 0.24 ns
     - 8.695 ns (115 MHz), setup uncertainty 0.261 ns
   * - update at the interface
     - 59,971 cycles (bench), at most 62,670
     - 31,383 to 31,384 cycles (bench), at most 33,600
   * - ports, pins, register map, latency, function
     - as this document
     - the same
   * - outline
     - 2,256.96 x 1,103.76 um die, 286 rows
     - frozen with its RTL (sized from the netlist at 52% and 2:1): 2,377.92 x 1,202.04 um die, 312 rows
       (runs, four-lane derivative)
   * - build and sign-off
     - ``make``, build/flow, signoff/dpd_top.toml
     - ``make CONFIG=dpd_top_4lane``, build/flow_4lane, signoff/dpd_top_4lane.toml
   * - stage
     - release 1.3 signed off at 433e2b8 with the RTL before the mends of design review X1 and X2; the mended
       RTL signed off at 941ec2b (the layout of 736c2b1), its release run passed at 6225886 (runs, release 1.4)
     - release 1.3 signed off at 90d1373 with the RTL before the mends, its views' timing check failing at
       hresetn; the mended RTL signed off at 6225886 with a port buffer at hresetn, its views passing (runs,
       release 1.4)

The constraints take the core period from the variable DPD_CORE_PERIOD, which the Makefile and each sign-off mode
set; scan ports and test controls are at 40% of it and the crossings are bounded to one period. The register file
at four lanes has eight read ports and four write-back ports; its read arc and entry-gate enables keep their
structure (section Timing budgets, Register file). The lanes split each align and accumulate pass four ways, so
align takes 16 passes and accumulate 14.

Notation
--------

- ``rhu(v, s)`` is ``(v + 2**(s-1)) >> s`` for ``s > 0`` and ``v`` for ``s = 0``, with an arithmetic shift.
  It rounds half up (towards plus infinity on a tie).
- ``sat(v, n)`` clamps ``v`` to the signed range of ``n`` bits, ``usat(v, n)`` to ``0 .. 2**n - 1``.
- ``clamp(v, lo, hi)`` is ``min(max(v, lo), hi)``.
- ``bitlen(v)`` is the number of bits of a positive integer (``bitlen(1) = 1``).
- Qm.f is a signed fixed-point number with f fraction bits.

Every narrowing of a value is rounded half up and saturated. Every sum below is exact: no accumulator can
overflow with the stated widths.

Transmit path
-------------

The transmit path runs on core_clk and accepts one sample in every cycle in which sample_valid is high. Valid
travels with the data, so dac_valid is sample_valid delayed by exactly 12 cycles. A cycle without a valid sample
does not advance the tap delay line and does not count clip events.

.. list-table:: Transmit pipeline
   :header-rows: 1

   * - stage
     - work
   * - 1
     - sample register at the pins (``x``, Q1.15)
   * - 2
     - ``p = x * gain`` (16 x 16 signed, gain Q2.14)
   * - 3
     - ``s = sat(rhu(p, 14), 16)``
   * - 4
     - ``b = sat(s + bias, 16)``; ``c = clamp(b, clip_lo, clip_hi)`` applied as ``min(max(b, clip_lo), clip_hi)``;
       clip counters
   * - 5
     - index delay line ``c[n], c[n-1], c[n-2]``; table address registers
   * - 6
     - SRAM read on port A
   * - 7
     - read-data register at the SRAM pins
   * - 8
     - ``m = slope * frac`` (16 x 8, frac unsigned)
   * - 9
     - ``t = value + rhu(m, 8)`` (17 bits, signed)
   * - 10
     - ``u = t0 + t1 + t2`` (19 bits, signed)
   * - 11
     - ``code = usat(rhu(u, 3), 12)``
   * - 12
     - DAC register at the pins

Clip events are counted on valid samples only. The low counter counts samples with ``b < clip_lo``; the high
counter counts samples with ``max(b, clip_lo) > clip_hi``. Both counters are 32 bits and stop at their maximum.
When clip_lo is above clip_hi the output is clip_hi.

Table lookup
~~~~~~~~~~~~

Tap k (k = 0, 1, 2) uses ``c[n-k]``, the clipped sample k valid samples back. The delay line starts at zero after
a core reset. It holds each sample as it was clipped, so for the first two samples after an apply the older taps
use samples clipped under the previous configuration. The table index is the upper byte as offset binary,
``index = (c >> 8) + 128``, and the fraction is the lower byte, ``frac = c & 0xFF``. The SRAM address is
``page * 256 + index``. Each 32-bit word holds the value in bits 15:0 and the slope in bits 31:16, both signed.
The page bit is taken once per sample at stage 5 and serves all three taps, so a page change always falls between
two samples.

Bypass
~~~~~~

In bypass, stage 10 passes ``u = c[n]`` and ignores the tables, so the DAC code is ``usat(rhu(c, 3), 12)`` with
the same 12-cycle latency. Bypass is in effect when the bypass bit of the applied configuration is set, or when
the active page is not marked valid. After a core reset neither page is valid, so undefined table contents never
reach the DAC. The bypass decision is taken at stage 5 with the page bit and travels with the sample.

An identity table reproduces bypass on tap 0: ``value[i] = (i - 128) * 256``, ``slope[i] = 256``, and zero
entries in taps 1 and 2.

ADC front end
-------------

adc_data is a 12-bit unsigned sample, registered at the pins with adc_valid. The corrected sample is

``y = usat(rhu((adc_data - adc_offset) * adc_gain, 14), 12)``

with adc_offset 12-bit unsigned and adc_gain Q2.14 signed. The front end has three stages (pin register, multiply,
round and saturate) and valid travels with the data.

Adaptation
----------

An update runs capture, align, accumulate, normalize, solve and tabulate, and then swaps pages. It is started by
the start command. While an update runs (busy), the start, trigger and swap commands are refused and flagged in
the status. The abort command ends an update in any phase: the engine returns to idle with the abort error, and
the active page and both valid flags keep the values they had, except that the page under rewrite is left
invalid if tabulate had started writing it.

Capture
~~~~~~~

A capture stores 1,024 pairs ``(x[n], y[n])``. ``y`` is the corrected ADC sample, and ``x`` is the DAC code that
stood at the dac_code pins, with dac_valid, in the cycle in which that ADC sample stood at the adc_data pins. The
capture unit delays the DAC register by the three stages of the ADC front end to line the two up, so a lag of D
means that adc_data in cycle t answers dac_code in cycle t - D. A pair is stored only when both are valid. The 1,024 pairs must come from 1,024 successive core cycles: a cycle in
which either valid is low after the first pair discards what was stored, sets the restart flag in the status,
and starts again with the next cycle in which both are valid. The buffers hold two 12-bit samples a word (sample
``2w`` in bits 15:0, ``2w+1`` in bits 31:16, zero-extended). The trigger command starts a capture alone. The start
command starts an update with a capture, unless the configuration bit use_held is set and a complete capture is
held, in which case the update starts at align.

A capture that has not completed holds the update in the capture phase. The abort command ends it.

Align
~~~~~

The round-trip delay is the lag ``D`` in 2 .. 65 that maximizes

``C(D) = sum over n = 0 .. 958 of (x[n] - 2048) * (y[n + D] - 2048)``

The smallest such lag wins a tie. Each sum holds 959 products of two 13-bit signed values and is exact in the
48-bit accumulator. Every index stays inside the 1,024 captured samples, and the cycle count does not depend on the
delay found. Lanes work on LANES lags at a time, so align takes ``ceil(64 / LANES)`` passes.

Accumulate
~~~~~~~~~~

With the aligned response ``ya[n] = y[n + D]`` the basis generator forms, for ``n = 0 .. 958``:

- ``u1[n] = ya[n] << 5`` (Q0.17, below 2**17)
- ``u2[n] = rhu(u1 * u1, 17)``
- ``u3[n] = rhu(u2 * u1, 17)``
- ``xv[n] = x[n] << 5``

The nine basis terms are ``phi[3k + p - 1][n] = u_p[n - k]`` for taps ``k = 0, 1, 2`` and orders ``p = 1, 2, 3``,
where ``u_p[n - k]`` is formed from ``ya[n - k] = y[n + D - k]``. The engine sums

- ``G[i][j] = sum over n of phi[i][n] * phi[j][n]`` for ``0 <= j <= i <= 8`` (45 entries), and
- ``g[i] = sum over n of phi[i][n] * xv[n]`` (9 entries).

Every term is non-negative and below 2**17, so each product is below 2**34 and each sum below 2**44.
The 54 sums are stored in gram as 48-bit values. Entry numbers: ``G[i][j]`` is entry ``i * (i + 1) / 2 + j``
(0 .. 44) and ``g[i]`` is entry ``45 + i``. Lanes work on LANES sums at a time, in entry order.

Normalize
~~~~~~~~~

Let ``M`` be the largest of the 54 sums. The shared exponent is ``e = max(0, bitlen(M) - 16)`` (0 when ``M = 0``),
and each entry becomes ``sat(rhu(E, e), 18)``. Normalized values are read as Q1.16 and are at most 1.0. The
diagonal load ``lambda`` (unsigned, 16 bits, Q1.16) is then added to each diagonal entry ``G[i][i]`` (entry
``i * (i + 3) / 2``), saturated to 18 bits. The normalizer registers ``lambda`` from the core's shadow when normalize
starts, so all nine entries get the same load. The exponent is reported in the status.

Solve
~~~~~

The system ``(A) a = b`` with ``A`` the normalized, loaded Gram matrix and ``b`` the normalized cross vector is
solved by ``A = L D L^T``. All values are 18-bit signed. A, b, W, D and z use Q1.16. L, w and a use Q5.12.
Every step below is one lane operation: an 18 x 18 multiply-accumulate into 48 bits from an initial value, then
``sat(rhu(acc, s), 18)``.

For each column ``j = 0 .. 8``:

1. ``W[i][j] = sat(rhu((A[i][j] << 12) - sum over k < j of L[i][k] * W[j][k], 12), 18)`` for ``i = j .. 8``,
   where ``W[j][k]`` for ``k < j`` is the value stored at step 1 of column k. ``D[j] = W[j][j]``.
2. If ``D[j] <= 0`` the update stops with the pivot error, and both pages and flags stay as they are.
3. The serial divider forms the reciprocal mantissa ``r[j] = (floor(2**(16 + beta) / D[j]) + 1) >> 1`` with
   ``beta = bitlen(D[j])``. It produces one quotient bit a cycle. ``r[j]`` lies in ``2**15 .. 2**16``.
4. ``L[i][j] = sat(rhu(W[i][j] * r[j], beta + 3), 18)`` for ``i = j + 1 .. 8``.

Then forward, diagonal and back substitution:

5. ``z[i] = sat(rhu((b[i] << 12) - sum over k < i of L[i][k] * z[k], 12), 18)`` for ``i = 0 .. 8``.
6. ``w[i] = sat(rhu(z[i] * r[i], beta[i] + 3), 18)``.
7. ``a[i] = sat(rhu((w[i] << 12) - sum over k > i of L[k][i] * a[k], 12), 18)`` for ``i = 8 .. 0``.

The coefficients are ``a[3k + p - 1]``, order p of tap k, in Q5.12. Because the Gram matrix and the cross vector
share one exponent, the coefficients do not depend on it. A pivot stays positive for any positive diagonal load in
exact arithmetic; the check in step 2 catches the rounded cases.

Tabulate
~~~~~~~~

For each tap k and each breakpoint ``i = 0 .. 256`` the engine evaluates ``P_k(v)`` at ``v[i] = (i - 128) * 512``
(Q1.16, -1.0 to 1.0) by Horner's rule, each step one lane operation:

- ``h = sat(rhu((a2 << 16) + a3 * v, 16), 18)`` (Q5.12)
- ``h = sat(rhu((a1 << 16) + h * v, 16), 18)`` (Q5.12)
- ``P[i] = sat(rhu(h * v, 13), 18)`` (Q1.15 read as an 18-bit value)

where ``a1, a2, a3`` are ``a[3k], a[3k+1], a[3k+2]``. The table writer writes entry ``i = 0 .. 255`` of tap k as
``value = sat(P[i], 16)`` and ``slope = sat(P[i + 1] - P[i], 16)`` into the idle page on port B. It writes tap 0,
then tap 1, then tap 2, each in ascending index, 768 writes in all.

Page swap
~~~~~~~~~

When tabulate ends, the rewritten page is marked valid, and, if the configuration bit auto_swap is set, it becomes
the active page. busy clears only once the new page bit is in effect at stage 5. Without auto_swap, the page stays
idle and valid, and the swap command selects it. The idle page is marked invalid when tabulate starts writing it.

Update cycle count
~~~~~~~~~~~~~~~~~~

.. list-table:: Update budget at two lanes
   :header-rows: 1

   * - phase
     - work
     - budget
     - RTL
   * - capture
     - 1,024 pairs
     - 1,024
     - 1,028
   * - align
     - 64 lags x 959 products, two lags a pass
     - 32 x 969 = 31,008
     - 30,734
   * - accumulate
     - 54 sums x 959 products, two sums a pass
     - 27 x 969 = 26,163
     - 25,964
   * - normalize
     - 54 reads and writes of gram
     - 120
     - 114
   * - solve
     - LDL^T of 9 x 9, two substitutions, 9 divisions
     - 700
     - 559
   * - tabulate
     - 3 x 257 Horner evaluations, one point every two cycles, 768 writes
     - 1,560
     - 1,563
   * - total
     -
     - 60,575
     - 59,962

The budget column is the estimate of the plan, and the RTL column counts core cycles from the first pair to done
in the bench at two lanes. Align and accumulate scale inversely with the lane count. Tabulate evaluates one point
every two cycles at two lanes and one a cycle from three lanes on (793 cycles at four lanes). Capture, normalize
and solve do not change. The goal is 62,670 cycles at two lanes: 33,600 at four lanes (32,000 and 5%) with align
(15,504) and accumulate (13,566) once more. The bench measures from the first pair to the hclk edge that samples
ahb_irq high, which adds the done interrupt's crossing (7 or 8 core cycles, and 9 or 10 with auto_swap, which adds
the page swap), and reports 59,971.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - ports
   * - table0, table1, table2
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - tap k, page = address bit 8
     - A: transmit read every cycle; B: table writer and AHB table window
   * - capture_x, capture_y
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1,024 samples, two a word
     - capture writes, engine reads
   * - gram
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 54 entries of 48 bits, then 18 bits
     - engine only

Each macro sits behind a wrapper (sram_2p_512x32, sram_1p_512x32, sram_1p_64x64) that ties A_DLY and B_DLY to 1,
the bit masks to all ones and the BIST inputs off. The macros deliver read data one cycle after the address, and
hold it until the next read.

Clocks and resets
-----------------

The block has two clocks, which are asynchronous to each other in every mode. Setup uncertainty is 3% of the
period and hold uncertainty is 50 ps on both.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - func
     - shift
     - setup uncertainty (func, shift)
     - sinks, estimated
   * - core_clk
     - 8.0 ns (125 MHz)
     - 40 ns (25 MHz)
     - 0.24 ns, 1.2 ns
     - about 4,175 flops (1.1's 4,067 and 108 read-address flops) and the nine SRAM clock pins
   * - hclk
     - 10.0 ns (100 MHz)
     - 40 ns (25 MHz)
     - 0.3 ns, 1.2 ns
     - 370 flops

There are two modes. In func, scan_en and scan_mode are held low. In shift, both are held high and both clock
ports carry the tester's 25 MHz shift clock. Setup is closed at the slow corner (1.08 V, 125 C) with 5% OCV
derates, and hold at the slow, typical and fast corners.

Clock tree
~~~~~~~~~~

core_clk enters at the mouth of the channel between table1 and table2, and its trunk runs north through that
channel, so the south band and the solver band are reached from the middle of the core. The kit's fanout limit
of 8 applies to clock nets as well, so every leaf cluster holds at most eight sinks, and a gated net whose tree
would drive more from one buffer is split by position. Leaves are sg13g2_buf_4 and the trunk sg13g2_buf_8, which
meet the 150 ps clock-pin slew limit with a third of the clock power that buf_16 throughout took at 1.0. hclk drives a small tree in
the south-west corner, under table0.

Each clock gate gets an sg13g2_buf_8 trunk buffer beside it (clkbuf_gate_N) before the tree builder runs. At 1.1 the
gate's drive-1 output drove the first wire of its whole branch, which cost about 0.5 ns at the slow corner, and the
tree builder then delayed the ungated registers to match. With the trunk buffer a gated branch starts about as early
as an ungated one, so the builder's latency balancing inserts far fewer delay buffers. Gated and ungated branches
are balanced by where the gates sit and by the levels of the tree, not by delay buffers, because a gated launch
into an ungated capture loses the spread in setup and the reverse costs hold buffers.

The ungated core_clk registers lie on both sides of the table strip, 534 in the south band and 462 north of the
tables. Each side gets an sg13g2_buf_8 (clkbuf_south_core_clk, clkbuf_north_core_clk) at the centre of its
registers before the tree builder runs, so each gets a tree over its own area. One H-tree over both joined leaf
clusters to branch points across the strip, up to 1.1 mm away, and those leaves set the late end of the spread.
hclk keeps one tree, because only 13 of its registers sit south of the tables.

The SRAM clock pins are connected after the tree is built. Each joins the nearest leaf net of its own clock that
has room under the fanout limit, and a leaf here is a net that drives registers and no buffer or clock gate. The
tables are the exception. Their A_CLK and B_CLK pins take the net above the nearest leaf, so they arrive one leaf
stage (a buf_4 and its wire) ahead of the registers that capture their data, the tap registers on port A and the
read-back registers of core_ctrl on port B. A table read has only about 0.5 ns for wire and skew at the slow corner
(section Timing budgets, SRAM read), while the address and write data into either port have several ns to spare,
so the inputs give up that stage to the reads.

Port B keeps an ungated clock, because the AHB table window uses it outside tabulate. Its controls and write data
come from the table writer's registers, which sit behind the engine gate and the writer's own gate. The tree
balances them with the ungated registers, so B_CLK arrives about one leaf stage before the table writer's
registers, and the writer's paths into port B (tw_valid to B_WEN was the worst path of 1.1) pay that stage in
setup and gain it in hold. The clock report (``make check-clocks``) prints every table clock pin against the
registers on its data paths, as the pin's late arrival less the mean late arrival of those registers at each
corner: A_CLK against its tap's 32 read registers, and B_CLK against the table writer's registers.

.. list-table:: Clock tree at 8.0 ns
   :header-rows: 1

   * - figure
     - target
     - 1.1
     - 1.2 (release run, c9092c3)
   * - core_clk spread over the registers at slow
     - 0.5 ns at most
     - 0.988 ns
     - 0.446 ns
   * - clock network power on the workload
     - 12 mW at most at 8.0 ns
     - 8.52 mW at 8.695 ns
     - 8.60 mW
   * - port register from the mean arrival at slow
     - 0.5 ns at most (sign-off)
     - 0.409 ns
     - 0.203 ns (core_clk), 0.329 ns (hclk)
   * - table A_CLK against its tap registers at slow
     - ahead by about a leaf stage
     -
     - -0.243, -0.207 and -0.206 ns
   * - table B_CLK against the table writer's registers at slow
     - ahead by about a leaf stage
     -
     - -0.276, -0.293 and -0.287 ns
   * - delay buffers from the tree builder's latency balancing
     -
     - 47
     - 13
   * - hold buffers of the clock tree stage
     -
     - 394
     - 267

Clock gating
~~~~~~~~~~~~

Every clock gate is an sg13g2_slgcp_1 inside the clock_gate wrapper, and the test enable of every gate is scan_en,
so each gate passes the clock while a chain shifts. The gates form at most two levels below core_clk.

The engine gate (u_engine.u_clock_gate) stops the whole adaptation engine while it is idle. It is opened by a start
or trigger command, by busy and by done, and its output is engine_clk. The port B read gate of core_ctrl
(u_read_gate) clocks the read-data registers of the tables only in the cycle after a window read. The transmit
path, the configuration shadows and the AHB slave are not gated, since they load every cycle or hold too few flops
to pay for a gate.

Release 1.1 adds a second level for the release's power goal. Align and accumulate take about 58,000 of the
60,000 cycles of an update, so the engine gate is open nearly all the time while several units wait for a later
phase. Each of these units now has its own gate, and the register file has one gate per entry. Every second-level
gate hangs directly on engine_clk, so no flop is more than two gates from core_clk. The instances below are in
u_engine.

.. list-table:: Second-level clock gates
   :header-rows: 1

   * - gate
     - enable
     - open in
     - clocks
   * - u_capture.u_capture_gate
     - capture_on
     - capture
     - the capture unit
   * - u_normalizer.u_pass_gate
     - normalize_solve_on
     - normalize, solve
     - the normalizer's pass: read schedule, pipeline, exponent and done
   * - u_divider.u_divide_gate
     - solve_on
     - solve
     - the serial divider
   * - u_seq.u_solve_gate
     - normalize_solve_on
     - normalize, solve
     - the sequencer's solve controller, its register file scoreboard and the stored beta values
   * - u_seq.u_horner_gate
     - solve_tabulate_on
     - solve, tabulate
     - the Horner point generators and the registered fields of issue buses 1 and 2
   * - u_seq.u_table_writer.u_writer_gate
     - tabulate_on
     - tabulate
     - the table writer
   * - u_regfile.word[i].u_entry_gate, i = 0 to 31
     - write decode of entry i
     - a cycle in which a lane writes entry i
     - entry i of the register file (18 flops)

Phase flags
^^^^^^^^^^^

The enables of the unit gates are phase flags. Each is a flop in the sequencer, reset by core_rst_n and loaded
from the decode of the next phase, the same value that phase_q takes. A flag is therefore high from the first
cycle of its phases to the last, and its gate passes the edge that ends each of these cycles, so gating adds no
cycle to the update.

A unit keeps on engine_clk every register that a phase outside its own loads. The normalizer's sum_bits is
cleared in the last cycle of align and loaded by each of the 54 sums in accumulate, so only the normalizer's pass
is gated. The solve controller is restarted in the last cycle of normalize, so its gate opens with normalize. The
Horner generators are cleared in the last cycle of solve, so their gate opens with solve. The phase control,
the stream passes, the result drain, the issue buses and the gram port registers of the sequencer stay on
engine_clk, as do the basis generator, the lanes and the gram read register, which work in align or accumulate.

An abort or a pivot error flushes in a cycle of a phase, and the flags change only at the edge that ends it, so
every unit that is at work sees the edge that clears it. A unit whose gate is closed is idle. After a flush the
solve controller, the Horner generators and the table writer keep their state until they are restarted as in a
normal update, just as they did in 1.0 once the engine gate closed. The solve controller's scoreboard is not
restarted. It is read only in solve, and it shifts empty in the first five cycles of the next normalize, when its
gate opens again.

Register file
^^^^^^^^^^^^^

Each of the 32 entries has its own gate, enabled by the write decode of the lanes' write-back enable and write
address. Both come straight from flops in the lanes (register_write and result_addr), so the gate enable is a
decode of flops. An entry takes a clock edge only when it is written, and its flops load the selected write data
with no hold path. When two lanes write one entry, the highest lane wins. The read-address registers addr0_q and
addr1_q, one-hot from release 1.2, stay on engine_clk beside the lanes' operand registers, so the read arc keeps its
common clock path.
The timing rules of the file are unchanged. A read address registered at the end of cycle t delivers the word at
the end of cycle t+1, and a write at the end of cycle t is seen by a read in cycle t+1. The gate instances match
the pattern of the regfile path group, so the paths from the write decode to the gates are in that group, with no
exception.

Stuck enables
^^^^^^^^^^^^^

An entry gate held open writes its entry in every cycle, so a stuck entry enable corrupts the solve, and the
entries keep no load enable of their own. A unit gate held open costs power only, because each gated unit keeps
the start and valid controls that it had in 1.0. A unit gate held closed stops the update or corrupts its tables.

SRAM port enables
^^^^^^^^^^^^^^^^^

Every SRAM port except port A of the tables is enabled only on an access.

.. list-table:: SRAM port enables
   :header-rows: 1

   * - port
     - clock
     - enabled
   * - table0 to table2, port A
     - core_clk
     - every cycle
   * - table0 to table2, port B
     - core_clk
     - a table writer write to that tap, or a table window access to that tap
   * - capture_x, capture_y
     - engine_clk
     - a capture write, or a stream read in align and accumulate
   * - gram
     - engine_clk
     - an accumulate write, a normalizer read or write, a solve read, or an L or reciprocal write in solve

The transmit path reads every table in every cycle, so port A is tied enabled. An enable there would save nothing
while samples stream in every cycle.

Scan
~~~~

Every flop becomes an sg13g2_sdfrbpq_1 and the block has eight chains, balanced to within 10% of each other. At
two lanes the 1.2 netlist has 4,545 flops (4,437 at 1.1, before the 108 more flops of the
one-hot read addresses), 370 of them on hclk. That is too few for a chain of their own, so chain 7 goes
on from its hclk flops through a lockup latch into core_clk flops. A full shift takes
569 cycles.

.. list-table:: Scan chains at two lanes
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 6
     - core_clk
     - 568 or 569
   * - 7
     - hclk, then core_clk behind the lockup latch
     - 370 and 198

The chains are stitched after placement in order of location. The core_clk part of chain 7 is taken from
whichever end of the core_clk order lies nearer the last hclk flop.

The lockup latch (scan_lockup_7) is an sg13g2_dllrq_1 with RESET_B tied high, placed beside the last hclk flop.
Its GATE_N takes the same clock as that flop, so the latch is open while hclk is low and holds the flop's value
through the high phase, when the core_clk flops take it. The hop from the latch to the first core_clk flop is
therefore a half-cycle path. Both clocks carry the same waveform in shift mode, so the hop is timed there with
setup and hold and no exception. Its hold margin is half a shift period (20 ns), far more than the skew between
the two clock trees. In functional mode the latch drives only a scan data input, which scan_en deselects.

No chain ends on the first stage of a synchronizer, and no such flop feeds the lockup latch.

Resets
~~~~~~

core_rst_n is asserted asynchronously and released through reset_sync, a two-stage synchronizer on core_clk.
hresetn is released by the fabric in step with hclk and reaches the AHB slave's flops directly. Each domain sees
the other's reset through a sync_bit. In scan mode reset_sync passes its input straight through, so the tester
drives both resets. What each reset clears and its minimum length are given in dpd_top interface, section Resets.

Crossings
~~~~~~~~~

Every signal between the two clocks passes a sync_bit or is held for a whole four-phase handshake. The request
and acknowledge of each handshake pass a sync_bit. The requesting side holds its data from before the request
rises until the acknowledge falls, and the answering side holds its answer from before the acknowledge rises until
the request falls. The requesting side's hold loads only while one flop, hold_open, is set; the source reset clears
it, so a reset asserted at any time, with any skew between the flops it reaches, cannot reload the hold in
mid-handshake.

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - direction
     - circuit
     - held data
   * - core reset, seen by the hclk side
     - into hclk
     - sync_bit
     -
   * - fabric reset, seen by the core
     - into core_clk
     - sync_bit
     -
   * - commands
     - hclk to core_clk
     - four-phase handshake
     - command bits and the frozen configuration bank
   * - status and counter reads
     - both ways
     - four-phase handshake
     - snapshot, held by the core until the request falls
   * - table accesses
     - both ways
     - four-phase handshake
     - address, write data and direction from the hclk side, read data and outcome from the core
   * - update done and update error
     - core_clk to hclk
     - four-phase handshake started by the core
     - the two event bits

Each crossing, held data included, is bounded by set_max_delay -ignore_clock_latency 8.0 ns, one core period, and
has set_false_path -hold. The receiver loads held data only once the synchronized request or acknowledge is high,
which is at least two of its own periods (16.0 ns or more) after that signal reaches the synchronizer, so data that
arrives within 8.0 ns of its launch has settled.
The input core_rst_n gets the same bound. The SDC declares no clock groups, because a clock group would remove
these bounds.

Floorplan
---------

The floorplan follows the data flow. The transmit path, the ADC front end and the AHB slave work at the pins, so
they fill a band along the south edge. The three tables sit above it with their pins facing south, so that each
tap's read register is placed under its own table. The solver works on the tables' port B, the capture buffers and
gram, so it fills the band between the table row and the north strip.

::

          0                                                                               2116.5
    1060  +-----------------------------+--+-------------+--+-------------+--------------------+
          | gram                        |  | capture_x   |  | capture_y   |                    |
    996   +-----------------------------+  |             |  |             |                    |
          | normalizer, divider            |             |  |             |                    |
    869   |                                +-------------+  +-------------+                    |
          |                                                                                    |
          |    basis generator under the capture pins                                          |
          |    lane 0   lane 1   [ register file ]   lane 2   lane 3         table writer      |
          |    sequencer                                                                       |
    390   +---------------------------+--+---------------------------+-------+-----------------+
          | table0                    |  | table1                    | chan  | table2          |
    170   +---------------------------+--+---------------------------+-------+-----------------+
          | AHB slave, crossings,     | front end, tap 1, sum,               | tap 2,          |
          | tap 0                     | DAC register                         | ADC front end   |
      0   +------------------------------------------------------------------------------------+
            hclk hresetn ahb_*  scan_*   sample_*   dac_*                 core_clk   adc_*
                                                                          core_rst_n

The drawing is not to scale, and its coordinates are in um. Sizes and positions are in the tables below.

.. list-table:: Macro placement, first cut
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
   * - table0
     - 0, 170.0
     - R0
   * - table1
     - 695.5, 170.0
     - R0
   * - table2
     - 1,431.0, 170.0
     - R0
   * - gram
     - 0, 995.6
     - R0
   * - capture_x
     - 794.5, 868.7
     - R0
   * - capture_y
     - 1,221.1, 868.7
     - R0

Every macro has its pins on the bottom edge, so R0 faces them south. table0 and table1 stand 10 um apart, as do
the macros of the north strip, and every macro has a 10 um halo where it does not touch the core edge. Both ends of the channel get soft blockages,
so the placer keeps logic out of its mouths and buffers can still go there.

Global placement holds two sets of registers in the south band of dpd_top (flow/settings.tcl,
before_global_placement). Each read-back register of port B stands where the repair stage will put it, two rows
under the buffer at its SRAM output pin, and the 33 response registers of the access handshake
(u_access_cdc/response_hold), which take the core's register read mux, stand in an array of 11 columns just under
them, centred on the mean x of the read-back registers and the ahb_hrdata pins. The read mux and the decode of the
access word are then placed round them. Placed freely, the read-back registers stood north of the row or in the gap
and the response registers north of the row, so that the register read path crossed the row three times and read
0.75 ns slower extracted than at global route (runs, release 1.4). Both sets are free again for detailed
placement. The derivative replaces these hooks with its own and holds neither set.

Sizes
~~~~~

The core is sized from the netlist at the start of placement, after scan replacement and before any repair or
clock tree, at 52% utilization with the macros counted. Until the first synthesis we use an estimate of 29,000
cells, 3,100 of them flops. Macro sizes come from the kit's LEF views, and the scanned flop is sg13g2_sdfrbpq_1
(63.504 um2, against 48.989 um2 for the plain sg13g2_dfrbpq_1).

.. list-table:: Derived sizes
   :header-rows: 1

   * - item
     - arithmetic
     - value
   * - table0 to table2
     - 3 x 685.49 x 219.77 um
     - 0.4520 mm2
   * - capture_x, capture_y
     - 2 x 416.64 x 191.34 um
     - 0.1594 mm2
   * - gram
     - 784.48 x 64.36 um
     - 0.0505 mm2
   * - macros in all
     -
     - 0.6619 mm2
   * - scanned flops
     - 3,100 x 63.504 um2
     - 0.197 mm2
   * - other cells
     - 25,900 at about 12 um2
     - 0.308 mm2
   * - cell area at the start of placement
     -
     - 0.505 mm2
   * - core area
     - (0.505 + 0.662) / 0.52
     - 2.244 mm2
   * - core width, set by the table row
     - 3 x 685.49 + 10 + 50
     - 2,116.5 um
   * - core height
     - 2.244 mm2 / 2,116.5 um
     - 1,060 um (2.0:1)
   * - south band height
     - 0.065 mm2 under table0 needs 146 um at 65%
     - 170 um (56% under table0)
   * - solver band height
     - 1,060 - 170 - 219.77 - 191.34
     - 479 um
   * - vertical tracks through the table row
     - 2 layers x (50 + 10) um / 0.48 um
     - 2 x (104 + 20) = 248
   * - signals through the table row
     - aim below 200, first count about 130
     - 81% of the tracks at most

The south band is sized by its densest part, the area under table0. It holds the AHB slave, both register banks
and the hclk side of the crossings (about 380 flops and 1,700 other cells), and the core side of the crossings with
tap 0 (about 170 flops and 800 other cells). That is about 0.065 mm2, which needs 146 um of height at 65% local
density over the width of table0. At 170 um it starts at 56%.

Signals cross the table row only through the 50 um channel and the 10 um gap, on the vertical layers Metal2 and
Metal4, because the macros block Metal1 to Metal4 and Metal5 runs horizontally. The first count is the table write
bus (about 44), the capture samples and their valid strobes (26), the solver's configuration and its status (about
50), the command handshake (about 10), and the clock trunk and reset. Fewer than 200 signals fill at most 81% of
the tracks. Metal2 in the channel also serves the buffers placed there, so the count and the channel's congestion
are checked again at the trial placement.

These figures are estimates. The trial placement's figures replace them.

As placed at two lanes
~~~~~~~~~~~~~~~~~~~~~~

The first synthesis gave more cells than the estimate, and the lane count was set to two from it (runs, trial
synthesis). At the start of placement the netlist holds 40,475 cells, 4,398 of them scanned flops, for
0.596 mm2. At 52.04% the core is 2,116.8 x 1,141.6 um (1.85:1), the south band 151.2 um and the solver band
559.3 um high. The placer draws the AHB slave, the crossings, core_ctrl and the transmit front end north of the
table row to the channel mouth, next to the logic that they talk to, so the south band holds the taps and the DAC
stage at about 20% density, and 264 nets cross the table row (runs, trial placement).

Table row widened
~~~~~~~~~~~~~~~~~

The first route showed that the estimate of the crossing signals was too low. About 280 nets cross the table row,
against 248 tracks in the 10 um gap and the 50 um channel, and the router drove the rest over the SRAMs into their
supply straps (runs, first full pass). Guiding the port logic into the south band raised the crossings to 621, since
those units talk mostly to the engine (runs, south-band guide). We therefore widened the gap to 60 um and the
channel to 120 um. The row is then 3 x 685.49 + 60 + 120 = 2,236.5 um wide and carries 2 x 180 / 0.48 = 750
vertical tracks, so 280 nets fill 37% of them. At the same utilization the core keeps its area and becomes about
2,236.5 x 1,082 um (2.07:1). A trial with these widths routed globally with no overflow and in detail with no
violation (runs, wide channel). The drawing and the first-cut table above keep the earlier widths.

Outline kept from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the core keeps the 286 rows of 1.1 instead of taking its height from the netlist. The core is then
2,236.8 x 1,081.08 um and the die 2,256.96 x 1,103.76 um (2,491,142 um2), with the pins where 1.1 put them. Deriving
the height would round to rows, and a 288th row (2,508,200 um2) breaks the die-area goal of 2,500,000 um2 once about
7,800 um2 of cells are added at 52%. The one-hot read addresses alone add 108 scanned flops (about 6,900 um2).

The floorplan stage stops with FLW-12 when the starting utilization of the netlist in those rows leaves 52% +-1,
so every cell that a later change adds is counted against it. The 1.2 netlist starts at
51.81%, against 51.95% at 1.1.

Timing budgets
--------------

SRAM read
~~~~~~~~~

An SRAM's read data goes straight into a register placed at its pins. The budget at the slow corner is the period
less the setup uncertainty (8.0 - 0.24 = 7.76 ns), less the clock-to-output with a 5% late derate, less the
setup of the read register. Clock-to-output is read from the kit's slow Liberty views at 0.107 ns of clock slew and
5.1 fF of load (the register's D pin and a short wire). The setup is that of the D pin of sg13g2_sdfrbpq_1 in the
slow standard-cell Liberty, about 0.33 ns at 0.07 ns of data slew and 0.107 ns of clock slew.

.. list-table:: SRAM read at the slow corner (ns)
   :header-rows: 1

   * - macro
     - clock-to-output
     - with 5% derate
     - setup
     - slack
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 6.60
     - 6.93
     - 0.33
     - 0.50
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 6.43
     - 6.75
     - 0.33
     - 0.68
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 5.21
     - 5.47
     - 0.33
     - 1.96

The 0.50 ns left on the tables (1.17 ns at 8.695 ns) pays for the SRAM output buffer, the wire from it to the
register and the derate on the clock branches that the macro and the register do not share. The address and
write-data setups of the macros are negative in the slow view, so their inputs have several ns to spare, and the
table clock pins take the tree a leaf stage above their registers (section Clock tree). Each SRAM output drives
only an sg13g2_buf_4 below its pin. Power recovery leaves these buffers as placed, because at 1.1 it had made
buf_1 or delay cells of most of them, and each read-back register of port B (u_core_ctrl.read_data) is placed
beside its buffer. The read-back registers take about 0.50 ns of setup, so a port B read keeps
8.0 - 0.24 - 6.93 - 0.50 = 0.33 ns for the buffer and the wire, to which the early B_CLK adds its leaf stage.

Latency
~~~~~~~

The transmit path takes 12 cycles from the sample pins to the DAC pins, against the limit of 13. The spare cycle is
not used. The stages expected to have the least slack are the table read (stage 6, above), the 16 x 8 multiply of
stage 8, and stage 10, where the results of tap 0 and tap 2 travel about 700 um to the sum near the middle of the
south band.

Register file
~~~~~~~~~~~~~

The read address is decoded before its register. For each lane and read port the register file stores a one-hot
word of 32 bits (addr0_q, addr1_q) in place of the 5-bit address, and the read is an AND-OR selection of the 18-bit
entries by those bits. A read has one full cycle from that register through the selection and the wire to the
lane's operand register, and after the clock edge each stored bit drives only the 18 AND inputs of its own entry.
At 1.1 each address bit went through fanout buffers to the decode of all 32 entries, and on the worst read path a
nand3_1 drove 451 um of select wire. No entry is selected before the register, because a word written at the end
of one cycle must be seen by the read in the next. The read still returns its word in the cycle after the address
is registered.

Balancing the clock could not close the read arc. On the 1.1 layout its launch and capture have 1.163 and
1.042 ns of insertion below their common buffer, which costs about 0.23 ns at 5% OCV, and timed at 8.0 ns the arc
read -0.714 ns at placement and -0.162 ns routed (runs, 125 MHz speed grade: path classes). The decode costs
108 flops at two lanes (128 address flops against 20).

The write-back has one cycle from the lane's result register into the flops. Every path from or to a register-file
flop or from a read-address register is in the path group regfile and has no timing exception.

Repair margins
~~~~~~~~~~~~~~

The flow repairs setup with 0.15 ns of margin after the clock tree and at global route. Every stage repairs and
reports setup with scan_en and scan_mode held low, as sign-off times the func mode, because their 3.2 ns input
delay to every scan enable would otherwise lead each stage's worst paths. Both are freed only around hold repair,
so that the shift paths get their hold buffers, and around electrical repair, so that scan_en and its about
4,500 loads are buffered.

Repair works to a slew limit of 1.0 ns on signal nets, an eighth of the period (2.0 ns at 1.1), against the
library's 2.5 ns that sign-off holds. A slow edge on a long coupled net turns the capacitance that the estimate
misses into delay, and at 1.1 a drive-1 port buffer drove 1.8 mm at 3.05 ns of slew after routing. Before
electrical repair at placement and at global route, every drive-1 cell that drives a net over 250 um is swapped
for the drive-2 cell of its function. Delay cells are used by hold repair only, because power recovery at 1.1 had
made delay cells of slew buffers on long nets, which cost up to 1.3 ns after routing. Setup repair can string long
runs of rebuffer cells along a side path, so after each setup repair every run of four or more is removed and setup
is repaired again without buffering. Once the design is routed globally, setup repair buffers nothing, because a
buffer removed inside an incremental route corrupts the router's edge usage (GRT-0229).

The global-route estimate takes 0.131 fF/um on Metal2 (0.163 fF/um at 1.1), fitted to the estimate's own lengths
in the 1.1 route. The estimate draws a Metal2 stub from each pin to the centre of its gcell, twice the routed
Metal2 on nets under 100 um, so short nets were half again too heavy and dense logic failed at global route by up
to 0.52 ns on paths that passed routed. The aim is that the first ECO round reads within about 0.15 ns of the
global route on the ten worst paths. Power recovery at global route ignores the slew limit, so electrical
repair runs again after it. Without that, the first 1.2 candidate (06cd1bf) read +0.15 ns at global route and
-0.994 ns in round 0. With it, the second (b56b102) reads +0.13 ns and +0.088 ns, and nine of the ten worst
endpoints move by 0.07 to 0.16 ns.

On the extracted wires the ECO rounds repair slew to 2.0 ns, 80% of the library's limit, as at 1.1. With the
1.0 ns limit there, the first round of the first 1.2 run changed 1,708 nets, and its incremental route stalled.

Detailed routing still moved setup by much more than the margin at 1.1 (from +0.13 ns at global route to
-0.45 ns on the extracted wires), so the stage after detailed routing repairs on the extracted parasitics in
rounds. Each round repairs to 0.05 ns of setup and 0.03 ns of hold and routes the changed nets again. The rounds
end once setup and hold on the extracted wires are at least 0.01 ns at every corner, or after three. That
acceptance margin is small because the flow's extraction uses sign-off's rules and scaling: on the same layout it
agreed with sign-off's setup to 5 ps in the closure run. In the 1.0 release run the rounds read +0.050 ns against
sign-off's +0.080 ns, because they judged setup with scan_en and scan_mode free. They now hold both low for setup,
as sign-off does.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. What is left inside the block is the period less
the outside delay and the setup uncertainty. The budgets in ns are those of 1.1, so the core_clk ports lose the
0.674 ns that the period and its uncertainty give up. Because the reference is the mean arrival, the insertion
delay enters a port path only through the 5% derates and the port register's offset from the mean, which sign-off
holds within 0.5 ns (0.409 ns at 1.1). The transmit and ADC ports have a register at the pins, so their share
covers only the port buffer, the wire and the register's own setup or clock-to-output. The AHB share also holds the
slave's decoding and read selection.

.. list-table:: Port budgets (ns)
   :header-rows: 1

   * - ports
     - clock
     - outside
     - inside
   * - sample_valid, sample_data
     - core_clk
     - 3.9 input
     - 8.0 - 3.9 - 0.24 = 3.86
   * - dac_valid, dac_code
     - core_clk
     - 4.3 output
     - 8.0 - 4.3 - 0.24 = 3.46
   * - adc_valid, adc_data
     - core_clk
     - 4.3 input
     - 3.46
   * - ahb inputs, hresetn
     - hclk
     - 4.0 input
     - 10.0 - 4.0 - 0.3 = 5.7
   * - ahb outputs
     - hclk
     - 4.5 output
     - 10.0 - 4.5 - 0.3 = 5.2
   * - scan_in[0] to scan_in[6], scan_out, scan_en, scan_mode (func)
     - core_clk
     - 3.2 (40%)
     - 8.0 - 3.2 - 0.24 = 4.56
   * - scan_in, scan_out (shift)
     - shift clock
     - 16.0 (40%)
     - 40 - 16 - 1.2 = 22.8

Every AHB output is driven from registers, with no path from an AHB input, because such a path would have only
10.0 - 4.0 - 4.5 - 0.3 = 1.2 ns. The minimum input and output delays are 0 ns, so each input path must be longer
than the hold time of its register plus 50 ps and the register's offset from the mean arrival. The fast corner
checks it.

Power grid
----------

The grid has three layers of its own and leaves TopMetal2 to the chip.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
   * - Metal1
     - horizontal
     - followpins on every row
   * - Metal5
     - horizontal
     - straps over every SRAM, where they cross the macro's Metal4 supply pins (VDD! and VDDARRAY! to VDD, VSS!
       to VSS) and join them by vias
   * - TopMetal1
     - vertical
     - straps over the full height, joined to the followpins by via stacks and to the Metal5 straps over the
       SRAMs, and used as the block's VDD and VSS pins
   * - TopMetal2
     -
     - nothing

The static drop limit is 3% per rail, 36 mV at the typical corner (1.20 V). We size the straps for 2% (24 mV),
because the chip's grid above the block adds its own drop to ours. The drop is measured at the typical corner with
the workload's power, and the rails are fed at the points where the chip's TopMetal2 straps cross our TopMetal1
straps. Those points are listed as power sources in the block's sign-off configuration. The measured drop is far
below the 2% the straps were sized for, so the hand-off gives the block 0.5% of the limit and the chip's grid the
other 2.5% (dpd_top integration notes, section Power).
