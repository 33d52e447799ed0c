Closure at 52% inside the locked outline
========================================

Runs part-12, top-15 and top-16 rebuilt both levels on the frozen RTL
(``77812d9``) with three changes: the partition sized for 52% on its final
layout inside the locked die, the top strip's global routing opened up for
the shorter strip, and the top's hold repair at the sample inputs taken
against the mean clock arrival of the whole block.

Partition at 52%
----------------

Runs part-10 and part-11 read 55.3% on the final layout. The core was sized
from the synthesized cell area with scan flops plus 15% for the tree and
repair, but the final layout grew 1.226 times::

    Core size: cells 392431 um2 without buffers, 3806 flops adding 55245 um2 as scan flops
    Utilization: 55.3% (34284 cells, 548744 um2, in 991672 um2 of core less 242022 um2 of macros; ...)

``flow/prml_part/core_size.tcl`` now takes the growth of run part-11
(``CELL_AREA_GROWTH`` 1.226) and the partition's width from the locked die
width (3,802.56 um, four partitions, three 20 um channels and the top's
margins), so the area sets the height and the strip keeps the rest of the
2:1 die. The layout check's band narrowed from five points to one, and it
fails run part-11's database::

    Utilization: 55.3% (...; target 52%, within 1 points): FAIL
    CHECK LAYOUT prml_part FAIL: 1 items

Run part-12 gives::

    Core size: 909.12 x 1428.84 um at 52%, die 0 0 930.24 1443.96, top strip 442.20 um
    Utilization: 51.9% (34204 cells, 548059 um2, in 1056965 um2 of core less 242022 um2 of macros; target 52%, within 1 points): PASS

==========================  ===================  ===================
partition                   part-11              part-12
==========================  ===================  ===================
core                        909.12 x 1,357.02    909.12 x 1,428.84
utilization, final layout   55.3%                51.9%
cell area                   548,744 um2          548,059 um2
setup, worst of all modes   +0.043 ns            +0.814 ns
hold, worst of all modes    +0.052 ns            +0.054 ns
hold buffers                0.96%                0.88%
chains                      952, 952, 951, 951   952, 952, 951, 951
``signoff run``             PASS, 28 passed      PASS, 28 passed
==========================  ===================  ===================

The lower density gave the add-compare-select paths shorter wires, and
setup rose from +0.043 to +0.814 ns. The clock script of
``runs/clock_tree.rst`` had shown that skew costs the partition's worst
paths nothing (run part-11), so the tree was left as it was.

Top strip at 442 um
-------------------

The taller partitions leave a strip of 442.20 um, against 514.02 um in run
top-14. Run top-15 placed and built the tree on the new outline, and its
global routing did not converge. After thirty extra iterations the router
began to drop the clock nets' non-default rules one at a time, and we
stopped it after 12 minutes. A global route of the same database with
``-allow_congestion`` and three extra iterations gave::

    Metal3          314200        131049           41.71%             4 /  0 / 195
    Metal5          477901        122869           25.71%             5 /  0 / 951
    Total          1395394        339693           24.34%            10 /  2 / 1152

All of it was horizontal, 643 gcells over the west deskew buffer, where
Metal1 to Metal4 are blocked and Metal5 carries the buffer's supply straps,
and the rest in the 215 um under it. Only 235 nets cross the whole width of
that buffer, so the cause was the local horizontal demand under it, not
the sample bus. Metal3, the only free horizontal layer under the buffer
besides Metal5, was derated by 0.4 for the speed of detailed routing. At
0.2 the same database routed globally with no overflow, and at 0.1 also,
so the top now sets 0.2 on Metal3 (``flow/prml_top/fastroute.tcl``).
The partition keeps 0.4.

Run top-16 is the top built on that setting from synthesis. Its global
route ended after three extra iterations with no overflow, and the repair
after it closed setup from -0.156 to +0.079 ns and hold to +0.101 ns::

    Metal2          217272         61413           28.27%             0 /  0 /  0
    Metal3          414319        143547           34.65%             0 /  0 /  0
    Metal4          386021         15385            3.99%             0 /  0 /  0
    Metal5          477901         92327           19.32%             0 /  0 /  0

Port register clocks
--------------------

Top-16's sign-off failed two checks. ``clocks`` found five output
registers of the formatter port 1.15 ns after the sample clock's mean
arrival, against a limit of 0.5 ns::

    fail port_skew/func/slow_1p08V_125C/clk_sample: 1.1499 ns (at most 0.5),
      u_deskew.u_output.fmt_channel[0]$_DFFE_PN0P_/CLK at 5.25, mean 4.1; 5 of 146 port registers over

The registers (``fmt_channel[3:0]`` and ``fmt_valid``) sit between the
deskew buffers under their pins. The tree fed their leaf from a branch
east of buffer 1, and the clock nets' repair strung seven buffers around
the buffer::

     0.096   12.388 ^ wire14394/X (sg13g2_buf_8)
     0.272   12.660 ^ wire14562/X (sg13g2_buf_2)
     ...
     0.180   13.554 ^ wire14391/X (sg13g2_buf_16)
     0.122   13.676 ^ clkbuf_leaf_53_clk_top_sample_regs/X (sg13g2_buf_16)

