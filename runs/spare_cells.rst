Spare cells: trials and release 1.4
===================================

Release 1.4 puts groups of spare cells into both levels for later fixes in
metal alone (plan, "Spare cells"), builds the trunks' spaced routing rule
through every stage, and corrects two timing readings of the ECO. This
record gives the runs that decided the spares' grid and clocking, the
trials that carried them through the flow, and the clean run.

Grid on release 1.3's placement
-------------------------------

``flow/spares.tcl`` was first run in sessions on run part-20's and run
top-32's global placement, with the registers' distance to the nearest
group's flop as the measure. In the partition a staggered grid of 250 by
195 um with a snap of 60 um gave 32 groups and a farthest register of
140 um. The top's strip needs more: at a pitch of 300 by 190 um, 36 groups
(2.7% of its cells) left the farthest register 158 um away, while 380 by
200 um gave 27 groups (2.0%) and 190 um. Deskew read and output registers
near the pins in the gap between the deskew buffers set the top's figure.
We kept the top at 2% (plan, "Spare cells").

A flop with its clock tied low
------------------------------

The plan first tied the spare flops' clocks low, so that they would be no
sinks. An early sign-off run on trial placement part-20-spare-a
(``signoff run --early``) failed on them::

    FAIL  constrained  28 of 33 items passed
        fail clock/func: 32 register clock pins have no clock: spare_00_00_dff_0/CLK, ...
        fail registers: 32 registers are clocked in no mode: spare_00_00_dff_0/CLK, ...

The flops are therefore clocked from the level's sample clock net before
the tree (``clk`` in the partition, ``clk_top_sample`` at the top), and
the tree builder makes them sinks of their region's tree. The same early
run on the clocked flops passed ``constrained`` (33 of 33 items) and
``sdc``.

Flops outside the register area
-------------------------------

Trial part-20-spare-a ran the flow from release 1.3's floorplan through
global routing on 4 threads. Its global-route setup fell from 1.3's
+0.447 ns to +0.028 ns. The worst path was the ``scan_en`` input into a
clock gate, whose launch reference moved with the latest register: the
register tree's mean leaf wire had grown from 993 to 1,360 um and its
latest register from 2.15 to 2.44 ns at the placement estimate::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 3419
    [INFO CTS-0101]  Average sink wire length 1360.35 um

Two groups lay beside the lower survivor memory (y = 41.6 um), where no
register lies (the registers start at y = 158.8 um), and their flops drew
the tree south. Trial part-20-spare-b keeps the groups above y = 152 um
and off the pin rows, which leaves 30 groups.

=================================  ===========  ================  ================
figure                             run part-20  part-20-spare-a   part-20-spare-b
=================================  ===========  ================  ================
groups                             0            32                30
mean leaf wire of ``clk_regs``     993 um       1,360 um          990 um
global route setup (flow's line)   +0.447 ns    +0.028 ns         +0.445 ns
setup / hold at the estimate       +0.831 /     +0.194 /          +0.877 /
                                   +0.101 ns    -0.047 ns         +0.100 ns
Metal2 / Metal3 usage              50.12 /      50.15 /           49.89 /
                                   32.25%       32.66%            32.64%
overflow                           0            0                 0
cells / area                       34,196 /     34,930 /          34,751 /
                                   548,005 um2  557,237 um2       554,657 um2
=================================  ===========  ================  ================

The estimate figures come from one session on each global-route database
(placement parasitics, slow and fast, all four clocks propagated).

At the top, trial top-32-spare-a ran main's flow (spares and the trunks'
spaced rule) from run top-32's floorplan through global routing, with run
part-20's views:

=================================  ===============  ================
figure                             run top-32       top-32-spare-a
=================================  ===============  ================
groups                             0                27
setup / hold at the estimate       +0.423 /         +0.438 /
                                   +0.105 ns        +0.102 ns
Metal2 / Metal3 usage              29.91 / 35.27%   30.01 / 35.98%
overflow                           0                0
Metal2 under the west deskew       8.0 / 17         8.0 / 17
buffer, mean / 95th percentile
Metal3 under the west deskew       12.4 / 18        12.4 / 18
buffer, mean / 95th percentile
cells / area                       25,334 /         25,885 /
                                   486,885 um2      493,869 um2
=================================  ===============  ================

The band under the west deskew buffer (x = 1,140 to 1,826 um, y = 1,452
to 1,667 um) is read from the routing guides as nets per 7.2 um gcell. Its
Metal2 and Metal3 figures did not move. Metal3 usage over the whole top
rose by 0.7 points, as in trial top-31-ndr-a, from the trunks' spacing.

