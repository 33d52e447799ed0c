Dandelion-PRML integration notes
================================

``prml_top`` is a hard block of 3,802.56 x 1,901.28 um in IHP SG13G2. Four
copies of the partition ``prml_part`` sit side by side along its south
edge, all in R0, and the top's own logic and two deskew buffers fill the
strip above them. All 254 signal pins are on the north edge in Metal2, and
the supplies enter at five TopMetal2 taps per rail on the south edge. The
block covers every metal layer over its outline.

These notes describe release 1.5, built by the clean ``make signoff`` of
commit ``c7fcb0d`` (runs part-26 and top-38). Release 1.5 is signed off:
the sign-off command passes both levels, its release run too, and every
bound of the Dandelion-PRML plan's "Clock trees" is met (README,
"Releases"). It supersedes release 1.4 (the commit whose message begins
"Release 1.4"), whose notes are this file at that commit, as are release
1.0's to 1.3's at theirs. Release 1.5 keeps the outline, pins, taps,
layers, constraints, clock structure and spare cells of release 1.4. Its
deskew read lets a formatter stall's backlog leave at one word per cycle,
and its output FIFO holds two slots, which puts 1,064 or 1,065 top flops
on each chain where release 1.4 has 957 (see "Chains and bypass").

The figures below name their run. In the section "Clocks" the insertion
tables and the means the chip's tree must balance to are from release
1.5's final runs, as are the top view's clock tree paths; the partition
view's paths and the views' arc figures there are release 1.3's (runs
part-20 and top-32), not read again for release 1.5 beyond the view check
passing in its clean run. The outline, pins, taps, layers and port
budgets come from the same floorplan scripts and constraints as release
1.0's, and their figures are run top-18's: run top-38's log gives the same
die, partition and strip sizes, and its sign-off passes every port budget,
but its port slacks were not read into the tables below. The hand-off
views (``make handoff``) hold the GDS, LEF, Liberty at three corners,
netlist, SPEF, constraints, pin list and chain description of both levels
(see "Hand-off views").

Outline and placement
---------------------

The origin is the lower left corner of the outline, and the LEF gives
``SIZE 3802.56 BY 1901.28`` with ``FOREIGN prml_top 0 0``. The block was
built and signed off in R0, with the pin edge north and the tap edge south.

The die outline is locked. The partition was sized for 52% utilization on
its final layout inside the locked die width, and the strip takes the rest
of the die height. Placements and outlines below are read from the top-18
database.

===============================  =========================================  ========
item                             figure                                     run
===============================  =========================================  ========
die outline                      3,802.56 x 1,901.28 um (locked)            top-18
top core                         (10.56, 7.56) to (3,792.00, 1,890.00)      top-18
partition outline                930.24 x 1,443.96 um                       part-12
partition core                   909.12 x 1,428.84 um                       part-12
partition utilization            51.9% on the final layout                  part-12
strip height                     442.20 um                                  top-18
partition origins, y 7.56 um     x 10.56, 960.80, 1,911.04, 2,861.28 um     top-18
channels between partitions      20.00 um                                   top-18
deskew buffers (685.49 x         (1,140.48, 1,666.98) and                   top-18
219.77 um, R0)                   (1,976.64, 1,666.98)
===============================  =========================================  ========

The strip height is the die height less the partition outline and two
margins of 7.56 um.

Pins
~~~~

The pins follow the port table of the Dandelion-PRML interface note
(section "Top ports"), west to east, each bus bit 0 first. Every pin is a
Metal2 shape of 0.20 x 1.00 um at y 1,900.28 to 1,901.28 um. The table
gives pin centres from the top-18 database. The two gaps lie over the
deskew buffers.

.. list-table:: North edge pins, run top-18
   :header-rows: 1

   * - group
     - ports, west to east
     - pins
     - x of the first and last (um)
     - pitch (um)
   * - front end
     - ``clk_sample``, ``rst_sample_n``, ``fe_sample[71:0]``, ``fe_dropout[11:0]``
     - 86
     - 12.96 to 1,114.56
     - 12.96
   * - decisions
     - ``fmt_data[31:0]``, ``fmt_erasure[3:0]``, ``fmt_channel[3:0]``, ``fmt_valid``, ``fmt_ready``
     - 42
     - 1,836.00 to 1,954.08
     - 2.88
   * - AHB-Lite
     - ``clk_fabric``, ``rst_fabric_n``, ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``, ``hwdata[31:0]``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 100
     - 2,672.16 to 3,527.52
     - 8.64
   * - servo
     - ``servo_bin[5:0]``, ``servo_valid``
     - 7
     - 3,536.16 to 3,588.00
     - 8.64
   * - scan
     - ``clk_scan``, ``test_mode``, ``scan_en``, ``scan_bypass[3:0]``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_phase``
     - 16
     - 3,596.64 to 3,726.24
     - 8.64
   * - BIST
     - ``bist_mode``, ``bist_done``, ``bist_fail``
     - 3
     - 3,734.88 to 3,752.16
     - 8.64
   * - total
     -
     - 254
     -
     -

Supply taps
~~~~~~~~~~~

Each rail has five taps on TopMetal2, each its strap's width (12 um) by
60 um, the length of a bond pad, from the south edge (y 0 to 60 um). The
flow places them on every fifteenth of the 75 straps of the rail
(``flow/prml_top/supply_pins.tcl``). The positions below are read from the
top-18 database.

====  =========================  =========================
tap   VDD, x (um)                VSS, x (um)
====  =========================  =========================
1     392.56 to 404.56           367.36 to 379.36
2     1,148.56 to 1,160.56       1,123.36 to 1,135.36
3     1,904.56 to 1,916.56       1,879.36 to 1,891.36
4     2,660.56 to 2,672.56       2,635.36 to 2,647.36
5     3,416.56 to 3,428.56       3,391.36 to 3,403.36
====  =========================  =========================