The top's tree step now finds every port register of ``clk_sample`` (through
the port buffers) and moves one that lies over 0.25 ns after the mean to the
nearest net of its own tree that brings it near the mean. Run top-17 moved
the whole leaf instead. That also took the late clock from the erasure flag
registers on the same leaf, whose input paths had used it, and the routed
top missed setup by 0.38 ns at ``u_deskew.u_read.erased_2``. The ECO's
``repair_timing`` then crashed (signal 11). Run top-18 moves only the five
port registers::

    Port register clocks: u_deskew.u_output.fmt_channel\[0\]$_DFFE_PN0P_ moved to clknet_leaf_135_clk_top_sample_regs, 348 um away (at 4.934 ns, mean 4.625 ns)
    Port register clocks: 5 registers moved, latest now 0.106 ns after the mean

``gatesim`` failed in the scan run on the final netlist. Its new BIST on
capture frames (``runs/mutants.rst``) found ``bist_done`` and ``bist_fail``
high at once, because the shifted data leaves the BIST engines in any state
and test mode holds the resets inactive. The run now holds ``bist_mode`` low
for eight frames and needs both low before it starts BIST. A bench and
``gatesim`` run on the top-16 netlist then passed.

Flat timing
-----------

Flat timing had missed hold by 0.051 ns on ``servo_bin[5]`` in func and
bist at the fast corner (runs part-11 and top-14). The port budgets count
from the mean clock arrival of the registers, and in the flat view that
mean takes in the partitions' registers, which the tree clocks earlier
than the top's own (1.681 against 1.845 ns at the fast corner,
``runs/clock_tree.rst``). The top's own sessions see only the top's
registers, so its hold repair worked against the later mean.

Each partition view session now also writes every clock's register count
and mean arrival (``prml_part_<corner>.clock``), and the top's tree step
rebuilds the whole block's mean from them and the partitions' clock pins.
The flow's constraints then set the sample inputs' minimum delay that much
below the budget, so hold is repaired against the earlier mean::

    Sample input hold: slow corner, top registers 4.386 ns, whole block 4.207 ns (18875 registers)
    Sample input hold: fast corner, top registers 2.308 ns, whole block 2.220 ns (18875 registers)
    Sample input hold: repaired 0.179 ns beyond the budget

Sign-off's own constraints are unchanged. The flat script now also lists
every unconstrained endpoint and fails on one that is not on
``scripts/flat_unconstrained.tsv`` with its reason. Run top-18 listed all
608 link FIFO words in shift where top-14 had listed 604, so that entry
counts all 608.

==============================  ====================  ====================
flat view, worst of the modes   part-11 and top-14    part-12 and top-18
==============================  ====================  ====================
setup, slow                     +0.043 ns             +0.270 ns
hold, func and bist, fast       -0.051 ns             +0.048 ns
hold, capture and shift, fast   +0.016 ns             +0.045 ns
sessions passed                 6 of 8                8 of 8
==============================  ====================  ====================

Result
------

Runs part-13 and top-19 are one ``make signoff`` from a clean checkout and
an empty build folder. Their final databases and netlists are identical,
byte for byte, to those of runs part-12 and top-18. The run was started at
commit ``e40051a``, and commit ``85585f4``, which changes only the flat
script's list of unconstrained endpoints, was brought into its checkout
before the flat step read that list. It took 2 hours 12 minutes and ended::

    SIGNOFF PASS prml_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS  shift
    PASS  bist
    PASS  xcheck
    PASS  flat
    PASS  clock_tree
    PASS  ir_prml_part_func
    PASS  ir_prml_part_shift
    PASS  ir_prml_top_func
    PASS  ir_prml_top_shift
    PASS  tm2
    PASS  layout_prml_part
    PASS  layout_prml_top

with every bad-input run rejected as it must be. The clean checkout had no
locked targets beside it, so ``lock`` was not applicable there. The release
bars, ``signoff run --release`` on the final databases of runs part-12 and
top-18, gave::

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

====================================  ==================  ==================
figure                                top-14 (top-14b)    top-18
====================================  ==================  ==================
strip height                          514.02 um           442.20 um
strip cell density                    29.8%               35.5%
setup, worst of all modes             +0.139 ns           +0.270 ns
hold, worst of all modes              +0.016 ns           +0.045 ns
deskew read, slow                     +1.168 ns           +1.284 ns
port skew, worst                      within 0.5 ns       0.238 ns
cell area                             484,443 um2         481,083 um2
hold buffers                          4.22%               3.82%
partition antenna diodes              701                 679
``signoff ir``                        0.72%               0.70%
own IR at 1.25x, func, VDD and VSS    0.90%, 0.88%        0.88%, 0.87%
own IR at 1.25x, shift, VDD and VSS   0.88%, 0.84%        1.11%, 0.97%
``signoff run``                       PASS, 30 checks     PASS, 31 checks
====================================  ==================  ==================

The strip's cell density is the top's cell area over the strip's core area
less the deskew buffers (``scripts/check_layout.tcl``), a figure with no
target.

The top's shift IR at 1.25 times rose from 0.88% to 1.11% on VDD, against
its share of 1.125%, so it is the figure with the least margin in the
block. With the partition's 0.24% it leaves 0.65% of the 2% to the chip.

The top's ``clk_sample`` skew in the flat view is 1.69 ns at the slow
corner. Its latest registers are the erasure flag registers that stayed on
the late leaf between the deskew buffers (5.13 ns against a mean of
4.06 ns), and their paths meet setup. The port registers lie within
0.385 ns of each other.

Not run here: the kit's extra DRC decks at the top (left out as at a
release, see the README), and any density rule at either level.