The partition through sign-off
------------------------------

Trial part-20-spare-c ran the partition of commit ``b498f0d`` from
synthesis to its views at 8 threads on 4 cores, and then the sign-off on
it. Equivalence with the synthesised netlist, the RTL comparison, LVS,
structure, DRC, antennas and the ``record`` item passed with the 570
spare cells in. The sign-off failed one item::

    FAIL  clocks       16 of 20 items passed
        fail slew/func/typ_1p20V_25C: 153.12 ps (at most 150), spare_01_01_dff_0/CLK; 1 of 3836 pins over

The tree builder had taken the spare flops as sinks and hung
``spare_01_01_dff_0`` (in the traceback channel) alone on a net of its
seventh level, 322 um from that net's driver. At the typical corner the
other register clock pins read 30 to 80 ps. Five spare flops in all sat on
upper-level nets 115 to 322 um from their drivers.

The fix takes the spare flops off the clock net before the tree builder
runs and puts each on the nearest leaf net of the level's sample clock
with fewer than 8 sinks after it (``flow/spare_clocks.tcl``). A leaf net
reaches register clock pins and no further buffer, and traces back through
buffers alone to the clock's root net, so gated branches are left out.
Choosing by the nearest register or driver of the net, rather than the
nearest driver alone, keeps the new pin next to a pin whose slew is
already met. On the trials' placements the farthest flop was 216 um from
a register or driver of its leaf in the partition and 392 um at the top,
in a corner and at the east edge where the nearer leaves were full.

The spare check first failed on the trial's netlist: the flow's
``6_final.v`` leaves the antenna diodes out, so all 60 spare diodes were
missing from it. The check now reads the hand-off netlist, which keeps
them, and passed on the same database.

======================  ===========  ================
figure                  run part-20  part-20-spare-c
======================  ===========  ================
cell area               548,059 um2  554,710 um2
setup / hold            +0.814 /     +0.902 /
                        +0.054 ns    +0.040 ns
``power_mw``            48.690       48.894
wire length             1,340,650    1,349,600 um
sign-off                PASS         clocks failed
======================  ===========  ================

The trunks' rule and the bypass registers
-----------------------------------------

Trial top-32-spare-a ran the top of commit ``c580ca0`` (spares as tree
sinks, the trunks on their rule, the ECO's new readings) from run top-32's
floorplan through the ECO, with run part-20's views, at 4 threads. Every
pass routed with no error, and after routing the ECO read the partitions
within -0.030 to +0.005 ns of the top's mean at slow. On the extraction
of its result the clock tree script read ``clk_sample`` 0.419 ns over the
top's registers (bound 0.50) and one register 0.270 ns after their mean
(bound 0.25): a partition's bypass register. The bypass registers' mean
was 0.115 ns after the top's, where run top-32 had 0.023 ns.

The trunk comparison (trial top-32-ndr-b, ``runs/trunk_rule_trial.rst``)
shows the same on one database: with the rule the bypass registers sit
0.075 ns after the top's mean, without it 0.026 ns. The rule took the
coupling off the trunks, but not off the delay lines of trunk stages that
the tree step's balance puts ahead of the top's trunk and of each
partition's bypass registers, so the bypass path sped up less than the
top's. These 29 nets are now on the rule too (100 trunk nets and 29
delay line nets); the tree step's balance, on placement estimates, is
unchanged.

The kit's extra DRC rules
-------------------------

On release 1.3's GDS (run top-32) the extra rules ran to the end from
14:03 on six cores beside the trials, with no marker in any deck:
``SIGNOFF PARTIAL prml_top``, ``PASS drc 3 of 3 items passed, 7566 s``.

==========  ==========  ======
deck        time (s)    errors
==========  ==========  ======
``extra0``  5,382       0
``extra1``  1,170       0
``extra2``  527         0
``extra3``  765         0
``extra4``  7,109       0
``extra5``  591         0
==========  ==========  ======

The top's checked GDS holds only the top's own cells (24,528 logic cells,
848 diodes and 224,168 filler cells, in 2.0 mm2 of rows); the partitions
and the SRAMs are black boxes. To find where ``extra4`` (``LU.c`` and
``LU.c1``) spends its time, the deck was run alone on clips of that GDS,
one thread each, on shared cores:

=========================================  ========
clip (x, y in um)                          time (s)
=========================================  ========
strip west quarter, 10 to 950              779
strip, 950 to 1,900                        270
strip, 1,900 to 2,850                      227
strip east quarter, 2,850 to 3,792         716
above the band, full width, y 1,667+       939
band, west half (y 1,451 to 1,667)         1,118
band, full width (y 1,451 to 1,667)        5,451
=========================================  ========