Taps of one rail are 756 um apart, and each VSS tap lies 13.2 um west of
its VDD tap.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

==========  ==========================================================  ===============================
layer       use in the block                                            wire in the top (top-18)
==========  ==========================================================  ===============================
Metal1      cell rails (0.44 um)                                        none routed
Metal2      signals, the 254 pins                                       459,277 um
Metal3      signals                                                     1,009,284 um
Metal4      signals, vertical supply straps of 1.84 um                  120,251 um
Metal5      signals, supply straps of 3 um across the SRAM supply pins  675,112 um
TopMetal1   horizontal supply straps of 5 um at 50.4 um per rail in     supply only
            the strip and channels, the partitions' supply pins
TopMetal2   vertical supply straps of 12 um at 50.4 um per rail, 75     supply only
            per rail, the whole height of the die, and the taps
==========  ==========================================================  ===============================

No layer is left to the chip over the block. The abstract obstructs
Metal1 to TopMetal2 from x 10.56 to 3,792.00 um over the whole height,
which leaves only the west and east margins of 10.56 um open. We note these
keep-outs for the chip, with figures from the top-18 database:

- Signals reach the pins from the north only, on Metal2.
- Supplies reach the taps from the south, on TopMetal2.
- All 150 wide TopMetal2 straps run to both the north and the south edge
  of the outline, not only the ten that carry taps. A TopMetal2 line of the
  chip wider than 5 um must keep 5 um from them where it runs beside them
  for over 50 um (TM2.bR). The outermost straps stand 14.56 um (VSS, west)
  and 21.20 um (VDD, east) inside the outline.
- Every TopMetal2 strap of the block is 12 um wide. The grid of run top-18
  added no narrow strap in the channels between partitions.

Clocks
------

The block has three clock ports. ``clk_sample`` (8.696 ns) and
``clk_fabric`` (10.0 ns, asynchronous to it) run in func and bist.
``clk_scan`` (8.0 ns) runs in capture and shift, and the scan clock's gates
derive five domain clocks of 40 ns from it (``scan_top`` and ``scan_part0``
to ``scan_part3``). Every functional tree starts at a clock mux, which
selects the domain clock in test mode. ``clk_scan`` has a tree of its own
for the phase counter and the five domain gates. The partitions' trees are
behind their ``clk`` pins.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from our clock tree script (``scripts/clock_tree.sh``)
on the netlists and SPEF files of release 1.5's final runs, part-26 and
top-38 (the clean run of commit ``c7fcb0d``), at the slow and fast
corners. The top is read flat, with the four partitions' netlists and
parasitics, because the sign-off sees only one level's registers. A
register's insertion delay is the latency of its active clock edge from
the clock port driven by the constraints' ``sg13g2_buf_4``, midway between
its early and late arrival so that the 5% derates cancel. The mean of
these is the figure that the port budgets count from. Skew is the spread
from the earliest to the latest register. The pin registers are the 99
flops that ``fe_sample``, ``servo_bin``, ``servo_valid`` and ``fmt_ready``
reach with no register between. The SRAM clock pins are given apart, since
they are balanced on trees of their own. Earlier releases are compared in
``runs/clock_tree.rst``.

In func and bist (identical figures), in ns:

==============  =============  ======  =============  =============  =============  =============
clock           registers      count   min            mean           max            skew
                                       slow / fast    slow / fast    slow / fast    slow / fast
==============  =============  ======  =============  =============  =============  =============
``clk_sample``  all            19,534  4.024 / 1.768  4.271 / 1.876  4.491 / 1.999  0.467 / 0.231
``clk_sample``  top's own      4,190   4.060 / 1.774  4.275 / 1.867  4.392 / 1.913  0.332 / 0.139
``clk_sample``  partition 0    3,836   4.088 / 1.769  4.311 / 1.878  4.491 / 1.995  0.403 / 0.226
``clk_sample``  partition 1    3,836   4.033 / 1.768  4.257 / 1.878  4.437 / 1.995  0.404 / 0.227
``clk_sample``  partition 2    3,836   4.024 / 1.768  4.248 / 1.877  4.428 / 1.995  0.404 / 0.227
``clk_sample``  partition 3    3,836   4.041 / 1.773  4.265 / 1.882  4.445 / 1.999  0.403 / 0.226
``clk_sample``  pin registers  99      4.181 / 1.826  4.289 / 1.866  4.350 / 1.898  0.169 / 0.072
``clk_sample``  bypass         16      4.259 / 1.843  4.272 / 1.856  4.289 / 1.869  0.031 / 0.026
``clk_sample``  SRAM pins      24      3.960 / 1.716  4.326 / 1.906  4.539 / 1.997  0.579 / 0.281
``clk_fabric``  top's own      110     1.244 / 0.514  1.278 / 0.528  1.320 / 0.538  0.075 / 0.025
==============  =============  ======  =============  =============  =============  =============

Every register group meets the bounds of the Dandelion-PRML plan, section
"Clock trees": the top's own ``clk_sample`` registers and ``clk_fabric``'s
within 0.50 ns at slow and none farther than 0.25 ns from their mean, the
partitions' means within 0.10 ns of each other and the top's within
0.05 ns of each, at slow and fast. The top's own ``clk_sample`` registers
include the 27 spare flops, and the bypass registers lie -0.016 to
+0.014 ns from the top's mean at slow after the ECO's trim.

In capture, in ns (shift gives the same figures but one, the latest
``scan_part0`` bypass register 0.001 ns later). Each partition domain
also clocks that partition's four bypass registers in the top, and the
fabric rows are the AHB slave's registers, which ``scan_top`` reaches
through the fabric mux:

==============  =============  =====  =============  =============  =============  =============
clock           registers      count  min            mean           max            skew
                                      slow / fast    slow / fast    slow / fast    slow / fast
