Deskew drain rate and release 1.5
=================================

The locked top bench's switch run measures how fast the words stored
during a formatter stall leave once ``fmt_ready`` rises. With the stall of
59 slots (Wmax 1, ``fmt_ready`` low in replay lines 700 to 2,587) it needs
at least 248 words in the 256 cycles after the stall, since the plan
("Deskew") gives one word per cycle. Release 1.4's RTL failed it::

    156 words accepted in the 256 cycles after the stall
    BENCH FAIL switch: 156 words in the 256 cycles after a stall of 59 slots, where the backlog leaves at one word per cycle

Cause
-----

The read sequencer started a slot only when the output FIFO and the output
register had room for all twelve of its words (13 credits, 12 words a
slot), and a slot took 14 steps, buffer 1 two steps behind buffer 0, with
the next slot started only after the last step. A word takes about six
cycles from its read step to the FIFO, so the FIFO ran dry while the next
slot's reads filled the pipeline: 12 words, then 8 idle cycles. With a
bigger FIFO alone the slots still did not overlap, and the rate would have
stayed under one word per cycle.

Fix
---

``prml_deskew_read`` now runs buffer 1's steps as a copy of buffer 0's
sequencer two cycles later, with its own slot, count and drop mark
registers, and starts the next slot on buffer 0 in the cycle after its
last step while buffer 1 finishes the slot before. Credits are taken for
a whole slot when it starts, so a slot still starts only when all its
words fit, and its reads never wait for the formatter. At the start of a
slot about 8 words of the last are still on their way or queued, so the
FIFO must hold 20 words to keep the rate. ``prml_output_fifo`` now holds
23 words, two slots with the output register (plan, "Deskew").

Overlapping slots leave the overrun rule as it was: a slot's reads still
end 14 cycles after it starts, buffer 1 reads each track's words at the
same step of the slot as before, and the lead limit is unchanged. To look
for a write meeting a word that is still to be read, the stall case was
run with its overrunning stall (cycles 800 to 2,899) made 0 to 127 cycles
longer, once on each RTL (a probe in a scratch folder, not kept as a
test). All 256 runs passed, with 6 to 10 slots dropped on this RTL and 7
to 11 on release 1.4's.

The decision links and the write side were read for the same limit. Each
link carries six words in 64 cycles through its four-credit loop, and
each buffer's write port takes one word a cycle from its two links, so
neither holds a stream back.

==========================================  ==================  ==================
figure                                      release 1.4 RTL     release 1.5 RTL
==========================================  ==================  ==================
words in the 256 cycles after the stall     156                 256
top bench runs passing                      15 of 16            16 of 16
top mutants, top coverage                   not run (pending)   pass, pass
top cells after synthesis                   16,314              17,353
==========================================  ==================  ==================

Runs part-25 and top-37
-----------------------

One ``make signoff`` of commit ``2d08c6a`` from a clean checkout and an
empty build folder (cores 0 to 7). The partition's RTL and flow are
release 1.4's, and its figures came out the same. The top placed with no
setup violation, and the ECO's bypass trim took the bypass registers from
-0.111 to +0.218 ns of the top's mean at slow to -0.017 to +0.014 ns after
routing. The sign-off command passed the partition and every item of the
top but one::

    FAIL  gatesim      21 of 22 items passed, 917 s
            fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL scan: 0 lengths from 1 to 1004 frames carry scan_in[0] to scan_out[0]
    SIGNOFF FAIL prml_top (not signed off): 30 passed; failed: gatesim; not applicable: frozen, rebuilt, faults

The scan flow put 4,257 top flops on the four chains (1,065, 1,064, 1,064
and 1,064), 429 more than release 1.4's 3,828: 396 in the output FIFO's
eleven new entries and the rest in the sequencer, pointers and credits.
The locked bench looks
for a chain's length up to 1,004 frames, four bypass registers and at
most 1,000 top flops. Our shift simulation on the same netlists found
each chain 1,068 or 1,069 frames long with the partitions bypassed and
carried every chain through. The FIFO and output register must hold 20
words for one word per cycle (plan, "Deskew"), which costs at least 252
flops, and 1,000 flops a chain leave room for 172. With the FIFO in
flip-flops the drain rate and the bench's search limit cannot both be
met, so the item is listed in ``signoff/pending``. A second sign-off of
``gatesim`` alone on the same databases, with the row, read::

    OPEN  gatesim      21 of 22 items passed, 504 s

================================  ====================  ====================
figure (slow unless stated)       release 1.4 (top-36)  run top-37
================================  ====================  ====================
top cells after synthesis         16,314                17,347
top cell area                     495,592 um2           538,438 um2
top scan flops                    3,828                 4,257
top setup, worst mode             +0.094 ns             +0.167 ns
top hold, worst mode (fast)       +0.050 ns             +0.060 ns
flat timing, setup / hold         +0.100 / +0.050 ns    +0.167 / +0.056 ns
power, top with partitions        230.03 mW             230.5 mW
timed endpoints                   37,908                41,835
================================  ====================  ====================

The worst setup path is now ``haddr[14]`` into ``u_ahb.hresp`` (func and
bist), and ``fmt_ready`` into the output word's clock gate is no longer
the worst. The worst hold is the write data of deskew buffer 0 at fast.
Every clock bound of the plan is met (``scripts/clock_tree.sh`` on the
final netlists and extraction): ``clk_sample`` 0.332 ns over the top's
registers (release 1.4: 0.262), the farthest 0.215 ns from the mean
(0.145), 0.467 ns over all registers (0.444); partition means 0.063 /
0.005 ns apart at slow / fast, the top within 0.036 / 0.015 ns; in capture
0.100 / 0.020 ns, the fabric 0.005 ns.

Runs part-26 and top-38
-----------------------

The locked top bench's scan run now looks for a chain's length up to
2,004 frames, four bypass registers and at most 2,000 top flops, and
keeps 4,096 frames of history. Nothing else in the bench changed. Before
a clean run, ``gatesim`` alone was run with it on run top-37's databases
(a checkout of commit ``c7fcb0d``, a folder of its own, cores 8 to 11)::

    PASS  gatesim      22 of 22 items passed, 404 s

One ``make signoff`` of commit ``c7fcb0d`` from a clean checkout and an
empty build folder (cores 0 to 7, 03:05 to 08:07) then rebuilt both
levels. The final databases and netlists of both levels are byte for byte
those of runs part-25 and top-37, and their GDS files differ only in the
dates of the library and structure records, so the layout and the figures
of run top-37 stand. The sign-off ended::

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

======================================  ====================  ====================
item                                    run top-37            run top-38
======================================  ====================  ====================
bench's chain search, top flops         1,000                 2,000
``gatesim`` items passed                21 of 22              22 of 22
top verdict                             SIGNOFF FAIL          SIGNOFF PASS
======================================  ====================  ====================

Every own script passed and rejected its bad input, and ``signoff run
--release`` passed at both levels, each in a folder of its own. The kit's
extra DRC rules ran on run top-37's GDS from 03:07 (cores 12 to 14):
``extra1`` and ``extra2`` ended with no marker after 7,313 and 6,560 s,
and the other decks had not finished when this record was written.