The four quarters together take 1,992 s, a fifth of the whole deck, and
the band between the partitions and the deskew buffers alone takes
5,451 s, 77% of it. The rules grow each abutted tie region inside the
connected active area in 0.21 um steps up to 6 um, in flat mode. In the
band the rows run unbroken for 3.78 mm, so the connected regions are
long, and the work grows with about the square of their length: twice
the band's width took 4.9 times as long (1,118 to 5,451 s). Above the
band the deskew buffers cut the rows into three, and the whole strip
there took 939 s. The clips ran beside other jobs, so their times are
rough.

Clean run
---------

One ``make signoff`` of commit ``5db3e56`` from a clean checkout and an
empty build folder (runs part-21 and top-33, cores 0 to 7, 16:55 to
19:34) gave SIGNOFF PASS at both levels (29 and 31 items), and every own
script passed and rejected its bad input except the clock tree script::

    CLOCK TREE BOUND clk_sample skew over the top registers, slow: 1.200 ns (at most 0.50) MISSED
    CLOCK TREE BOUND clk_sample top register farthest from the mean, slow: 0.960 ns (at most 0.25) MISSED
    CLOCK TREE BOUND scan_top skew over the top registers, slow: 1.316 ns (at most 0.50) MISSED
    CLOCK TREE BOUND capture: fabric register mean from the mean of the other top registers on scan_top, slow_1p08V_125C: 0.301 ns (at most 0.10) MISSED

Two causes lie behind these.

- The spare clock attach counts clock gates as registers, since the kit
  marks them sequential, so a net that feeds only clock gates passed as a
  leaf. Two top spare flops went onto the gate taps' nets,
  ``spare_01_04_dff_0`` 1.011 ns before the top's mean at the tree step's
  estimate and 0.96 ns before it on the extraction, and in the partition
  ``spare_04_02_dff_0`` onto a delay net ahead of two gates, 0.43 ns
  early. The fix lets a spare flop onto nets that reach flops and the tree
  builder's dummy loads alone. On run top-33's placement the tree step
  then left every top spare flop within +0.094 ns of the top's mean at
  the estimate.
- The trunks' rule took the coupling off the trunks and delay lines that
  carry ``clk_sample`` and, in test mode, ``scan_top`` to the top's
  registers, but not off the fabric's test clock delay line and tree. The
  tree step balances both on placement estimates, which model no
  coupling, so on the extraction the top's registers came earlier against
  the fabric: 0.301 ns in capture, where the ECO's trim, by resizing alone,
  took off 0.009 ns.

Trial top-33-fix-a ran the fixed attach on run top-33's placement, with
run part-21's views, through the ECO at 4 threads:

=========================================  ==========  ===============
figure at slow (bound)                     run top-33  top-33-fix-a
=========================================  ==========  ===============
``clk_sample`` over the top's registers    1.200       0.396
(0.50)
earliest top register from the mean        -0.960      -0.137
latest top register from the mean (0.25)   +0.240      +0.259 (bypass)
fabric from the other top registers in     0.301       about 0.28
capture (0.10)
=========================================  ==========  ===============

With the attach fixed, the rule still leaves the bypass registers and the
fabric late. Run top-32, without the rule, met both (0.168 and 0.029 ns).
Main's flow after release 1.4 therefore keeps the fixed attach and takes
the trunks' rule out again; no clean run has built it.

Spares in the clean run:

=================================  ======================  ======================
figure                             partition (part-21)     top (top-33)
=================================  ======================  ======================
groups, cells                      30, 570                 27, 513
area                               6,858 um2               6,172 um2
power, typical, workload           145.8 uW                131.0 uW
leakage, typical                   0.084 uW                0.075 uW
farthest register, by kind         139.9 to 145.1 um       187.0 to 190.8 um
cell area of the level             554,575 um2 (+1.19%)    496,391 um2 (+1.90%)
=================================  ======================  ======================

Each group holds two each of ``inv``, ``nand2``, ``nor2`` and ``ant``,
one each of ``aoi21``, ``oai21``, ``mux2``, ``xor2``, ``buf``, ``dff`` and
``dly``, and four ``tie``, so the partition has 60 inverters and 30 flops
and the top 54 and 27. The spares' power is almost all the spare flops'
clock pins. The partition
figures are for one partition. The ``record`` item passed at both levels,
the top's cell area 1.90% over release 1.3's, near the 2% limit, and
``runs/signoff.csv`` was recorded from the clean run's databases.