==============  =============  =====  =============  =============  =============  =============
``clk_scan``    top's own      12     0.399 / 0.172  0.408 / 0.177  0.413 / 0.179  0.014 / 0.007
``scan_top``    top's own      4,284  6.210 / 2.720  6.426 / 2.812  6.542 / 2.858  0.332 / 0.139
``scan_top``    fabric         110    6.387 / 2.795  6.421 / 2.809  6.463 / 2.819  0.075 / 0.025
``scan_top``    pin registers  99     6.332 / 2.771  6.440 / 2.812  6.501 / 2.844  0.169 / 0.072
``scan_top``    SRAM pins      4      6.111 / 2.661  6.136 / 2.672  6.161 / 2.684  0.051 / 0.022
``scan_part0``  partition 0    3,836  6.163 / 2.683  6.386 / 2.792  6.566 / 2.910  0.403 / 0.226
``scan_part0``  bypass         4      6.333 / 2.774  6.333 / 2.774  6.334 / 2.774  0.000 / 0.000
``scan_part1``  partition 1    3,836  6.108 / 2.683  6.332 / 2.793  6.512 / 2.910  0.404 / 0.227
``scan_part1``  bypass         4      6.349 / 2.784  6.349 / 2.784  6.350 / 2.784  0.000 / 0.000
``scan_part2``  partition 2    3,836  6.103 / 2.684  6.326 / 2.793  6.506 / 2.910  0.404 / 0.227
``scan_part2``  bypass         4      6.367 / 2.769  6.367 / 2.769  6.368 / 2.769  0.000 / 0.000
``scan_part3``  partition 3    3,836  6.122 / 2.689  6.345 / 2.798  6.525 / 2.915  0.403 / 0.226
``scan_part3``  bypass         4      6.345 / 2.759  6.346 / 2.759  6.346 / 2.760  0.000 / 0.000
==============  =============  =====  =============  =============  =============  =============

``scan_top`` spreads 0.332 ns over the top's registers at slow, and its
farthest register lies 0.216 ns from the mean. The fabric's mean lies
0.005 ns (0.003 ns at fast) from the other top registers' mean, inside
the plan's 0.10 ns, and each domain's partition register mean lies within
0.100 ns (0.020 ns at fast) of ``scan_top``'s top register mean, inside
the plan's 0.25 ns.

The partition read alone, with its ``clk`` port driven as its constraints
say, gives the same figures in all four modes (run part-26), in ns:

=======  =========  =====  =============  =============  =============  =============
clock    registers  count  min            mean           max            skew
                           slow / fast    slow / fast    slow / fast    slow / fast
=======  =========  =====  =============  =============  =============  =============
``clk``  all        3,836  1.481 / 0.640  1.699 / 0.748  1.878 / 0.865  0.396 / 0.225
``clk``  SRAM pins  5      1.639 / 0.716  1.829 / 0.813  1.933 / 0.864  0.294 / 0.148
=======  =========  =====  =============  =============  =============  =============

The top's own means agree with the top's sign-off, and the partition's
with its own (1.699 ns at slow). The sign-off's ``clocks`` check finds
every port register within its limit of the clock's mean (0.5 ns for the
functional clocks and ``clk_scan``, 1.2 ns for the domain clocks). The
farthest are ``bist_done``, 0.101 ns before the ``clk_sample`` mean,
``u_ahb.request``, 0.042 ns after the ``clk_fabric`` mean, and
``u_deskew.link[3].u_fifo.dec_credit``, 0.206 ns before the ``scan_top``
mean in capture and shift, at the slow corner in run top-38. In the
partition the farthest port register, ``table_control.tbl_rdata[13]``,
lies 0.113 ns before the mean in func (run part-26).

Liberty views
~~~~~~~~~~~~~

The Liberty views carry each tree as clock tree paths, rise and fall, at
each corner. Each view is written in a session of its own from its
corner's extraction, with the capacitance scaled by 1.12 at slow and 0.88
at fast as the sign-off scales it, and ``scripts/view_check.sh`` found
every delay arc of both levels within 0.04% of the flat timer at both
corners (runs part-20 and top-32).

In the top's views the two paths of each clock pin are the earliest and
the latest clock arrival at the flops, latches and memories behind the
pin, the partitions' included, midway between early and late so that the
derates cancel. They count from the pin driven by the constraints'
``sg13g2_buf_4``, whose transition each view states in a comment at its
head (``clk_sample`` 0.055 / 0.024 ns at slow / fast, rise,
``clk_fabric`` 0.209 / 0.070 ns in run top-38). OpenSTA's
``write_timing_model`` does not give these. It picks the earliest and latest sink counting a
partition view's own clock tree path, then writes the arrival at that
sink's pin without it, and it starts at an ideal pin, so in release 1.2's
top view the minimum of ``clk_sample`` lay above the maximum (3.805
against 2.810 ns at slow). The flow therefore writes the top's paths from
a flat reading of both levels' routed netlists and extraction
(``flow/clock_paths.tcl``), and the view check holds each of them to its
own flat reading of the sign-off's netlists and SPEF within 0.05 ns at
slow, typical and fast. The sign-off's SPEF and the flow's scaled copy
come from the same extraction, so that check is independent of the flow
in its code, constraints and netlists, not in its extraction.

=====================================  ==============================  ==============================  ==============================
view and pin                           slow, min / max (ns)            typical, min / max (ns)         fast, min / max (ns)
=====================================  ==============================  ==============================  ==============================
``prml_part`` ``clk`` (part-20)        1.187, 1.179 / 1.637, 1.723     0.783, 0.783 / 1.079, 1.150     0.549, 0.547 / 0.782, 0.813
``prml_top`` ``clk_sample`` (top-38)   3.960, 4.047 / 4.538, 4.710     2.518, 2.607 / 2.898, 3.052     1.716, 1.767 / 1.999, 2.087
``prml_top`` ``clk_fabric`` (top-38)   1.242, 1.224 / 1.318, 1.343     0.784, 0.770 / 0.821, 0.839     0.513, 0.507 / 0.538, 0.551
=====================================  ==============================  ==============================  ==============================

