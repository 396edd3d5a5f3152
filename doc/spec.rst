dpd_top specification
=====================

dpd_top is the transmit linearizer of a Li-Fi modem's LED driver, built on IHP SG13G2 for a core clock of 115 MHz.
It takes one 16-bit DCO-OFDM sample per core clock, scales, biases and clips it, and passes it through a three-tap
parallel-Hammerstein predistorter whose tables sit in three two-port SRAMs. The result is a 12-bit unsigned DAC code.
An adaptation engine captures what was sent and what the photodiode saw, fits the inverse of the LED by indirect
learning, and rewrites the idle page of each table. An AHB-Lite slave on the fabric clock controls the block.

The block is one level, implemented flat, with six SRAM macros. Register-level behaviour, the register map and the
reset rules are in the interface document (doc/interface.rst). This document gives the function, the arithmetic
that the reference model (model/dpd_model.py) and the RTL share bit for bit, the clocking, and the floorplan.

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
a core reset. The table index is the upper byte as offset binary, ``index = (c >> 8) + 128``, and the fraction is
the lower byte, ``frac = c & 0xFF``. The SRAM address is ``page * 256 + index``. Each 32-bit word holds the value in
bits 15:0 and the slope in bits 31:16, both signed. The page bit is taken once per sample at stage 5 and serves all
three taps, so a page change always falls between two samples.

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
which either valid is low after the first pair discards what was stored, counts a capture restart in the status,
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
``i * (i + 3) / 2``), saturated to 18 bits. The exponent is reported in the status.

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

.. list-table:: Update budget at four lanes
   :header-rows: 1

   * - phase
     - work
     - cycles
   * - capture
     - 1,024 pairs
     - 1,024
   * - align
     - 64 lags x 959 products, four lags a pass
     - 16 x 969 = 15,504
   * - accumulate
     - 54 sums x 959 products, four sums a pass
     - 14 x 969 = 13,566
   * - normalize
     - 54 reads and writes of gram
     - 120
   * - solve
     - LDL^T of 9 x 9, two substitutions, 9 divisions
     - 700
   * - tabulate
     - 3 x 257 Horner evaluations, 768 writes
     - 800
   * - total
     -
     - 31,714

The goal is 33,600 cycles (32,000 and 5%) at four lanes, measured from the core cycle in which the start command
takes effect to the cycle in which busy clears. A pass costs 959 product cycles and about 10 cycles of pipeline
fill and write-back.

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
