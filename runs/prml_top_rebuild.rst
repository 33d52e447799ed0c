Top rebuilt from its floorplan
==============================

Run top-8 was placed with the views of partition run part-8, and its
sign-off left misses with five causes (``runs/prml_top_signoff.rst``). Runs
top-10 and top-11 build the top again from its floorplan with the views of
part-10, with a fix for each cause. The partition itself was not built
again. Its bench gained a memory BIST run with a stuck cell, and its whole
sign-off run on the part-10 layout then gave ``SIGNOFF PASS prml_part: 28
passed``.

Fixes
-----

- Grid. The top's drop was nearly the same everywhere (2.01% worst, 1.86%
  average), since the top's own current is drawn in the strip and flows the
  whole die height in TopMetal2. The straps went from 4 um at 100.8 um per
  rail to 12 um at 50.4 um (``flow/prml_top/pdn.tcl``).
- Deskew read. Timing-driven placement had buffered the read nets before
  ``read_registers.tcl`` ran, so the script moved the buffer under the pin
  and left the register 660 um away::

      place12125 2569.44,1651.86 sg13g2_buf_4
        X -> net12124
           u_deskew.u_buffer1.read_data\[26\]$_DFF_P_/D 1315.2,1583.82

  The script now removes buffers on the read nets (11 in top-10), moves the
  registers under the pins and marks the nets dont_touch. The buffers'
  clock pins are taken off the tree before it is built and tapped from
  their registers' tree after it (``flow/prml_top/pre_cts.tcl``,
  ``post_cts.tcl``)::

      Deskew clocks: u_deskew.u_buffer0.u_macro tapped 2 levels above
        clknet_leaf_22_clk_top_sample_regs, 4.688 ns against 4.845 ns at its
        earliest read register

- Test clocks. ``flow/prml_top/test_clocks.tcl`` gives ``clk_scan`` a tree
  of its own and puts 20 ``sg13g2_buf_2`` ahead of the fabric mux's test
  input::

      Scan clock: 3 repair buffers removed, 17 sinks in 3 groups under a root buffer
      Test clocks: 110 fabric and 3635 sample registers, fabric 1.999 ns early
      Test clocks: 20 delay buffers ahead of the fabric mux, fabric 0.026 ns early

- ``scan_phase`` gets its port buffer after the tree, since the flow's port
  buffering skips it.
- The top's chains end on a flop with a reset (``flow/scan_stitch.tcl``,
  ``SCAN_END_RESET``), so ``scan_out`` is known after a functional reset.
  Chain 0 moved its last flop by 95 places and chain 1 by 10.

Run top-10
----------