On release 1.4's GDS (run top-33) the extra rules ran from 18:12, as soon
as the GDS existed, on six cores, with a sign-off of run part-21's
database beside it for the partition, and passed with no marker in any
deck in 6,443 s (``extra4`` 6,113 s, ``extra0`` 4,543 s, the others 393 to
712 s).

The bypass registers on the default rule
----------------------------------------

Trial top-33-nr ran main's flow after release 1.4 (the fixed attach, the
trunks on the default rule) from its tree step on run top-33's placement,
with run part-21's views, through the hold passes, global and detailed
routing and all five ECO passes at 4 threads, and then the clock tree
script's flat sessions on an extraction of the ECO's result. The spare
flops and the fabric were then inside their bounds, and the bypass
registers were not:

=========================================  ==========  ===========
figure at slow (bound)                     run top-33  top-33-nr
=========================================  ==========  ===========
``clk_sample`` over the top's registers    1.200       0.561
(0.50)
earliest top register from the mean        -0.960      -0.159
latest top register from the mean (0.25)   +0.240      +0.402
                                                       (bypass)
``clk_sample`` over all registers (0.90)   1.200       0.835
``scan_top`` over the top's registers      1.316       0.262
(0.50)
fabric from the other top registers in     0.301       0.002
capture (0.10)
=========================================  ==========  ===========

The tree step's log had the four partitions' bypass register means
-0.011 to +0.041 ns from the top's mean on its placement estimate, and
the extraction put the registers +0.130 to +0.402 ns after it. An
OpenROAD session on the ECO's database with the slow corner alone read
them +0.023 to +0.095 ns on the estimate and +0.130 to +0.402 ns on the
extraction: the top's register mean fell from 4.608 to 4.306 ns, the
bypass registers' own paths hardly moved (one of part[1]'s by +0.064 ns),
and the clock path of a top register near the mean shows where:

==================================  ===============  ===============
slow corner, ns (estimate /         release 1.3      top-33-nr
extraction)                         (run top-32)
==================================  ===============  ===============
top delay line                      5 stages,        6 stages,
                                    0.687 / 0.631    0.831 / 0.707