Each cell gives rise and fall. The top's rows are read from the view
check of run top-38, which found each within 0.002 ns of its flat
reading. In that run's clock tree table the earliest ``clk_sample`` sink
is an SRAM clock pin at slow and fast, and the latest an SRAM clock pin
at slow and a partition flop at fast. The partition's own paths
are the writer's, from an ideal edge at ``clk``; the partition has no
block inside. The views are written under the flow's constraints, which
are those of func, so ``clk_scan`` has no arc in ``prml_top``'s views and
no test-mode timing is in them. Beside each partition view,
``prml_part_CORNER.clock`` gives the partition's register mean behind its
``clk`` pin, written with the top's last stage's transition on ``clk``
(0.088, 0.058 and 0.040 ns): 1.468 ns at slow, 0.961 ns at typical and
0.682 ns at fast (run part-20, as run part-19).

What the chip's tree must balance to
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from neither clock tree path. They count from the
mean clock arrival of the block's registers (``at_mean_arrival`` in the
constraints). In the top's sign-off that mean is over the top's own
registers of each clock, and for a partition domain over its four bypass
registers. The table gives it after the clock pin, driven as the view
states, from the sign-off of run top-38, written by
``scripts/mean_table.py`` from the sign-off's ``clocks`` items (release
1.4's table, from run top-36, is in this file at its release commit).

==============  ===================  =========  ============  =========
clock           counted over         slow (ns)  typical (ns)  fast (ns)
==============  ===================  =========  ============  =========
``clk_sample``  top's own registers  4.275      2.725         1.867
``clk_fabric``  top's own registers  1.278      0.807         0.528
``clk_scan``    its own registers    0.408      0.259         0.177
``scan_top``    top's own registers  6.426      4.096         2.812
``scan_part0``  bypass registers     6.333      4.046         2.774
``scan_part1``  bypass registers     6.349      4.053         2.784
``scan_part2``  bypass registers     6.367      4.053         2.769
``scan_part3``  bypass registers     6.346      4.041         2.759
==============  ===================  =========  ============  =========

Against release 1.4 (run top-36) the ``clk_sample`` mean is 0.105 ns
earlier at slow (4.275 against 4.380 ns) and 0.045 ns at fast,
``scan_top``'s 0.069 ns and ``clk_fabric``'s 0.067 ns at slow. The
partition domains' means follow their bypass registers, which the ECO
trims to the top's mean, and lie within 0.034 ns of one another at slow.

For the budgets to hold as signed off, the chip's registers that drive or
capture the block's ports must be clocked at the pin's arrival plus that
mean, so the chip's tree must give the pin the mean as its insertion
delay, at the transition stated in the view. The view's paths (rise)
lie on either side of it in run top-38:

============  =======  =============  =============  =============  =============
clock         corner   earliest (ns)  mean (ns)      latest (ns)    latest - mean
============  =======  =============  =============  =============  =============
clk_sample    slow     3.960          4.275          4.538          0.263
clk_sample    typical  2.518          2.725          2.898          0.173
clk_sample    fast     1.716          1.867          1.999          0.132
clk_fabric    slow     1.242          1.278          1.318          0.040
clk_fabric    typical  0.784          0.807          0.821          0.014
clk_fabric    fast     0.513          0.528          0.538          0.010
============  =======  =============  =============  =============  =============

A tree builder takes a single figure as a block pin's insertion delay.
OpenROAD's ``clock_tree_synthesis`` reads it from the macro's Liberty view
and takes ``max_clock_tree_path``. We checked this with the flow's
OpenROAD on a small tree of 32 flops beside one ``prml_part`` whose view
carried 1.0 ns as its minimum and 2.0 ns as its maximum path, at the
typical corner:

- The flops landed 1.82 ns after the partition's pin.
- With the two figures swapped they landed 0.85 ns after it.
- With ``-no_insertion_delay`` they landed 0.19 ns before it.
- A ``set_clock_latency`` on the partition's pin before the tree step left
  the tree unchanged.

The chip's tree step should therefore read a copy of the hand-off view at
its corner with both clock tree paths of each pin set to the mean above.
Timing, repair and sign-off go on with the hand-off view itself, whose
paths are the true extremes. The hand-off does not carry that copy. A
tool that takes a pin's insertion delay from a command is given the mean
directly. The mean holds for the transition stated in the view, and a
chip whose last stage gives the pin a much slower edge must measure it
again.

