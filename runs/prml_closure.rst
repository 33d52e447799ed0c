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
