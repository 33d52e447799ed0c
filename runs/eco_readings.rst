Two readings of the top's ECO
=============================

The top's ECO (``flow/eco.tcl``) reads the extraction of the routed
database. Its functional pass trims the partitions' clock branches and
repairs setup, and its four test-mode passes (shift and capture, slow and
fast) repair hold with a margin of 0.05 ns. Release 1.3 (run top-32) showed
two readings of that ECO which the sign-off and the clock tree script did
not confirm. This record gives the cause of each, read on run top-32's
databases, the fix, and the runs that show it.

Hold at the top domain gate
---------------------------

The worst hold of release 1.3 at sign-off is +0.0416 ns, in capture and in
shift at the fast corner, from ``u_scan_clock.wait_count[0]`` to the enable
of the top domain gate (``u_scan_clock.u_top_gate.u_cell/GATE``). The
capture pass at fast had repaired that endpoint and stopped, since it read
more than its margin there::

    == 5_4_eco_capture_fast.log (run top-32)
    worst slack min 0.003
            0 |       0 |       0 |            0 |    +0.0% |   0.003 |   0.000 | u_scan_clock.u_top_gate.u_cell/GATE
        final |       0 |       1 |            0 |    +0.0% |   0.063 |   0.000 | u_scan_clock.u_top_gate.u_cell/GATE

The pass thus read 0.0212 ns more than the sign-off on this path, and the
sign-off reads it 0.0084 ns under the margin. We read the path in one
OpenROAD session as the pass reads it (run top-32's ECO database, the
capture constraints from ``sdc/prml_top.sdc`` with ``PRML_MODE=capture``,
the three fast views that the pass loads, ``5_4_eco_fast.spef``) and as the
sign-off reads it (its database, its five fast views, its extraction
``fast_1p32V_m40C.spef``), and then the pass's session with the sign-off's
extraction:

=====================================================  ========  ========
session (capture, fast)                                slack     from
                                                       (ns)      sign-off
=====================================================  ========  ========
pass: ECO views, derates of the SDC, ECO's extraction  +0.0628   +0.0212
pass, with the sign-off's extraction                   +0.0416   0.0000
sign-off                                               +0.0416
=====================================================  ========  ========

The libraries and corner, the derates (0.95 and 1.05 from the SDC in both),
the clock reconvergence pessimism (-0.0060 ns in both), the uncertainty and
the library hold time add nothing: both clock paths read the same to
0.1 ps. Under the shift constraints the pass's session and the sign-off
read the same two figures, +0.0628 and +0.0416 ns. The whole
0.0212 ns is parasitics. The sign-off's extraction is the flow's own
extraction of the final database (``6_final_fast.spef`` and the sign-off's
file are the same apart from the date), so the method of extraction adds
nothing either. The ECO's extraction is of ``5_3_fillcell.odb``, before
all five passes, and four nets of this path changed after it:

=============================  ===========  ========  ========  ========  ==============================
stage                          its output   wire,     wire,     delay,    change after the extraction
                               net          ECO (fF)  sign-off  ECO less
                                                      (fF)      sign-off
                                                                (ns)
=============================  ===========  ========  ========  ========  ==============================
``wait_count[0]`` CLK to Q     its Q        4.1       5.1       -0.0019   routed again
``_11993_``                    ``_07151_``  1.1       2.1       -0.0025   routed again
``_11994_``                    ``_07152_``  18.1      6.9       +0.0192   two loads behind ``hold14775``
``_23931_`` and ``wire14116``  enable_top   33.4      36.7      +0.0065   slower input, routed again
sum of the stages                                               +0.0213   (+0.0212 on the path)
=============================  ===========  ========  ========  ========  ==============================

The largest part is ``_07152_``. The shift pass at fast put ``hold14775``
on it for other endpoints and moved two of its loads behind that buffer,
and every later pass reads the old network with those two pins
unconnected (``STA-1651 ... _23928_ not connected to net _07152_``): up to
18.9 fF of wire against 6.9 fF on the net as it was routed again. The new
buffer's own output net reads no wire at all (``net14770``, 0 against
4.5 fF). With less load on ``_07152_`` the path from ``wait_count[0]`` got
faster, which no pass saw: the shift pass at fast read its own change on
the same old network and ended at +0.053 ns on this endpoint, and the two
capture passes read +0.063 ns. Trial top-32-eco-a (below) repeats the
functional and shift passes of run top-32 to the same figures. On it the
functional pass leaves these four nets as extracted and the two shift
passes change them, and a fresh extraction after the shift pass at fast
reads the path at +0.0416 ns, as the sign-off does on the final layout.

