Dandelion-PRML plan
===================

Dandelion-PRML detects 16 tape tracks in parallel, each with an 8-state
Viterbi channel against an adaptive 4-tap target, at a 115 MHz sample clock
in IHP SG13G2. The block is built on two levels. The partition ``prml_part``
holds ``CHANNELS`` channels (4 as built), its target table and two survivor
memories, and is hardened once and placed four times. The top ``prml_top``
holds the four partitions, the sample and servo pipelines, the decision
links, two deskew buffers, output packing, the AHB-Lite slave, memory BIST
and the scan clocking. The ports and registers are given in the
Dandelion-PRML interface note.

Detector arithmetic
-------------------

This section is the bit-exact definition that the reference model
(``model/prml_model.py``) implements and that the RTL must match.

Numbers
~~~~~~~

- Sample ``x(n)``: 6-bit two's complement, -32 to 31.
- Tap ``h(i)``, ``i`` = 0 to 3: 8-bit two's complement with two fraction
  bits, so the expected values are in quarter sample steps.
- NRZ decision ``b(n)`` in {0, 1}, level ``a(n) = 2 b(n) - 1``.

Branch metrics
~~~~~~~~~~~~~~

A branch is the window ``j = 8 b(n) + 4 b(n-1) + 2 b(n-2) + b(n-3)``, 0 to
15. For the taps in use for sample ``n``:

- expected value ``e(j) = h0 a(n) + h1 a(n-1) + h2 a(n-2) + h3 a(n-3)``
  (10-bit signed);
- error ``r(j) = 4 x(n) - e(j)`` (11-bit signed), clipped to -128 to 127;
- magnitude ``m(j) = min(|r(j)|, 127)``;
- branch metric ``bm(j) = (m(j) * m(j)) >> 6``, 0 to 252 (8 bits).

Add-compare-select
~~~~~~~~~~~~~~~~~~

The state after sample ``n`` is ``s = 4 b(n) + 2 b(n-1) + b(n-2)``. State
``s`` has the predecessors ``p(x) = 2 (s mod 4) + x`` for ``x`` = 0 and 1,
reached by branch ``j = 2 s + x``. Path metrics are 12-bit and wrap modulo
4096:

- ``c(x) = (pm(p(x)) + bm(2s + x)) mod 4096``;
- the decision bit ``d(n, s)`` is 1 when ``c(0) - c(1)``, taken modulo 4096
  as a 12-bit signed number, is greater than 0, else 0;
- ``pm'(s) = c(d(n, s))``.

The metric spread stays under 3 x 252 = 756, so the modulo compare is exact.
All path metrics are 0 before the first detected sample ``S0``.

Best state
~~~~~~~~~~

The best state after sample ``n`` is found by a fixed tree of modulo
compares: ``(0,1) (2,3) (4,5) (6,7)``, then the two pairs of winners, then
the final pair, in index order. At each compare the second candidate wins
only when its metric is smaller (the modulo difference first minus second is
greater than 0). The best state gives the tentative branch of sample ``n``
for LMS, ``jb(n) = 2 sb(n) + d(n, sb(n))``, and starts each traceback.

Traceback
~~~~~~~~~

Decisions are decoded in blocks of ``D = 64`` samples with a traceback length
of ``L = 60``. Block ``k`` covers samples ``S0 + 64k`` to ``S0 + 64k + 63``.
Its pass starts at the best state after sample ``t = S0 + 64k + 123`` and
follows ``s(n-1) = 2 (s(n) mod 4) + d(n, s(n))`` back to sample
``S0 + 64k``. The decision for sample ``n`` in the block is ``b(n) = s(n) >> 2``.
Blocks alternate between the two pointers, block ``k`` on pointer ``k mod 2``.

LMS
~~~

Each channel keeps four 16-bit signed accumulators ``acc(i)``. The tap in use
is ``h(i) = acc(i) >> 8``. Loading a tap ``v`` (a switch, or an AHB write to
the live bin) sets ``acc(i) = 256 v``. The update computed from sample ``n``
uses the clipped error ``r = r(jb(n))`` of the tentative branch and its
levels ``a(n-i)`` (the bits of ``jb(n)``):

- ``u(i) = (256 a(n-i) r) >>> LMS_STEP`` (arithmetic shift, 16-bit);
- ``acc(i) = clamp(acc(i) + u(i), -32768, 32767)``.

An update computed from sample ``n`` first changes the taps in use for
sample ``n + P``, ``P = 12``. It is skipped (held) when LMS_ENABLE is clear,
when any of the samples ``n-3`` to ``n`` carried a dropout flag, or when
``S - P <= n <= S + 3`` for any switch sample ``S`` (``S0`` included). Skipped
updates are not made up later.

Erasures
~~~~~~~~

The decision for sample ``n`` is erased when sample ``n`` carried a dropout
flag. A byte of a decision word is flagged when any of its eight samples is
erased. The flag does not change the decision bit.

Timing of the sample stream
---------------------------

Samples and servo reports pass through the same number of registers from the
top's pins to each partition, so a report arriving with the sample of cycle
``c`` is seen by every partition with that sample. The switch sample is
``c + K``, ``K = 10``. The partition table controller reads the new bin's
word for each channel into shadow taps in the cycles after the report
arrives, loads them into the tap accumulators for the switch sample, and
writes the old taps back in the four cycles after it. The controller is busy
for ``SMIN = 16`` cycles from an accepted report, and a report within that
time is discarded.
