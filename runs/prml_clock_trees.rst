Release 1.1: the top's clock trees
==================================

Release 1.0 left the top's ``clk_sample`` tree with 1.693 ns of skew over
the top's own registers at the slow corner and 1.836 ns over the whole
block, the four partitions' register means 0.34 ns apart and the top's mean
0.19 to 0.53 ns after theirs (clock tree script on runs part-12 and top-18).
The tree was the tree builder's, corrected afterwards by moves. This record
covers the runs that rebuilt it to the plan in the Dandelion-PRML plan,
section "Clock trees", and the corner views of the partition.

Erasure flag paths
------------------

Run top-17 gave the erasure flag registers ``u_deskew.u_read.erased_2`` an
on-mean clock and missed setup there by 0.38 ns. We read the worst path into
them on the tree builder's tree without any move (a trial tree on run
top-18's placement, placement parasitics, before timing repair)::

    Startpoint: u_deskew.u_read.track_1[0]$_DFF_P_
    Endpoint: u_deskew.u_read.erased_2[3]$_DFF_P_
       4.380 ^ u_deskew.u_read.track_1[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       4.741 v u_deskew.u_read.track_1[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       5.343 ^ _17114_/Y (sg13g2_inv_1)
       ...
       7.811 ^ place10957/X (sg13g2_buf_1)
       8.729 v _17722_/Y (sg13g2_nand3_1)
       ...
      11.892 v u_deskew.u_read.erased_2[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       0.599   slack (MET)

The path is 7.15 ns of logic in one stage: the track number fans out to a
12-to-1 select of the track's four intervals (84 bits), which then feeds
four 10-bit comparisons per interval. It met only with the late leaf that
the 1.0 tree happened to give its endpoints. The cause is the logic depth,
so the select now has a register stage of its own
(``rtl/top/prml_deskew_read.v``): the selected intervals, the first byte and
the straddle flag are registered, and the comparison feeds ``erased_3``
directly. ``erased_2`` was a plain delay stage before, so the latency of
every word and flag is unchanged, and the top bench passes unchanged. The
change adds 91 flops.

Tree trials at the tree step
----------------------------

Each trial ran the tree step alone on a saved placement and was judged on
placement parasitics at the slow corner, before any routing.

==========================================  =========  ===========  =============================================
trial                                       top skew   partitions   result
==========================================  =========  ===========  =============================================
tree builder, partition pins off the tree   0.362 ns   not fed      the top's own tree is good; bypass registers
(run top-18's placement)                                            0.2 ns late
each partition's mux beside its pin         0.605 ns   0.2 to 0.4   no gain; the muxes stay where the placer
(run top-18's placement)                               ns early     puts them
partition muxes on the top's tree,          --         up to 0.19   255 delay buffers; trimmed at slow, the
trimmed at slow (run top-20's placement)               ns apart     fast corner was up to 0.19 ns off
                                                       at fast
partition muxes tapped from the top's       --         1.15 ns      no tap is early enough, even from the
register tree (run top-20's placement)                 late         root of the top's tree
pins on the tree, trimmed for both          0.737 ns   +0.02 to     94 registers over 0.25 ns late, around
corners (run top-21, tree step)                        +0.07 slow   deskew buffer 1
==========================================  =========  ===========  =============================================

Run top-20 trimmed the partition pins at the slow corner alone, adding
buffers one size at a time, and stopped at its tree step: partition 1 took
nine buffers and ended 0.107 ns late at slow and 0.087 ns early at fast.
A chain of small buffers is relatively faster at the fast corner than the
top's trunk, whose delay is more wire. The trim now picks each buffer for
both corners, and the tree step estimates its wires with the sign-off's
capacitance scale at each corner.

Run top-21's tree step left 94 of the top's registers more than 0.25 ns
after the mean. The slowest tree stages were all leaf feeds across deskew
buffer 1::

    STAGE 0.636 clkbuf_leaf_97  fed by clkbuf_5_25_1 at (1954.6, 1882.4), leaf at (2809.9, 1742.6)
    STAGE 0.630 clkbuf_leaf_83  fed by clkbuf_5_25_1 at (1954.6, 1882.4), leaf at (2760.0, 1776.6)
    STAGE 0.573 clkbuf_leaf_61  fed by clkbuf_5_24_1 at (2672.2, 1882.4), leaf at (1900.3, 1750.1)

The two branch buffers sit at the buffer's two northern corners, and each
feeds the leaves on the other side, 800 to 1,000 um away. The tree step now
feeds any leaf more than 300 um from its branch buffer from the nearest
branch buffer of the same tree that arrives within 0.1 ns of its own. On the
same tree that moved 38 leaves and brought the skew over the top's
registers to 0.361 ns, with none over 0.25 ns from the mean. Run top-21 was
stopped in detailed routing and run top-22 built the tree again with it.

Run top-22
----------

Run top-22 built the tree with the leaf step and the partition trim, and
went through routing and the ECO (setup from -0.218 ns to +0.102 ns with
one resize and one hold buffer). Its sign-off failed three checks::

    FAIL  slack    hold/capture/fast_1p32V_m40C: -0.027011 ns (at least 0),
                   hwdata[21] to u_ahb.request_data[21]$_DFF_P_/D
    FAIL  gatesim  final/test=scan: fails from seed3: BENCH FAIL scan: no
                   bist_done within 4000 capture frames of bist_mode
    FAIL  clocks   port_skew/func/slow_1p08V_125C/clk_sample: 0.97904 ns
                   (at most 0.5), u_deskew.u_output.fmt_word[28]$_DFF_P_/CLK
                   at 4.902, mean 3.923; 36 of 146 port registers over

The netlist simulation of the scan run stopped with the top's memory BIST
unfinished. A copy of the bench with the BIST state printed at the failure
showed all four partitions done and the deskew engine waiting at element 0,
with buffer 1's handover not ready. Synthesis had re-encoded the handover's
state machine one-hot (six flops), and the recovery that its RTL's default
branch gives was gone: the scan load of seed 3 left all six flops at 0,
which no transition leaves. The top is now synthesized with ``-nofsm``, so
every state machine keeps the encoding and the recovery of its RTL.

The formatter's output registers hang on the clock gate
``u_deskew.u_output.u_word_gate``, which the tree builder fed from its
sparse tree of clock gates 1,034 um away. The clock nets' repair then
strung nine wire buffers to it, 1.77 ns from ``clkbuf_2_1_0`` to the gate
on the extracted layout, where the placement estimate had the gate's
registers on time. The leaf step now also moves clock gates, and leaves
fed through such wire buffers, to the tree buffer within 300 um whose
output arrives nearest their own input. On run top-22's tree it moved 44
leaves and gates, and the estimate at the tree step gave 0.359 ns of skew
with no register over 0.25 ns from the mean.

The hold miss at ``hwdata[21]`` is on an AHB input in test mode, where
``scan_top`` reaches the AHB registers through 22 delay buffers ahead of
the fabric mux and the fabric tree. The routed clock reached them up to
0.11 ns later than the placement estimate that the test-mode hold repair
worked on. That repair now asks the test-mode inputs for 0.15 ns more hold
than their budget.

Runs top-23 and top-24
----------------------

Run top-23 took the fixes above, and its tree step put the partitions
0.07 to 0.13 ns early at both corners, as now aimed. But 104 of the top's
registers lay over 0.25 ns after the mean at the estimate, up to 1.27 ns,
east of deskew buffer 1. The latest clock path::

    4.527 ^ clkbuf_5_25_1_clk_top_sample_regs/X (sg13g2_buf_16)
    4.692 ^ wire13734/X (sg13g2_buf_8)
    ...
    5.834 ^ wire13731/X (sg13g2_buf_16)
    5.971 ^ clkbuf_leaf_72_clk_top_sample_regs/X (sg13g2_buf_16)
    5.973 ^ u_deskew.u_read.first_byte_1[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

The leaf step had fed that leaf at the arrival at its own input, behind
seven wire buffers, which kept it late. A leaf is now fed at the arrival of
the tree buffer ahead of the wire buffers, while a clock gate keeps the
arrival at its own input. Run top-23 was stopped in detailed routing, and
run top-24 built the tree again.

Views true to each corner
-------------------------

The slow and fast views were written from the flow's extraction, which is
the typical one, while the sign-off scales capacitance by 1.12 at slow and
0.88 at fast. ``flow/abstract.tcl`` now writes each corner's Liberty view
and clock arrival file from a copy of the extraction scaled so. On run
part-12's database the partition's register mean behind its ``clk`` pin
moved from 1.404 to 1.425 ns at slow and from 0.681 to 0.669 ns at fast.

``scripts/view_check.sh`` times one input and one output of each level on
its view, as the only cell of a wrapper, and on the flat netlists with the
sign-off's extraction at the same corner, with the same bare constraints.
It takes the arc as the period less the slack, and compares without
derates, and with the sign-off's 5% derates on cell and net delays. On run
part-12's views:

===============================  ======  =========  =========  =======
arc                              corner  flat (ns)  view (ns)  view
===============================  ======  =========  =========  =======
``smp_sample[0]`` setup          slow    -0.709     -0.709     -0.00%
``dec_valid`` clock to output    slow    2.289      2.288      -0.03%
``smp_sample[0]`` setup          fast    -0.410     -0.410     -0.00%
``dec_valid`` clock to output    fast    0.998      0.998      -0.03%
``dec_valid``, derated           slow    2.403      2.403      -0.03%
``smp_sample[0]``, derated       slow    -0.622     -0.709     +13.88%
===============================  ======  =========  =========  =======

On the views of the clean run (runs part-14 and top-26) the top's arcs
agree as closely: ``fe_sample[0]`` asks -2.234 ns of setup at slow and
-1.090 ns at fast on both, and ``fmt_valid`` leaves its register 5.093 ns
(slow) and 2.228 ns (fast) after the clock on both, within 0.02%.

The view's delay arcs take the top's derates as any cell does. A setup arc
does not: behind it lie the partition's data path and clock tree, which
the flat timer derates by 5% either way, so at slow the view asks 0.087 ns
less setup of ``smp_sample[0]`` than the flat timer. The script reports
the derated setup arcs without a bound. The flat timing script,
which times both levels' netlists together, remains the check of the
partition boundary.

Run top-24 gave the leaf step's new rule no leaf to move that the old one
had not: of the leaves behind wire buffers east of deskew buffer 1, none
had a tree buffer within 300 um arriving within 0.1 ns of the time meant
for it (``clkbuf_leaf_72`` is 1,158 um from ``clkbuf_5_25_1``). Its tree
step left 124 registers over 0.25 ns from the mean at the estimate, up to
+0.62 ns. A trial that widened the search to 400 um and 0.2 ns (run top-25,
stopped at the tree step) moved 51 leaves and gates and left 162
registers over 0.25 ns, from -0.39 to +0.53 ns, so it was not kept.

Clean run of the 1.1 candidate (runs part-14 and top-26)
---------------------------------------------------------

One ``make signoff`` of commit ``00d95b7`` was started from a clean
checkout beside the locked targets, with an empty build folder, while run
top-23 was still being read. Three later commits were pulled into its
checkout before the steps that read their files: ``a9296d0`` (the ECO's
partition trim and the tree step's early target) during the partition's
detailed routing, before any step that reads ``flow/eco.tcl`` or
``flow/prml_top/post_cts.tcl``; ``2e1b73c`` (the leaf rule for wire
buffers, and the die picture) during the top's placement, before its tree
step; and ``79e8aa2`` (``runs/signoff.csv``) before any sign-off step. Its
top database is the one that run top-24 would have given, and the work
tree's run top-24 was stopped. We read the top's sign-off items from a
sign-off of the clean run's top database started from the work tree
(every check but drc, lvs, gatesim, mutants and coverage), and ran our
clock tree, flat timing, view check and IR scripts on the same files.

The clean run's own sign-off steps ended::

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL prml_top (not signed off): 29 passed; failed: slack, electrical;
                 not applicable: frozen, rebuilt, faults

and its gate-level scan runs of the top reached BIST done after 3,088
capture frames from all four starting states (ones, seeds 1 to 3). The
partition's final database is identical to run part-12's, byte for byte.
The top's power in the workload window is 227.90 mW with its partitions,
of which the sign-off counts 15.21 mW as clock power. Its own scripts then
passed the staggered shift, memory BIST and four-state simulations on the
final netlists, each also rejecting its bad inputs, and failed flat timing
on the test-mode hold path below. The clock tree script failed its bounds
(below), and the view check, IR at 1.25 times (both levels, func and
shift), TopMetal2 spacing and layout checks passed, each rejecting its bad
input. The top's chains are 957 flops each, its hold buffers 4.98% of its
cell area (1.0: 3.82%), and its strip density 36.8%. The run ended::

    make signoff: failed: signoff_prml_top flat clock_tree

The ECO trimmed the partition pins on the extraction::

    ECO: part[0].u_part clock -0.113 / -0.045 ns (slow / fast) from the top's mean, now -0.004 / -0.007 after resize sg13g2_buf_4
    ECO: part[1].u_part clock -0.055 / -0.021 ns (slow / fast) from the top's mean, now +0.033 / +0.017 after add sg13g2_buf_16
    ECO: part[2].u_part clock -0.075 / -0.032 ns (slow / fast) from the top's mean, now +0.006 / -0.008 after add sg13g2_buf_8, remove
    ECO: part[3].u_part clock -0.168 / -0.037 ns (slow / fast) from the top's mean, now -0.013 / +0.016 after resize sg13g2_buf_4

The top's sign-off items that failed::

    FAIL  slack       hold/capture/slow_1p08V_125C: -0.073483 ns (at least 0),
                      u_registers.response_data[25]$_SDFFCE_PN0P_/Q to
                      u_ahb.hrdata[25]$_DFFE_PN0P_/D; 10 of 12120 endpoints miss
    FAIL  electrical  slew/func/slow_1p08V_125C: 1 pins over; worst
                      u_deskew.u_buffer0.u_macro/B_BIST_MEN 0.6035 ns (at most 0.5952)

``clocks`` passed (port skew 0.299 ns, run top-22 0.979 ns). The clock tree
script, in ns:

================================================  ===============  ===============  ======
figure                                            release 1.0      top-26           bound
================================================  ===============  ===============  ======
``clk_sample`` skew, top's registers, slow/fast   1.693 / 0.663    1.586 / 0.640    0.50
farthest top register from the mean, slow         1.071            1.246            0.25
``clk_sample`` skew, whole block, slow            1.836            1.586            0.90
partition means, spread, slow / fast              0.339 / 0.126    0.121 / 0.059    0.10
top mean from a partition mean, slow / fast       0.529 / 0.177    0.075 / 0.032    0.05
``scan_top`` skew, top's registers, slow          1.274            1.586            0.50
================================================  ===============  ===============  ======

The partitions now meet the top at the fast corner, and at slow partition
0's register mean lies 0.075 ns after the top's. The skew bounds are
missed by the leaves east of deskew buffer 1 that the tree step could not
move. Flat timing passes func and bist (setup +0.098 ns, hold +0.058 ns at
fast) and fails capture and shift on the AHB path above. The worst setup
path at slow is ``u_deskew.write[0].u_arbiter.word_track[1]`` to
``u_deskew.write[0].update_horizon[4]`` at +0.098 ns, the path class that
the ECO repaired from -0.193 ns.

Our IR script at 1.25 times each power, on the same files (the partition
on run part-12's, the same database):

=========================  ============  ============  ============  ============
level                      func VDD      func VSS      shift VDD     shift VSS
=========================  ============  ============  ============  ============
partition (share 0.75%)    0.116%        0.190%        0.242%        0.179%
top (share 1.125%), 1.0    0.881%        0.872%        1.105%        0.973%
top, top-26                0.929%        0.877%        0.862%        0.826%
=========================  ============  ============  ============  ============

The top's own power in the workload window is 33.14 mW (1.0: 31.16 mW), of
which the clock network's cells take 15.30 mW (1.0: 13.92 mW), and 35.51 mW
in shift (1.0: 35.22 mW). The shift drop on VDD fell from 1.105% to
0.862% with about the same power; we have not looked into where the drop
moved.

ECO trials on run top-26's databases
------------------------------------

After the clean run, two additions to the ECO were tried on copies of run
top-26's databases, and are in main's flow. No clean run has built them
yet.

- A pass in each test mode (``ECO_MODE``), on the functional pass's
  database, repairs hold alone under that mode's constraints, read on
  their own because the flow's constraints hold ``clk_scan`` still. On run top-26's
  ECO database the capture pass found 58 endpoints under its 0.05 ns
  margin, down to -0.172 ns, and inserted 10 hold buffers. Extracted again
  and timed by the flow's constraints at slow and fast, capture hold was
  +0.006 ns and shift hold +0.017 ns, where the sign-off had read
  -0.073 ns.
- Design repair after the functional pass's timing repair, tried on run
  top-26's routed database, found the one slew violation and one fanout
  violation and inserted one buffer, but the pass then stopped with "the
  ECO left nets unrouted". It was taken out of the flow again, and the
  slew stays open.

The next steps follow from the causes: a clean run with the test-mode hold
passes, a repair of the SRAM pin's slew that the ECO's routing takes in,
and leaves around deskew buffer 1 built as sink groups of their
own before the tree builder runs, rather than moved afterwards.

ECO passes one corner a session (trials top-26-eco-a and top-26-eco-b)
----------------------------------------------------------------------

Both trials start from run top-26's database before its ECO
(``5_3_fillcell.odb`` with its extraction), in a flow variant of their
own, and run the functional pass and the four test-mode passes that main
then held. After each, the database was extracted again and timed one
corner a session, with the sign-off's constraints for each mode, as the
sign-off times them.

Trial top-26-eco-a (commit ``5a2e60d``) loaded both corners in each test
pass. Its slew step met the SRAM pin (below), and its passes left capture
and shift hold at +0.006 and +0.017 ns, but functional setup failed::

    Startpoint: part[3].u_part (rising edge-triggered flip-flop clocked by clk_sample)
    Endpoint: u_ahb.u_acknowledge_sync.stage[0]$_DFF_P_ (clocked by clk_fabric)
      2.551    2.551 ^ part[3].u_part/scan_out[0] (prml_part)
      0.786    3.337 ^ hold14687/X (sg13g2_dlygate4sd3_1)
      ...
      4.973   data arrival time, 4.559 required (max_delay 5 ns)
     -0.413   slack (VIOLATED)

The delay cell ``hold14687`` came from the capture pass. Timed with both
corners loaded, the functional pass's database read capture hold of
-0.173 ns at this scan input and -0.14 ns at partition 0's
``smp_dropout[1]``; timed one corner a session it read -0.073 ns at slow
and -0.025 ns at fast, on the AHB response path alone, the sign-off's
figures for run top-26. With both corners in one session the test modes'
generated clocks (``scan_part0`` to ``scan_part3`` and ``scan_top``, from
``clk_scan``) take the slow corner's latency up to their divider at the
fast corner too, so the pass repaired hold misses that the sign-off does
not read, and the delay cell cost the functional path 0.786 ns. The
earlier trial of the test passes (previous section) was timed with both
corners loaded as well, and did not time functional setup; its +0.006 ns
is withdrawn.

Trial top-26-eco-b (commit ``e2d0e91``) runs each test pass once a corner
(``CORNERS=slow``, then ``fast``), which is now the flow::

    pass            endpoints under the 0.05 ns margin   hold buffers
    func            3                                    3 (and 4 resized for setup)
    shift, slow     17 (down to -0.076 ns)               5
    shift, fast     2                                    1
    capture, slow   1                                    0
    capture, fast   1                                    0

Extracted again and timed one corner a session:

========  ==============  ==============
mode      setup (slow)    hold (slow / fast)
========  ==============  ==============
func      +0.096 ns       +0.240 / +0.061 ns
capture   +3.199 ns       +0.029 / +0.017 ns
shift     +2.430 ns       +0.029 / +0.017 ns
========  ==============  ==============

with no slew or capacitance violation. The slew step found the one pin of
run top-26's sign-off, ``u_deskew.u_buffer0.u_macro/B_BIST_MEN`` (0.60 ns
against 0.5952 ns at slow, as the sign-off read), driven by ``place10150``,
a ``sg13g2_buf_2`` 381 um away, and resized it to ``sg13g2_buf_4``; only the
driver's nets were routed again. The clean run of release 1.1 builds
these passes from its own commit.

The tree step's test-mode hold repair (``flow/test_hold.tcl``) also loads
both corners, and so may repair misses that the sign-off does not read;
its hold buffers are 4.98% of the top's cell area (1.0: 3.82%). It was
left unchanged for release 1.1, since changing it rebuilds the top from
its tree step, and it is listed as a next step.

Clean run of release 1.1 (runs part-15 and top-27)
--------------------------------------------------

One ``make signoff`` of commit ``e2d0e91`` from a clean checkout beside the
locked targets, with an empty build folder, nothing pulled in, from 10:01
to 12:56 (2 h 55 min). The partition's final database is identical to run
part-14's (and so part-12's), byte for byte. The top took the same tree
step as run top-26 and reached its ECO at -0.193 ns, as run top-26 did;
its ECO passes were those of trial top-26-eco-b, with the same slew
resize and the same hold buffers. The sign-off steps ended::

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL prml_top (not signed off): 29 passed; failed: slack, electrical;
                 not applicable: frozen, rebuilt, faults

where each failed item of the top was the pending list's own::

    FAIL  electrical   37 of 38 items passed
          fail pending/*: nothing fails under the pending row prml_top:electrical: remove the row
    FAIL  slack        72 of 73 items passed
          fail pending/*: nothing fails under the pending row prml_top:slack: remove the row

Every timing, slew and capacitance item passed. The rows were removed in
commit ``82c1353``, and the sign-off of the same two databases was run
again with ``--release`` from that commit (below). Our own scripts passed
and rejected their bad inputs, except the clock tree script, which misses
its bounds at slow. The run ended::

    make signoff: failed: signoff_prml_top clock_tree

Figures of run top-27 (slow corner unless stated):

========================================  ==========================  ==========================
figure                                    release 1.0 (top-18/19)     release 1.1 (top-27)
========================================  ==========================  ==========================
top setup, func and bist                  +0.270 ns                   +0.096 ns
top hold, worst mode (fast)               +0.045 ns (capture, shift)  +0.017 ns (capture, shift)
top hold, func (fast)                     not recorded                +0.061 ns
flat timing setup / hold                  +0.270 / +0.045 ns          +0.096 / +0.017 ns
top power with partitions (workload)      --                          227.90 mW
clock power (sign-off's figure)           --                          15.21 mW
top's clock network, cells and power      1,661, 13.92 mW             1,744, 15.30 mW
top IR at 1.25x, func VDD / VSS           0.881% / 0.872%             0.929% / 0.877%
top IR at 1.25x, shift VDD / VSS          1.105% / 0.973%             0.862% / 0.826%
chains of the top                         937, 936, 936, 936          957 x 4
hold buffers, top                         3.82% of cell area          5.03% (1,541 cells)
========================================  ==========================  ==========================

The worst setup path is ``u_deskew.write[0].u_arbiter.word_track[1]`` to
``u_deskew.write[0].update_horizon[4]`` (+0.096 ns), the path class that
the ECO repaired from -0.193 ns with its 0.1 ns margin; 1.0's top met
+0.270 ns with the stock tree. The worst hold is the AHB response path in
the test modes, which the ECO's test passes now repair.

The clock tree script gave, in ns:

================================================  ===============  ===============  ======
figure                                            release 1.0      top-27           bound
================================================  ===============  ===============  ======
``clk_sample`` skew, top's registers, slow/fast   1.693 / 0.663    1.583 / 0.638    0.50
farthest top register from the mean, slow         1.071            1.244            0.25
``clk_sample`` skew, whole block, slow            1.836            1.583            0.90
partition means, spread, slow / fast              0.339 / 0.126    0.121 / 0.059    0.10
top mean from a partition mean, slow / fast       0.529 / 0.177    0.076 / 0.031    0.05
``scan_top`` skew, top's registers, slow          1.274            1.583            0.50
``clk_sample`` top's mean, slow / fast            4.059 / 1.761    4.038 / 1.776    --
================================================  ===============  ===============  ======

The view check agreed within 0.04% on every delay arc and every underated
setup arc, at both levels and both corners. The staggered shift, memory
BIST and four-state simulations passed on the final netlists. The layout
check passed: chains balanced, hold buffers 5.03% of the top's cell area
(under 10%), strip density 36.8%.

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/prml_top.extra_rules.toml`` (patience 12, extra rules on) was
run with ``--only drc`` on cores 8 to 14, beside the flow's, once on run
top-26's GDS and once on run top-27's::

    top-26's GDS:  PASS  drc  3 of 3 items passed, 6730 s
    top-27's GDS:  PASS  drc  3 of 3 items passed, 7851 s

Every deck finished on both, with no marker; the run on top-27's GDS, the
release's, finished after the release commit and is recorded here. On
release 1.0's GDS decks 0, 1 and 4 had not finished after 2 h 12 min with
the lower patience. Density rules were not checked. The top's verdict
keeps the command's release setting, which leaves the extra rules out.

Release sign-off
~~~~~~~~~~~~~~~~

From commit ``82c1353`` (pending rows removed), in the clean run's
checkout and on its databases, ``signoff run --release`` at both levels::

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's release run leaves out the extra DRC rules, as the command does
above 10,000 cells.

Study: the tree step's test-mode hold repair, one corner a session (top-27-hold)
------------------------------------------------------------------------------

After the release, run top-27's placed database was taken through the
tree step again in a flow variant of its own (the same tree: 35 leaves
and gates moved, the same deskew taps), and ``flow/test_hold.tcl`` was run
on it twice: as the flow runs it, both corners in one session a mode, and
once a corner a session (``CORNERS=slow``, then ``fast``), as the ECO's
test passes now run. Each session reports the worst hold after the clock
nets' repair, the endpoints under the 0.1 ns margin, and the hold buffers
it inserted:

================  ======================  =========  ============
session           worst hold before (ns)  endpoints  hold buffers
================  ======================  =========  ============
shift, both       -0.142                  125        130
capture, both     -1.079                  693        625
shift, slow       +0.042                  3          3
shift, fast       -0.078                  129        133
capture, slow     -0.624                  187        78
capture, fast     -0.169                  379        183
================  ======================  =========  ============

One corner a session the tree step inserts 397 test-mode hold buffers
where the flow inserts 755, and the worst capture miss that it reads is
-0.624 ns at slow rather than -1.079 ns. The two-corner session repairs
misses that the sign-off, one corner at a time, does not read, which
agrees with the top's hold buffers rising to 5.03% of its cell area. This
was a study on the tree step only: the variant was not routed, and the
flow is unchanged in release 1.1. Moving ``flow/test_hold.tcl`` to one
corner a session is the next step for it, with a rebuild of the top from
its tree step.