Fix. Each test-mode pass now reads an extraction of its own input
database. The top-eco recipe runs ``flow/eco_extract.tcl`` with
``ECO_MODE`` set before each test-mode pass; it then reads
``5_4_eco.odb`` instead of ``5_3_fillcell.odb`` and writes
``5_4_eco_test_{nominal,slow,fast}.spef`` (no netlist), and a test-mode pass
reads ``5_4_eco_test_CORNER.spef``. The functional pass and the
partition's ECO are unchanged. The Makefile's change is one command in the
test-mode loop of the top-eco recipe, ahead of each pass::

    $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$${mode}_$$corner \
      ECO_MODE=$$mode && \

The same stale reading hid a test clock trim. The shift pass at slow
resizes ``scan_top``'s delay line to the fabric mux, and its nets are
routed again. On the old extraction the capture pass at slow then read the
fabric registers on its mean and left them; on the fresh one it reads what
the clock tree script read on release 1.3 and trims once more::

    Test clock trim: 110 fabric registers -0.000 ns from the other 3718 registers' mean on scan_top (slow), now -0.000 after no change          (run top-32)
    Test clock trim: 110 fabric registers -0.029 ns from the other 3718 registers' mean on scan_top (slow), now -0.003 after test_clock_delay_5 sg13g2_buf_2 to sg13g2_buf_1    (trial top-32-eco-a)

Partition clocks after the trims
--------------------------------

In run top-32 the functional pass left partition 1 at -0.061 ns from the
top's mean at slow, and the clock tree script read it at +0.011 ns on the
sign-off's layout::

    ECO: part\[1\].u_part clock -0.221 / -0.051 ns (slow / fast) from the top's mean, now -0.061 / -0.002 after part_1_u_part_trunk_4_1 sg13g2_buf_16 to sg13g2_buf_2
    flat  func  slow_1p08V_125C  clk_sample  top    3734  4.138  4.288  4.456  0.318
    flat  func  slow_1p08V_125C  clk_sample  part1  3806  4.064  4.299  4.465  0.401

We ran the PARTITION CLOCKS block of run top-32's functional pass in a
session on copies of its database, tables and extraction, wrote the
netlist with its four resizes, and read that netlist flat with
``scripts/clock_tree.tcl`` on the same extraction, as the Makefile's
``eco_clock`` does. On the same change the estimate and the flat reading
agree within 0.003 ns:

=========  ===============  ===============  ===============  ===============
partition  ECO estimate     flat, same       flat, after the  sign-off flat
           after the trim   resizes, same    functional       (clock tree
           (slow / fast)    extraction       pass's routing   script)
=========  ===============  ===============  ===============  ===============
part0      +0.023 / +0.012  +0.026 / +0.012  +0.026 / +0.013  +0.026 / +0.013
part1      -0.061 / -0.002  -0.060 / -0.002  +0.011 / +0.026  +0.011 / +0.026
part2      -0.009 / +0.020  -0.008 / +0.020  +0.012 / +0.028  +0.012 / +0.028
part3      -0.018 / +0.010  -0.016 / +0.009  -0.015 / +0.010  -0.015 / +0.010
=========  ===============  ===============  ===============  ===============

Each suspected part of the estimate, read on the same session:

- The top's mean, measured once before the trims, is 4.2874 / 1.8695 ns
  before and after all four trims: 0.0000 ns.
- Each trim leaves the other three partitions' ``clk`` arrivals unchanged
  to 0.0001 ns, so a resize on one branch moves no other branch, and the
  flat correction of a partition trimmed later holds no earlier trim.
- The transition at ``clk`` stays 0.09 ns (slow) behind the fixed last
  stage, 0.10 ns for part0 behind its ``buf_1``. The partitions' own delay
  from ``clk`` to their registers' mean (flat mean less the pin's arrival,
  to the table's 0.001 ns) moved by +0.001 / -0.000 ns in part1 and
  +0.003 / -0.000 ns in part0. This is the 0.003 ns above.
- Every partition register takes the rising edge at ``clk``, the edge the
  estimate reads: no part.

The difference lies in the routing after the trims. The ECO removes the
wires of every net that reaches a resized cell and routes them again, as
it must, since a ``buf_2`` has its pins elsewhere than a ``buf_16``. The new
routes of part1's branch came back longer than the extracted ones:

===================================  ==========  ==========
net (wire, nominal)                  extracted   rerouted
===================================  ==========  ==========
``part_1_u_part_trunk_4_1_x``        32.2 fF     44.7 fF
``part_1_u_part_trunk_3_2_x``        56.1 fF     80.1 fF
``part_2_u_part_trunk_4_1_x``        40.5 fF     45.3 fF
``part_0_u_part_trunk_4_1_x``        23.7 fF     23.7 fF
``part_3_u_part_trunk_4_1_x``        42.7 fF     42.3 fF
===================================  ==========  ==========

The extra 12.5 fF behind part1's ``buf_2`` and 24 fF ahead of it make the
+0.071 ns (slow) and +0.028 ns (fast) between the second and the third
column. The values after the functional pass's routing are those of the
sign-off: the test-mode passes do not touch the branches.

Fix. The estimate needs no correction for the resize itself. What it
cannot see is its own rerouting, so the functional pass now extracts its
routed result after writing the database (extraction drops the router's
patches) into ``5_4_eco_routed_{nominal,slow,fast}.spef``, reads it, measures
the top's mean again and logs each partition's estimate with the same flat
correction::

    ECO: part\[1\].u_part clock ... from the top's mean after routing

In trial top-32-eco-b (below) that reading agrees with the clock tree
script's flat reading of the same database within 0.002 ns:

=========  ===================  ===================
partition  ECO after routing    flat, same database
           (slow / fast)        (slow / fast)
=========  ===================  ===================
part0      +0.024 / +0.012      +0.026 / +0.013
part1      +0.010 / +0.026      +0.011 / +0.026
part2      +0.010 / +0.027      +0.012 / +0.028
part3      -0.017 / +0.010      -0.015 / +0.010
=========  ===================  ===================

The trims still choose their sizes on the extraction before routing.

Runs
----

All runs start from copies of run top-32's inputs to the ECO
(``5_3_fillcell.odb``, its extraction, the flat clock tables and the
partition's views), in the ORFS flow with ``NUM_CORES=3``, and skip the
first extraction and the flat clock sessions, whose outputs are run
top-32's.

- Trial top-32-eco-a runs the top-eco recipe's passes as fixed: the
  functional pass as in run top-32 (without the reading after routing),
  then each test-mode pass after
  ``flow/eco_extract.tcl`` with ``ECO_MODE``. Its result is extracted the
  same way and read as the sign-off reads it (its five fast views, the
  SDC's derates, the extraction of the final database).
- Trial top-32-eco-b is the fixed functional pass alone. Its result is the
  same database as trial top-32-eco-a's functional pass, which the clock
  tree script read flat after a fresh extraction.

Trial top-32-eco-a repeats run top-32's functional and shift passes to
the same log figures. With the fresh extractions no later pass meets a
stale pin (``STA-1651``: 0, 6, 26 and 26 warnings in run top-32's four
test-mode passes, none in the trial's). The capture pass at fast starts
from the true state of the top gate, repairs it with two hold buffers and
ends where the sign-off's way of reading puts the result. The worst hold
is then at partition 1's domain gate
(``u_scan_clock.part[1].u_gate.u_cell/GATE``, +0.0534 ns in run top-32's
sign-off):

==============================================  ==============  ===================
hold at fast (ns)                               run top-32      trial top-32-eco-a
==============================================  ==============  ===================
capture pass at fast, first reading (log)       +0.003          +0.009
capture pass at fast, last reading (log)        +0.063          +0.053
same pass, its session on its result: worst     +0.0628         +0.0534
  ``wait_count[0]`` to the top gate's enable    +0.0628         +0.2990
result read as the sign-off reads it: worst     +0.0416         +0.0531
  ``wait_count[0]`` to the top gate's enable    +0.0416         +0.2993
shift, result read as the sign-off reads it     +0.0416         +0.0531
==============================================  ==============  ===================

Trial top-32-eco-b's log after routing and the flat reading of the same
database are in the second table of "Partition clocks after the trims".

The passes took 11 to 19 minutes each on three cores that other jobs
shared. Not run: the final stage, the sign-off itself and the clock tree
script on trial top-32-eco-a's result; the slow corner's readings of the
result; the partition's ECO, which runs neither change. The fixed
functional pass of trial top-32-eco-b was run before the check of the
scaled files' ``C_UNIT`` line was added to its new block; that check was
seen to fail on a file without the line.

Open
----

- The partition trims choose their sizes on the extraction before routing
  and the pass only reports the routed result. A branch that its new
  routes move (+0.071 ns for part1 at slow in run top-32) is left as
  routed. A second trim would reroute its nets again, so a cure needs
  routes that survive the resize or a trim that keeps the branch's
  driver. Both readings stay within the plan's bounds in run top-32.
- A test-mode pass still reads the nets of its own repair on the old
  network or without wire (``_07152_`` and ``net14770`` above), so it
  can stop short of its margin, as the shift pass at fast did on the top
  gate (+0.053 ns in its log, +0.0416 ns on the extraction after it). The
  next pass now reads the true figure and repairs it; after the last
  pass (capture at fast) only the sign-off reads it. Estimating the
  repair's own nets (placement estimates set before the extraction is
  read, so that the resizer updates only the nets it changes) was not
  tried.
- The extraction before each test-mode pass adds four extractions to the
  top's ECO.
