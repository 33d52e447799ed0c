Mutant survivors of the benches
===============================

The mutants check of ``signoff run`` left four survivors at the partition
(run part-11) and seven at the top (run top-14b). We traced each one in
the RTL to what it changes at the ports of the level whose bench missed it.
Two change specified behaviour and are now caught by new bench tests. The
others change nothing that the interface note specifies, for the reasons
given below. The RTL is unchanged.

Partition
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - outcome
   * - 1, ``table_control.table_address[3]`` inverted
     - Every functional access of the target table (switch read, write-back,
       table request) goes to the word of bin ``B xor 2``. The BIST port
       addresses the macro directly.
     - not observable, see below
   * - 11, bit 3 of ``row0 + row1`` inverted in ``prml_square``
     - Nothing. Rows 2 to 6 are zero in bits 3 to 0, so the product changes
       in bit 3 alone, with no carry, and the metric is bits 13 to 6.
     - equivalent
   * - 19, bit 6 of the next value of ``channel_packing[2].queue0`` inverted
     - The flag toggles in every cycle that the register holds.
     - equivalent, see below
   * - 21, address bit 1 inverted in the downward March elements
     - Elements 3 and 4 visit the words of each group of four in the order
       1, 0, 3, 2 instead of 3, 2, 1, 0.
     - not observable, see below

An enumeration of all 128 magnitudes in Python, which is not kept in the
repository, gave the same metric with and without the inversion. The same
holds for top mutant 0.

Mutant 19 is read only when a block's flags move from ``queue0`` to
``queue1``. While detection runs, the sample valid never pauses between
clears, so block input ends are exactly 64 cycles apart. The inversion at
the load and the 63 toggles that follow cancel, and ``queue1`` receives the
right flags. The only entry taken after a different spacing is the one
that ``queue1`` takes at the first block end after a clear. It holds no
block's flags and leaves ``queue2`` at the third block end (S0 + 191),
before the first block completes, at least 247 cycles after its oldest
column.

Mutants 1 and 21 only move words within the table or change the order of
a complete March test. With a fault-free macro or the stuck cell of the
``bist_fault`` run, BIST takes the same 2,573 cycles and gives the same
``bist_fail``, and a complete BIST leaves every word at zero. They show in
two places only: the table contents after BIST is stopped early, which the
interface note leaves open (software reloads the tables after BIST), and
coupling faults between neighbouring words, which neither the
specification nor the memory models define.

Top
---

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - outcome
   * - 0, bit 5 of ``row0 + ... + row4`` inverted in ``prml_square``
     - Nothing. Rows 5 and 6 are zero below bit 10.
     - equivalent
   * - 14, ``shift_frame`` stuck at 1 in the capture term of
       ``enable_part[1]``
     - Partition 1 misses the capture pulse of every capture frame.
     - caught by ``test=scan``
   * - 23, ``read_index`` bit 0 stuck at 1 in the downward elements of the
       deskew BIST
     - Reads of even words go to the odd word above, which the same step
       writes with the element's pattern on the other port.
     - equivalent with the macro as modelled, see below
   * - 25, ``odd_first`` inverted in ``pick_odd`` of buffer 0's arbiter
     - With a word waiting on both links, the arbiter stays on the link that
       it served last instead of alternating.
     - not observable, see below
   * - 91, ``!run`` inverted in partition 2's BIST compare
     - Partition 2 never records a fault, so ``bist_fail`` ignores its
       memories.
     - caught by ``test=bist_fault``, with the configuration change below
   * - 95, partition 2's ``bist_done`` stuck at 1
     - The partition's own ``bist_done`` is always high.
     - masked at the top's ports, see below
   * - 100, ``u_output.write_pointer`` never reset
     - Nothing. The same reset sets the deskew clear and clears
       DETECT_ENABLE, so the clear is still high in the first cycle after
       the release and loads the pointer with 0, and while it is high no
       word is pushed.
     - equivalent