An error there costs hold at the sample inputs (``fe_sample``,
``fe_dropout``, ``servo_bin``, ``servo_valid`` and ``fmt_ready``), whose
minimum input delay is 0.0 ns from the ``clk_sample`` mean, with 0.05 ns of
hold uncertainty. The chip may change these inputs at its own clock edge,
so the block's hold slack there is the only margin. A pin clocked ``e``
late, for example by an insertion delay set ``e`` short of the mean, loses
``e`` of hold at each of them. We take ``e`` = 0.19 ns, the distance from
the mean to the latest top register at slow in release 1.2 (run top-31),
and apply it at the fast corner, where the hold slack at the inputs (sta
on the sign-off's netlist and SPEF, partitions as their views) falls as
follows (ns):

==============  ==================  ==================  ==================
input group     hold slack,         pin 0.19 ns late,   pin 0.19 ns late,
                run top-32          run top-32          run top-31
==============  ==================  ==================  ==================
fe_sample       0.266               0.076               0.093
fe_dropout      0.341               0.151               0.145
servo_bin       0.219               0.029               0.040
servo_valid     0.222               0.032               0.290
fmt_ready       0.221               0.031               0.109
==============  ==================  ==================  ==================

An error the other way, such as a tree builder taking the latest path,
clocks the pin early. Hold at the sample inputs then gains ``e`` and their
setup loses it, as does hold at the block's outputs, whose minimum output
delay is also 0.0 ns. At the fast corner, where hold is checked, the
latest ``clk_sample`` path lies 0.141 ns after the mean (a partition flop
in run top-32). A tree builder that takes it would take the worst hold at
the ``clk_sample`` outputs (``fmt_channel[1]``, +0.215 ns at fast in run
top-32) down to about +0.074 ns.

In test mode the tester's budgets count from ``scan_top`` for the
functional ports and ``scan_out``, from ``scan_part0`` for ``scan_in``,
from the domain of the next hop for each ``scan_bypass`` bit, and from
``clk_scan``'s own registers for ``scan_en`` and ``scan_phase``.

Port timing
-----------

Every budget below is an external delay at the port, counted from the mean
clock arrival of the registers that the port meets. An input budget is the
latest (max) and the earliest (min) arrival of new data at the pin after
that edge. An output budget is the setup (max) and the hold (min) that the
chip's side may take after the pin. Inputs are
signed off with a ``sg13g2_buf_4`` driving them (pin X) and outputs with a
load of 20 fF, at both levels. The constraints add 5% early and late
derates, setup uncertainty of 0.25 ns (``clk_sample``), 0.30 ns
(``clk_fabric``) and 0.24 ns (test clocks), and 0.05 ns of hold
uncertainty. Slacks are the worst of the group in run top-18, setup at the
slow corner and hold at the fast one, from the sign-off's timing tables
and, where a port's path is not its endpoint's worst, from sta on the same
database, parasitics and constraints.

.. list-table:: Port budgets in func and bist
   :header-rows: 1

   * - group
     - clock
     - input / output, max and min (ns)
     - registers met
     - setup / hold slack (ns)
   * - ``fe_sample``, ``fe_dropout``
     - ``clk_sample``
     - in 3.7 and 0.0
     - pin registers ``fe_sample_q``, ``fe_dropout_q``
     - +2.057 / +0.251
   * - ``servo_bin``, ``servo_valid``
     - ``clk_sample``
     - in 4.6 and 0.0
     - pin registers ``servo_bin_q``, ``servo_valid_q``
     - +1.126 / +0.268
   * - ``fmt_ready``
     - ``clk_sample``
     - in 4.2 and 0.0
     - output FIFO and read credits of the deskew (``u_deskew.u_output``, ``u_deskew.u_read``)
     - +0.488 / +0.392
   * - ``fmt_data``, ``fmt_erasure``, ``fmt_channel``, ``fmt_valid``
     - ``clk_sample``
     - out 4.2 and 0.0
     - output registers ``u_deskew.u_output``
     - +2.636 / +0.248
   * - ``bist_done``, ``bist_fail``
     - ``clk_sample``
     - out 3.2 and 0.0
     - their own registers
     - +4.251 / +0.260
   * - AHB inputs, with ``rst_fabric_n``
     - ``clk_fabric``
     - in 5.0 and 0.0
     - AHB slave ``u_ahb``
     - +0.821 / +0.192, and ``rst_fabric_n`` +2.475 / +0.166
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``clk_fabric``
     - out 5.0 and 0.0
     - ``u_ahb`` output registers
     - +2.663 / +0.421
   * - ``scan_in``, ``scan_bypass``, ``scan_out``
     - ``clk_sample``
     - in and out 3.2 and 0.0
     - paths cut, since the chains carry no data outside test mode
     - not timed
   * - ``rst_sample_n``
     - none
     - 5.0 from the pin, no hold
     - two-stage synchronizer ``u_reset_tree.u_sync``
     - +2.161
   * - ``bist_mode``
     - none
     - 5.0 from the pin, no hold, and held at 1 in bist
     - two-stage synchronizer ``u_bist_sync``
     - +4.384

The AHB budgets count from ``clk_fabric``'s register mean, which the
fabric tree's balance moved 0.10 ns later in release 1.3 (see "What the
chip's tree must balance to"). The sign-off's port skew of ``clk_fabric``
at slow fell from 0.419 ns (``u_ahb.hreadyout`` early, run top-31) to
0.033 ns (``u_ahb.hreadyout`` late, run top-32). The AHB groups' worst
slacks, read by sta on each sign-off's netlist and SPEF with the
partitions as their views, setup at slow and hold at fast, in ns:

=================================  ===================  ===================
group                              run top-31 (1.2)     run top-32 (1.3)
=================================  ===================  ===================
AHB inputs                         +0.513 / +0.367      +0.409 / +0.406
``rst_fabric_n``                   +2.220 / +0.274      +2.210 / +0.251
``hreadyout``, ``hresp``,          +3.540 / +0.150      +3.666 / +0.144
``hrdata``
=================================  ===================  ===================

The inputs' worst setup is at the enable of one of the slave's inferred
clock gates in both runs (``_24281_`` in run top-31, ``_24282_`` in run
top-32).

``test_mode`` and ``scan_en`` are held at 0 in func and bist, and
``clk_scan`` is held still. ``scan_phase`` is not timed there, because the
phase counter is held at phase 0.

.. list-table:: Port budgets in capture and shift
   :header-rows: 1

   * - group
     - counted from
     - input / output, max and min (ns)
     - hold slack, fast, worst of the two modes (ns)
   * - every functional input and output
     - ``scan_top``
     - 3.2 and 0.0
     - +0.045 (``htrans[1]`` into ``u_ahb.hresp``)
   * - ``scan_in``
     - ``scan_part0``
     - in 3.2 and 0.0
     - +0.454
   * - ``scan_bypass[p]``
     - ``scan_part1``, ``scan_part2``, ``scan_part3``, ``scan_top`` for p = 0 to 3
     - in 3.2 and 0.0
     - +0.458
   * - ``scan_out``
     - ``scan_top``
     - out 3.2 and 0.0
     - +0.307
   * - ``scan_en``
     - ``clk_scan``
     - in 3.2 and 0.0 in capture, held at 1 in shift
     - +0.161 (capture)
   * - ``scan_phase``
     - ``clk_scan``
     - out 3.2 and 0.0
     - +0.280

``test_mode`` is held at 1 and ``bist_mode`` at 0 in both test modes. The
resets are held inactive by the design there, so no path from them is
timed.

Resets
~~~~~~

Either reset can be asserted at any time and alone. The interface note
(section "Resets") gives what each clears.

================  ===============================  ==============================================
reset             minimum length                   release and effect alone
================  ===============================  ==============================================
``rst_sample_n``  4 cycles of ``clk_sample`` and   released through one synchronizer, on the same
                  3 of ``clk_fabric``              ``clk_sample`` edge in all four partitions. An
                                                   AHB access in progress ends with ERROR, and
                                                   every access other than ID gets ERROR while it
                                                   is asserted.
``rst_fabric_n``  2 cycles of ``clk_fabric``       released by the fabric on a ``clk_fabric`` edge
                                                   (5.0 ns budget). An access in progress is
                                                   abandoned. A write that had crossed to
                                                   ``clk_sample`` is done, one that had not is not.
                                                   The sample domain keeps running.
both              the longer of the two            the interface note sets no order
================  ===============================  ==============================================

The target tables and the deskew buffers keep their contents through
either reset. The first cycle after a release accepts a transfer. Both
resets are held inactive while ``test_mode`` is high.

Test
----

Scan frame
~~~~~~~~~~

A scan frame is five ``clk_scan`` cycles (40 ns). ``scan_phase`` is high
in phase 0. The tester drives ``scan_in`` and ``scan_en`` for a whole frame
before the rising edge that ends phase 0, and reads ``scan_out`` after
phase 4. ``scan_en`` is sampled once a frame. Counting the first rising
edge of ``clk_scan`` that samples ``test_mode`` high as edge 1, the first
frame's phase 0 ends on edge 7. The functional clocks may stand still in
test mode, as they do in the netlist benches.

=====  ===========================  ============================================
phase  shift frame (``scan_en`` 1)  capture frame (``scan_en`` 0)
=====  ===========================  ============================================
0      top shifts                   registered scan enable falls
1      partition 3 shifts
2      partition 2 shifts           all five domains capture
3      partition 1 shifts           registered scan enable rises
4      partition 0 shifts
=====  ===========================  ============================================

To shift, the tester holds ``scan_en`` high and presents one bit per chain
each frame. To capture, it drives ``scan_en`` low for one frame and then
high again. ``test_mode`` is static during test and ``bist_mode`` is low.

Chains and bypass
~~~~~~~~~~~~~~~~~

Chain ``i`` runs from ``scan_in[i]`` through partitions 0 to 3 and the top
to ``scan_out[i]``. Bit ``p`` of ``scan_bypass`` (static) replaces
partition ``p``'s four segments by one-bit bypass registers. The last flop
of each top segment has a reset, so ``scan_out`` is known after a
functional reset.

=====  ===================  ===========  ==================  ===================
chain  partition segment    top segment  at the ports        all four bypassed
       (part-26)            (top-38)     (``scan_bypass``    (``scan_bypass``
                                         0)                  f)
=====  ===================  ===========  ==================  ===================
0      952                  1,065        4,873               1,069
1      952                  1,064        4,872               1,068
2      951                  1,064        4,868               1,068
3      951                  1,064        4,868               1,068
=====  ===================  ===========  ==================  ===================

The lengths are those of the chain descriptions of both levels. The
top's chains are stitched at placement. The staggered shift simulation of
the clean run measured the last two columns on the final netlists of runs
part-26 and top-38. A full load of the longest chain takes 4,873 frames
of five 8 ns scan clock periods, 194.92 us, and 1,069 frames, 42.76 us,
with all four partitions bypassed.

Memory BIST
~~~~~~~~~~~

BIST runs in func, with ``test_mode`` low and both resets released.

#. Raise ``bist_mode`` (asynchronous, synchronized to ``clk_sample``) and
   hold it. The five engines test all 14 SRAMs. ``fmt_valid`` stays low and
   table accesses get ERROR.
#. Wait for ``bist_done``. It rose 3,088 and 3,089 ``clk_sample`` cycles
   after ``bist_mode`` (two seeds, on the final netlists of runs part-26
   and top-38). The sign-off's netlist bench on run top-38 passed its BIST
   runs, with and without an injected SRAM fault.
   ``bist_fail`` rises with it if any engine found a fault.
#. Read both, or STATUS over AHB. They stay until ``bist_mode`` falls.
#. Lower ``bist_mode``. Software must reload the target tables, since BIST
   overwrites them and the deskew buffers.

Staggered shift simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/netlist_sim.sh shift`` runs the testbench
``tb/netlist/prml_shift_tb.v`` on the final netlists of runs part-26 and
top-38 without delays, with the cells
modelled from the typical library. Each run powers up in func, raises
``test_mode`` and checks the first phase 0 on edge 7, then shifts random
bits through every chain, captures, and shifts again. It checks that one
domain shifts on each edge, that ``scan_phase`` marks phase 0, and that
each chain's length matches its description. In one frame in seven
``scan_en`` falls after phase 0 and rises before the next, which must not
break a shift. The capture frames change ``scan_en`` in every phase.

===  ===============  ====  ============  =======  ==================================
run  ``scan_bypass``  seed  resets        capture  chain lengths found
===  ===============  ====  ============  =======  ==================================
1    0                1     held          yes      4,873, 4,872, 4,868, 4,868
2    f                2     released      yes      1,069, 1,068, 1,068, 1,068
3    5                3     held          yes      2,971, 2,970, 2,968, 2,968
===  ===============  ====  ============  =======  ==================================

All three runs passed on the final netlists of runs part-26 and top-38 in
the clean run of release 1.5. The same script fails with every domain
gate held open and with one flop left out of a chain description (the
same clean run).

Power
-----

The sign-off power is from the functional workload of the top's bench at
the typical corner, with activity from a run without cell delays. The
shift power is from our own IR script, with every flop output and data
input toggling once per 40 ns. The top's figures include the four
partitions at their own run's power.

=========  ===================================  ====================================
level      functional (sign-off)                shift (own script)
=========  ===================================  ====================================
partition  48.76 mW (part-26)                   45.47 mW (part-26)
top        230.5 mW, of which 35.45 mW in the   220.1 mW, of which 38.21 mW in the
           top's own cells and SRAMs (top-38)   top's own cells and SRAMs (top-38)
=========  ===================================  ====================================

Static IR drop is computed per level with ideal supplies at the level's
pins, so the two levels' drops add. The sign-off reads 0.094% (VDD) and
0.136% (VSS) in the partition (part-26, at most 0.6%) and 0.703% and 0.692%
in the top (top-38, at most 0.9%), at 1x the functional power. Our own
scripts run at 1.25 times each power, at 1.2 V.

=========================  =================  =================  =================  =================
figure at 1.25x            func VDD           func VSS           shift VDD          shift VSS
=========================  =================  =================  =================  =================
partition (part-26)        1.409 mV, 0.117%   2.046 mV, 0.171%   2.391 mV, 0.199%   2.242 mV, 0.187%
top (top-38)               10.541 mV, 0.878%  10.386 mV, 0.866%  10.448 mV, 0.871%  9.553 mV, 0.796%
block, the sum             11.950 mV, 0.996%  12.432 mV, 1.036%  12.839 mV, 1.070%  11.795 mV, 0.983%
left of 2% (24 mV)         12.1 mV, 1.00%     11.6 mV, 0.96%     11.2 mV, 0.93%     12.2 mV, 1.02%
=========================  =================  =================  =================  =================

The specification splits the drop at 1.25 times into 0.75% for the
partition and 1.125% for the top. A block that used its whole share would
leave 0.125% (1.5 mV) per rail to the chip's grid and package. The block as
built leaves 0.93% or more. The top's VDD drop in func (10.541 mV) comes
closest to its share of 13.5 mV.

What is signed off
------------------

Both levels pass their own sign-off in release 1.5's clean run: SIGNOFF
PASS for the partition in run part-26 (29 checks passed) and for the top
in run top-38 (31 checks passed). The sign-off covers slack at three
corners in all four modes, clocks, electrical rules, parasitics, power,
static IR, DRC, LVS, antennas, the benches on the RTL and the netlists,
coverage and mutants. Its list of open items is empty. The table below is
from the first signed-off runs, part-12 and top-18.

======================  ===============================  ===============================
item                    partition (part-12)              top (top-18)
======================  ===============================  ===============================
DRC                     main and extra decks, 862 rules  main decks, 590 rules, no
                        run, no marker                   marker. The kit's extra rules
                                                         are left out, as the command's
                                                         release run does above 10,000
                                                         cells
metal fill, density     no fill, density not checked     no fill, density not checked
LVS                     clean, the kit's SRAMs as black  clean, partitions and SRAMs as
                        boxes                            black boxes
antennas                clean                            clean, partition inputs not
                                                         checked (no gate area in their
                                                         LEF). The flow puts diodes at
                                                         them (677 of the block's 728
                                                         diodes)
======================  ===============================  ===============================

The flow adds no metal fill in either level and no density rule is applied
in the block, so fill and density are left to the chip. The top's
TopMetal2 straps, 12 um at 50.4 um per rail, cover 47% of the area, and the
kit allows 25 to 70%.

The sign-off's antenna check and the router's read neither an SRAM's own
wire nor a partition's wiring behind its pins. A strict copy of the kit's
antenna deck, which counts both, finds one net of release 1.5's top GDS
over the limit: deskew buffer 1's ``A_BIST_ADDR[7]``, at 261 on Metal4
against 200. Main places a diode beside every SRAM input, every gate
that an input port of the level feeds, every partition input and every
gate that a partition output drives, and the same deck finds no marker in
either level's GDS (runs part-29 and top-41, ``runs/block_antennas.rst``).
Main is not signed off (README, "State"). The block's LEF carries no
antenna figures, so the chip should place a diode beside each gate that
an output pin of ``prml_top`` drives. The gates behind the block's input
pins have their diodes inside the block.

The release runs (``signoff run --release``) on the part-26 and top-38
layouts end with::

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's leaves out the kit's extra DRC rules, as the command does for
a design of over 10,000 cells (see the README, "State").

These figures rest on a typical-only or an abstract model:

- Power, and the IR drops that use it, are at the typical corner only, with
  activity from a run without cell delays (glitch power left out).
- The clock slew check runs at the typical corner only (76.1 ps at the
  top in run top-18, 48.2 ps in the partition in run part-12, at most
  150 ps).
- Our clock tree script covers the slow and fast corners only.
- The netlist simulations (shift, BIST, four-state) have no delays and
  model the cells from the typical library.
- The top's sign-off times each partition by its Liberty view of its
  own run, and the top's IR takes each partition as a block drawing its own
  run's power. Only our flat timing sees both levels' netlists together.
- The top's Liberty views carry func only (see "Liberty views").
- The SRAM views at the fast corner are the kit's for -55 C, against
  -40 C for the standard cells, in the flow and in the sign-off.

Flat timing
~~~~~~~~~~~

Our flat run times the top and four partition netlists of runs part-26
and top-38 together in sta, with the sign-off runs' extracted parasitics.
All eight sessions pass.

=======  ==================  ===============  ==============
mode     corner              setup (ns)       hold (ns)
=======  ==================  ===============  ==============
func     slow                +0.167           +0.211
bist     slow                +0.167           +0.211
capture  slow                +2.626           +0.211
shift    slow                +3.181           +0.211
func     fast                +2.818           +0.056
bist     fast                +2.818           +0.056
capture  fast                +3.818           +0.056
shift    fast                +4.146           +0.056
=======  ==================  ===============  ==============

The worst setup equals the top's sign-off's (``haddr[14]`` into
``u_ahb.hresp``, func and bist at slow). The worst hold, +0.056 ns at
fast in every mode, lies 0.004 ns under the top's sign-off's +0.060 ns
(the write data of deskew buffer 0), which times the partitions as their
views; the flat reports' own paths were not read for this note. The
sample and servo inputs that missed hold in the flat view of runs part-11
and top-14 (down to -0.051 ns on ``servo_bin[5]``) are repaired in the
top's tree step against the mean clock arrival of the whole block.

Hand-off views
--------------

``make handoff`` writes both levels' views from the flow's results into
one folder per level, with a listing of sizes and SHA-256 checksums
(``MANIFEST``). The views that go with this note are those of release
1.5's clean run, runs part-26 and top-38 (commit ``c7fcb0d``).

===============================  ===============================  ==================================================
``prml_part``                    ``prml_top``                     content
===============================  ===============================  ==================================================
``prml_part.gds``                ``prml_top.gds``                 layout
``prml_part.lef``                ``prml_top.lef``                 abstract, pins and obstructions
``prml_part.odb``                ``prml_top.odb``                 final OpenROAD database
``prml_part.v``                  ``prml_top.v``                   netlist, with the antenna diodes
``prml_part_{slow,typ,fast}``    ``prml_top_{slow,typ,fast}``     Liberty views (``.lib``) and SPEF (``.spef``) at
                                                                  the three corners
``prml_part_{func,bist,``        ``prml_top_{func,bist,``         constraints per mode (``.sdc``)
``capture,shift}.sdc``           ``capture,shift}.sdc``
``prml_part_flow.sdc``           ``prml_top_flow.sdc``            constraints the flow closed the layout with
``prml_part.pins``               ``prml_top.pins``                pin order: name, layer, x and y of the centre
``prml_part.chains``             ``prml_top.chains``              chain description
===============================  ===============================  ==================================================

The slow and fast SPEF files are the typical extraction with the
capacitance scaled by 1.12 and 0.88, which are the files that the sign-off
times those corners with. Each mode's constraints are read back by sta on
the hand-off views alone, without a warning, before the folder is
complete.

The chain description is plain text, one record a line:

- ``design prml_top``
- ``chain 0 from scan_in[0] to scan_out[0] flops 4873 bypassed 1069``, per
  chain, with its length at the ports and with all four partitions
  bypassed.
- ``segment 0 1 part[1].u_part domain scan_part1 phase 3 flops 952 bypass
  part[1].bypass[0]$_DFFE_PN0P_ select scan_bypass[1]``, per chain and
  partition, with the segment's domain, its shift phase, its length, the
  bypass register that replaces it and the port bit that selects it. The
  top's segment is ``segment 0 4 top domain scan_top phase 0 flops 1065``.
- ``flop 0 0 0 part[0].u_part/bist_run_q$_DFF_P_``, per flop, giving the
  chain, the position counted from ``scan_in`` (0 is the flop next to
  ``scan_in``), the segment (0 to 3 a partition, 4 the top) and the
  instance.

The partition's description has a ``design`` and a ``clock clk`` record,
``chain`` records without the bypassed length, and ``flop`` records without
the segment field.

Spare cells
-----------

Both levels carry groups of spare cells for a later fix in metal alone.
Each group is one row of 19 abutted cells, 60.5 um wide: two
``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an
``sg13g2_a21oi_1``, an ``sg13g2_o21ai_1``, an ``sg13g2_mux2_1``, an
``sg13g2_xor2_1``, an ``sg13g2_buf_4``, an ``sg13g2_sdfrbpq_1``, two
``sg13g2_antennanp``, an ``sg13g2_dlygate4sd3_1`` and four
``sg13g2_tielo``. The partition has 30 groups and the top 27, on the grid
of the plan's "Spare cells", which puts every register within 155 um
(partition) and 210 um (top) of a group.

Every cell is named ``spare_RR_CC_KIND_I`` after its grid row and column,
kind and index, and the group's tie nets ``spare_RR_CC_low_K``. Every input
is tied low by the group's own ties, the outputs are open, and the
placement status is FIRM. The gates, diodes, delay cell and ties are
``dont_touch``. The flop's clock pin is on a leaf net of the level's sample
clock (``clk`` in the partition, ``clk_sample`` through ``clk_top_sample``
at the top), joined after the tree was built, and its data, scan and reset
pins are tied low, so it sits in reset.
No spare is on a chain. ``scripts/spare_check.sh`` reports the groups,
ties and reach of a level's final database and netlist.

A fix is made on the signed-off database:

- Take the cells from the nearest group and disconnect their inputs from
  the tie nets; connect them to the fix's nets. A flop's reset goes to its
  domain's reset net. A flop for ``clk_fabric`` is moved in metal from its
  ``clk_sample`` leaf net to the nearest ``clk_fabric`` leaf net with fewer
  than 8 sinks.
- Route the changed nets incrementally, add the group's diodes to nets
  that break the antenna rule, and put the group's delay cell in front of
  a hold miss.
- If the new flop must be tested, stitch it at the end of a chain of its
  own domain (see "Chains and bypass"); otherwise it stays off the chains.
- Sign off with a ``[frozen]`` table that starts from the signed-off
  database and keeps ``base_layers``, so that the sign-off fails the fix
  if any cell was added, moved or resized. ``files.synth`` is then the
  resynthesised netlist of the changed RTL, and ``equiv`` proves the layout
  against it.
