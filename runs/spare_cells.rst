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