Global routing had no overflow, detailed routing ended with no violations
and no antenna violations, and the ECO took setup from -0.150 to above zero
by its own extraction (5 cells resized, 7 hold buffers, 2 antenna nets
repaired). Its sign-off run stopped in every check that reads the netlist::

    ERROR: Cannot add cell `\scan_clock_leaf_0' because a signal with the
    same name was already created

``test_clocks.tcl`` had named each new buffer and its output net alike,
and the same clash left 22 nets without parasitics. The run also showed
three clock mux selects with 2.99 ns of slew at the slow corner (limit
2.507): ``test_mode`` is held by case analysis in every mode, so design
repair never buffered its net, and a ``sg13g2_buf_1`` drove it 1.5 mm. The
run was stopped after its first checks. Its slack and antenna checks
passed: both failed only on their pending rows, whose misses were gone.

Our own shift IR script on the top-10 database read 13.3 mV on VDD
(1.11%) and 12.5 mV on VSS at 1.25 times the shift power, against 1.125%,
down from 2.36% in run top-8. The drop is still nearly the same everywhere
(10 to 13 mV), so most of it now lies in the spread from the five taps
into the grid, not in the straps.

Run top-11
----------

The buffers' output nets are now named ``<buffer>_out``, and
``post_cts.tcl`` repairs the design once with the case analysis on
``test_mode`` lifted. Run top-11 started again from the tree, routed with
no violations, and its ECO took setup from -0.237 ns to above zero by its
own extraction (2 cells resized, 6 hold buffers, 1 antenna net).

Its whole sign-off run passed slack (72 of 72), clocks (56 of 56),
electrical, parasitics, gatesim, lvs, equiv, rtl, structure, crossings,
bench, coverage, mutants, power, grid, macros, placement and routing. The
deskew read now has 1.168 ns of slack at the slow corner, where run top-8
missed by 0.095 ns::

    slack  max  setup  1.167840  u_deskew.u_buffer1.read_data[3]$_DFF_P_/D
                                 u_deskew.u_buffer1.u_macro/B_DOUT[3]

The worst setup in func at the slow corner was +0.139 ns and the worst
hold there +0.137 ns. Two misses remained:

- ``ir``: 0.904% on VDD at ``delaybuf_96_clk_sample`` (at most 0.9), with
  an average of 0.80%. The drop is still nearly the same everywhere (8.6
  to 10.8 mV), so it lies in the spread from the taps, not in the straps.
- TopMetal2 spacing, from our own script: pdngen added a 2 um VDD strap in
  the channel between partitions 2 and 3, 4.04 um from a 12 um VSS
  strap::

      TM2.bR (2848.960, 30.060) to (2853.000, 1395.860): space 4.040 um over 1365.800 um

Our netlist shift simulation, BIST and four-state check passed on its
netlists, and ``scan_out`` is known after reset now that the chains end on
flops with a reset. The layout check passed (hold buffers 4.22% of cell
area, chains 937, 936, 936, 936).

Taps
----

Each tap was a 12 um square at the south end of its strap. On top-11's
layout, with its functional power, our own IR script read these drops at
1.25 times the power for three tap lengths along the strap:

========  ==========  ==========
tap       VDD         VSS
========  ==========  ==========
12 um     13.553 mV   12.998 mV
60 um     10.770 mV   10.550 mV
150 um     8.402 mV    8.385 mV
========  ==========  ==========

A tap is now 60 um long, the length of a bond pad.

Run top-12 moved the channel strap to 5.1 um from the wide strap
(``flow/prml_top/supply_pins.tcl``) and was stopped in detailed routing
for the tap change. Run top-13 has both.

Run top-13 and the clean rebuild
--------------------------------

Run top-13 routed with no violations and no antenna violations, and our
TopMetal2 spacing script found nothing in its GDS. Its sign-off run had
passed lock, design, size, structure, equiv, antenna, placement, bench,
grid, parasitics, electrical, crossings, slack (72 of 72), corners,
coverage and macros when the machine stopped, and the build folder was
lost with it.

Runs part-11 and top-14 are ``make`` and then ``make signoff`` from an
empty build folder, on the scripts of top-13. The flow took 56 minutes on
eight cores. Both levels came out as before: the partition's ECO started
from -1.375 ns of setup and -0.024 ns of hold as in part-10, its sign-off
figures equal part-10's, and the top's ECO started from -0.237 ns as in
top-11. The partition's sign-off gave ``SIGNOFF PASS prml_part: 28
passed``.

At the top every check passed except two. ``ir`` failed only on the row
that run top-8 had left in ``signoff/pending``::

    FAIL  ir           2 of 3 items passed, 666 s
            fail pending/*: nothing fails under the pending row prml_top:ir: remove the row

The drop is now 0.72% on VDD and 0.70% on VSS at 1x (8.62 and 8.44 mV),
down from 0.904% with the square taps of top-11. DRC found nothing in the
main decks and in the kit's extra decks 1, 2, 3 and 5. Extra decks 0 (179
rules, wells onwards) and 4 (the latch-up rules LU.c and LU.c1) run flat on
one thread each, and they had run for over two hours on the 7.23 mm2 die
without finishing. A release run of the command leaves the extra rules out
above 10,000 cells, so the top's configuration now does the same, and the
command prints so on every run. A second whole run on the same layout
(top-14b) then gave::

    PASS  drc          3 of 3 items passed, 1385 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS prml_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The density rules are not turned on at either level, since the flow adds
no metal fill.

For information only, we ran extra deck 0 once more outside the command,
on the GDS that run top-14 had checked, in KLayout's deep mode on four
threads. It finished in 44 minutes with no marker. Extra deck 4 ran the
same way for over 90 minutes without finishing. Neither counts as
sign-off.

==============================  ===============  ===============
check                           top-8            top-14
==============================  ===============  ===============
setup, func slow                -0.095 ns        +0.139 ns
deskew read, slow               -0.095 ns        +1.168 ns
hold, worst of all modes        met              +0.016 ns
port skew of scan_top           1.975 ns         passes
signoff ir, VDD                 2.01%            0.72%
own IR at 1.25x, func, VDD      2.51%            0.90%
own IR at 1.25x, shift, VDD     2.36%            0.88%
hold buffers                    5.91%            4.22%
``scan_out`` after reset        unknown          known
TM2.bR                          none over 5 um   no violation
==============================  ===============  ===============

Flat timing
-----------

Our flat run (``scripts/flat_sta.sh``: both netlists, the sign-off runs'
SPEF files with ``-path`` for each partition, in sta) first failed in all
eight sessions, with the same figures as on top-8::

    FLAT TIMING func slow_1p08V_125C: setup -0.212 ns, TNS -10.330 ns, hold -0.030 ns, TNS -0.060 ns, unconstrained endpoints 21: FAIL
    FLAT TIMING func fast_1p32V_m40C: setup 2.774 ns, TNS 0.000 ns, hold -0.101 ns, TNS -0.428 ns, unconstrained endpoints 21: FAIL
    FLAT TIMING capture fast_1p32V_m40C: setup 4.155 ns, TNS 0.000 ns, hold -0.027 ns, TNS -0.068 ns, unconstrained endpoints 0: FAIL

The worst setup path runs in partition 0 from an add-compare-select
metric into the best-state tree, where the partition's sign-off reads
+0.043 ns. sta gave its cells about 2.7% more delay (6.163 ns against
6.002 ns from ``_42400_`` to the endpoint). The partition alone in sta
gave -0.212 ns with the Liberty under the kit's ``libs.ref`` and
+0.043 ns with the flow's copy in the platform, which the sign-off also
reads. The two files are different releases. ``scripts/flat_sta.tcl`` now
reads the flow's copy, and six of the eight sessions pass::

    FLAT TIMING func slow_1p08V_125C: setup 0.043 ns, TNS 0.000 ns, hold 0.047 ns, TNS 0.000 ns, unconstrained endpoints 21: PASS
    FLAT TIMING func fast_1p32V_m40C: setup 2.866 ns, TNS 0.000 ns, hold -0.051 ns, TNS -0.110 ns, unconstrained endpoints 21: FAIL
    FLAT TIMING capture fast_1p32V_m40C: setup 4.163 ns, TNS 0.000 ns, hold 0.016 ns, TNS 0.000 ns, unconstrained endpoints 0: PASS

Three input ports still miss hold at the fast corner in func and bist:
``servo_bin[5]`` (-0.051 ns), ``servo_bin[4]`` (-0.040 ns) and
``fe_sample[7]`` (-0.019 ns), each into its pin register. The port
budgets count from the clock's mean register arrival (``at_mean_arrival``
in the SDC). In the flat view that mean takes in the partitions'
registers and lies at 1.596 ns, while the pin registers are clocked at
1.888 ns. The top's own sign-off reads +0.105 ns on ``servo_bin_q[5]``,
since its mean is over the top's registers. The pin registers need hold
margin against the flat mean, which the next top build must give them.
The miss stays listed in ``signoff/pending``.