Mutant 14 is caught by a new part of the scan run. With ``scan_en`` low in
every frame each of the five domains takes one edge per frame, on phase 2,
and the resets stay inactive, so the design runs as in func mode at one
cycle per frame. The run raises ``bist_mode`` and needs ``bist_done`` within
4,000 capture frames with ``bist_fail`` low, and both low 8 frames after
``bist_mode`` falls. The design needs 3,089 frames. The mutant's partition 1
never starts its engine::

    BENCH FAIL scan: no bist_done within 4000 capture frames of bist_mode

Mutant 91 needs a faulty memory in partition 2. The top's configuration
used the kit's models for the 256-word macros, which cannot hold a fault.
The new run ``test=bist_fault`` takes the partition bench's models, with a
stuck cell in partition 2's second survivor memory
(``+memory_fault=part[2].u_part.survivor1,165,21,1``), and needs
``bist_fail`` high with ``bist_done``, in STATUS as well. Without the
plusarg the run fails, and so does the mutant::

    BENCH FAIL bist_fault: bist_done 1 bist_fail 0 with a stuck cell, expected 1 and 1

The configuration change that this run needs is to add
``model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]`` and
``model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]`` to the
``[[macro]]`` entries of those two macros in ``signoff/prml_top.toml``, as
the partition's configuration has them, and the run
``+test=bist_fault +memory_fault=part[2].u_part.survivor1,165,21,1`` to the
top's bench in ``designs/prml_top.json``. Run top-m1 used a copy of both
files with that change.

Mutant 23 reads, at every even word of elements 3 and 4, the word that is
written on the other port in the same cycle. Both models of the 512-word
macro return the old word then, which is the value that the element
expects, so every compare passes and the writes are those of the design.
Stuck cells at even words are still found by the upward elements 1 and 2.
The outcome rests on the modelled read-during-write behaviour.

Mutant 25 changes the order, not the timing, of the six words that
partitions 0 and 1 send for each half block in the same cycles. The last
word of the burst is written in the same cycle, so the slot start, which
waits for a word of every track, does not move. A word of partition 0 can
be written up to three cycles later. Around the end of a stall this can
move an overrun drop by those cycles, and a slot start in between makes the
drop unnecessary. It can also bound an erasure interval against the next
slot. The interface note fixes neither: a stall of at least 60 - Wmax slots
is absorbed, and the flags are a superset of the exact ones beyond four
erased runs. No test written from the specification can tell the two
orders apart.

Mutant 95 is masked by the top's BIST result, ``bist_run`` and the deskew
engine's done and all four partitions' done. The deskew engine needs
6 x 513 = 3,078 cycles of ``bist_run``, a partition engine about 2,570
(2,573 in the partition's ``bist`` run). Every
engine restarts when ``bist_run`` falls, the partitions see it one cycle
later, and in test mode every domain takes one edge per frame, so partition
2's done is always high before the deskew engine's. The partition bench
catches this kind of mutant at the partition's own ports.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before (part-11, top-14b)
     - after
   * - partition
     - all modules
     - 26 of 30
     - 26 of 30 (part-m1)
   * - partition
     - control logic
     - 20 of 20
     - 20 of 20 (part-m1)
   * - top
     - all modules
     - 26 of 30
     - 27 of 30 (top-m1 and top-m2)
   * - top
     - control logic
     - 17 of 20
     - 18 of 20 (top-m1), 17 of 20 (top-m2)

Runs part-m1 and top-m2 are mutants runs of the bench at the repository's
configuration, and run top-m1 is one at the configuration change above.
All runs were ``signoff run --only bench,mutants``, so the draws are those
of the last runs. The partition bench is unchanged, and its 12 runs pass.
The top bench has 11 runs in top-m1 and passes them all, with 13.4 s of
simulation in all. The scan run grows from 51 to 177 us of simulated time
(0.13 to 0.22 s), and the ``bist_fault`` run takes 0.05 s.

Not checked: coupling faults, which the memory models cannot hold, and the
drop and erasure corners of mutant 25, which no specified figure covers.