first trunk stage (the wire from    0.129 / 0.109    0.203 / 0.126
the delay line's last stage)
the 13 trunk stages after it        1.721 / 1.734    1.727 / 1.668
top register mean                   4.393 / 4.288    4.608 / 4.306
bypass registers from the mean      +0.015 / +0.024  +0.046 / +0.264
==================================  ===============  ===============

The estimate gives every clock wire the same resistance and capacitance
per um, and the extraction reads the wires as routed: in both runs the
13 trunk stages after the first drive more capacitance on the extraction
than on the estimate (release 1.3: 1.185 against 0.858 pF summed; trial
top-33-nr: 1.050 against 0.816 pF) in about the same time, and in the
trial less of it, so they came 0.059 ns early where release 1.3's came
0.013 ns late. With an even number of delay stages the line's last stage
stands at its far end, 545 um of wire from the first trunk stage, which
the estimate reads 0.077 ns slower than the extraction. The partitions'
branches, which the ECO trims on the extraction, and the bypass delay
lines, which it did not, moved little. The tree step cannot see this, and a fixed early target for
the bypass registers would have put release 1.3's earliest of them
0.28 ns before the mean, so the ECO's functional pass now trims the
bypass registers on its own extraction, as it trims the partitions, by
resizing the tree step's trim buffers and the bypass tap.

One clean run of commit ``92cbf53`` (runs part-22 and top-34, cores 0 to
7, from 20:35) had built both flows when the ECO's flat reading before
its first pass put the bypass registers +0.193 ns after the top's mean
(the latest +0.316 ns, bound 0.25), with the pass not trimming them; the
run was stopped by hand at 22:03, in the hand-off views. Its partition,
signed off beside it in a folder of its own, gave SIGNOFF PASS (29
passed, setup +0.863 ns, hold +0.056 ns).

The new pass was run on copies of both databases (4 and 3 threads):

===================  ===========================  ===========================
partition's bypass   top-33-nr: before / after    top-34: before / after
registers, slow      routing, ns (resizes)        routing, ns (resizes)
===================  ===========================  ===========================
part[0]              +0.130 / +0.001 (1)          +0.074 / -0.001 (1)
part[1]              +0.398 / +0.049 (5)          +0.312 / +0.032 (3)
part[2]              +0.348 / +0.046 (3)          +0.249 / -0.002 (2)
part[3]              +0.180 / +0.023 (2)          +0.115 / -0.004 (1)
===================  ===========================  ===========================

"Before" is the pass's reading on the extraction that it starts from,
"after" its reading on the extraction of its routed result; each trim
left the registers within 0.009 ns of the mean at slow on the first, and
rerouting the resized buffers' nets moved them by up to 0.045 ns.

A clean run of commit ``8fb358a`` (runs part-23 and top-35), with the
bypass trim, printed SIGNOFF PASS at both levels; the machine was shut
down while its own checks ran, and its build folder and logs went with
it. The figures read from its log before that (the partition's setup
+0.863 ns and hold +0.056 ns, the bypass trim's readings) are the same as
run top-36's below, built from the same flow.

Clean run of release 1.4, signed off
------------------------------------

One ``make signoff`` of commit ``6b82a6b`` (the flow of ``8fb358a``, with
records after it) from a clean checkout and an empty build folder (runs
part-24 and top-36, cores 0 to 7, 00:55 to 05:55) gave SIGNOFF PASS at
both levels (29 and 31 items), and every own script passed and rejected
its bad input. ``signoff run --release`` on its databases, each in a
folder of its own, gave SIGNOFF PASS at both levels.

The ECO's functional pass trimmed the bypass registers as on run top-34's
copy (the same partition and the same top up to the ECO):

===================  ==============================  ====================
partition's bypass   before the trim, slow / fast    after routing, slow
registers            (ns from the top's mean)        / fast
===================  ==============================  ====================
part[0]              +0.074 / +0.016                 -0.001 / -0.010
part[1]              +0.312 / +0.102                 +0.032 / -0.000
part[2]              +0.249 / +0.075                 -0.002 / -0.019
part[3]              +0.115 / +0.018                 -0.004 / -0.027
===================  ==============================  ====================

The clock tree script on the sign-off netlists and extraction, at slow
(bounds of the plan, "Clock trees"):

=========================================  ===========  ==========
figure at slow (bound)                     run top-33   run top-36
=========================================  ===========  ==========
``clk_sample`` over the top's registers    1.200        0.262
(0.50)
top register farthest from the mean        0.960        0.145
(0.25)
``clk_sample`` over all registers (0.90)   1.200        0.444
bypass registers from the top's mean       not read     -0.005 to
                                                        +0.036
``scan_top`` over the top's registers      1.316        0.262
(0.50)
``clk_fabric`` over its registers (0.50)   0.078        0.087
fabric from the other top registers in     0.301        0.000
capture (0.10)
partition means spread, slow / fast        0.025 /      0.040 /
(0.10)                                     0.009        0.020
top from a partition's mean, slow / fast   0.023 /      0.021 /
(0.05)                                     0.028        0.025
=========================================  ===========  ==========

Spares in the clean run:

=================================  ======================  ======================
figure                             partition (part-24)     top (top-36)
=================================  ======================  ======================
groups, cells                      30, 570                 27, 513
area                               6,858 um2               6,172 um2
power, typical, workload           145.8 uW                131.1 uW
leakage, typical                   0.084 uW                0.075 uW
farthest register, by kind         139.9 to 145.1 um                189.3 to 197.0 um
cell area of the level             554,472 um2 (+1.17%)    495,592 um2 (+1.74%)
=================================  ======================  ======================

The cell area is against release 1.3's (548,059 and 487,126 um2). The
``record`` item passed at both levels against the figures recorded from
run top-33, and ``runs/signoff.csv`` was then recorded from this run's
databases by ``signoff run --record`` with the checks that give its
figures (bench, size, placement, routing, power, slack, constrained,
exceptions, goals).

The kit's extra DRC rules started at 03:02 on run top-36's GDS, as soon as
it existed, on cores 9 to 14 (``signoff/prml_top.extra_rules.toml``,
``--only drc``, a folder of their own), beside the clean run's sign-off
and own checks, the release runs and the record runs. They had not
finished when the release commit was made (06:00):

==================================  ================  ===============  ======
deck                                release 1.3 (s)   run top-36 (s)   errors
==================================  ================  ===============  ======
``extra1``                          1,170             9,026            0
``extra2`` (``LU.d``)               527               7,511            0
the kit's well tables               not timed apart   1,690            0
``extra0``                          5,382             over 9,900       open
``extra4`` (``LU.c``, ``LU.c1``)    7,109             over 9,900       open
the main deck's tiled parts         not timed apart   started          open
``extra3``, ``extra5``              765, 591          not started      open
==================================  ================  ===============  ======

Why the decks that ended took 8 to 14 times as long as on release 1.3's
GDS was not found: the other runs shared the machine, but the decks were
pinned to six cores of their own and each uses one thread.
