Trunk routing rule: trial top-31-ndr-a
======================================

The top's clock trunks are the 100 nets driven by the structure's trunk
stages: the top's trunk and its eight taps, the four gate taps, and the
four partition trunks down to their last stage. Release 1.2 routes them on
the default rule, because a rule of twice the width and twice the spacing
on Metal2 to Metal5 broke trunk nets in the ECO's test-mode passes
(DRT-0206). This record gives the cause we found and the rule that routed
through the whole ECO.

Cause
-----

In run top-28 the shift pass at the slow corner touched no net, yet its
first iteration read 2,226 um less wire than the functional pass had
written and 267 violations that the next two iterations left as they were.
The third iteration then broke 17 trunk nets::

    Total wire length = 2372482 um.                (functional pass, last iteration)
    ECO: 0 nets touched, 0 wires removed           (shift, slow)
    [INFO DRT-0199]   Number of violations = 267.
    Total wire length = 2370256 um.
    Error: part_1_u_part_trunk_3_1_x 2 pin not visited #guides = 7
    Error: clk_trunk_2_0_3_x 1 pin not visited #guides = 6
    [ERROR DRT-0206] checkConnectivity error.

Detailed routing alone on the functional pass's database of trial
top-27-cts-d, with no incremental global route, repair or legalisation in
the session, broke the same 25 nets as that trial's shift pass. The
incremental global route and the legalisation callbacks are therefore not
the cause; the database already holds the fault.

We decoded the trunk nets' wires. The functional pass's database held
paths of a single point and no via, that is wide segments whose far end
was lost. In trial top-27-cts-d they lay on 31 of the 53 trunk nets that
its detailed router had rerouted. The router reroutes some trunk nets in
every pass, since a freshly read routed database shows 100 to 600
violations in its first iteration. An example is
``part_3_u_part_trunk_1_5_x`` in trial top-27-cts-d, where the Metal3
segment from x = 1199.04 to 1274.40 um at y = 1582.56 um was written as
the point (1199.04, 1582.56) and left the two ends of the net apart. Every
net that broke in the following pass (25 and 19 in the two runs below) is
among them.

======================================  ====================  =============
database                                nets with lost ends   lost segments
======================================  ====================  =============
trial top-27-cts-d, route stage         0 of 125              0
trial top-27-cts-d, functional pass     31 of 125             34
run of commit 0b4a263, route stage      0 of 100              0
run of commit 0b4a263, functional pass  26 of 100             28
======================================  ====================  =============

In the same functional databases none of the 196 nets on the tree
builder's own rules (twice the spacing at the default width on every
layer) and none of one default net in ten had lost a segment. The width of
the rule is the trigger, not its spacing or the ECO's steps.

Fix
---

The trunks keep twice the spacing on Metal3 to Metal5 at the default
width, and the default rule on Metal2, where the stages' pins are reached.
The rule is assigned in the tree step to every trunk net. The ECO is
unchanged.

Trial top-31-ndr-a
------------------

The trial started from run top-31's tree-step database with run part-19's
partition views. The rule was assigned to the 100 nets driven by the fixed
trunk stages in a script session on that database, and the route stage and
the ECO's sequence were then run by hand as the Makefile runs them, on 4
threads pinned to 4 cores. Every pass was checked for the router's
violations and errors, ``design_is_routed``, the trunk nets' rule, and
single-point segments on the rule's nets.

The tree step of the changed flow was then run alone on run top-31's
placement with its four test-mode hold sessions (11:58 for the tree,
1:51 for the sessions). It logged ``Clock structure: 100 trunk nets on
rule prml_clock_trunk``, its balance, spread and hold lines matched run
top-31's, and its database matched the trial's input in every instance,
location, placement status, net and rule.

Run top-31 is release 1.2's build of the same database on the default
rule, on 8 threads. Touched nets are given as nets touched and wires
removed, as the ECO's log counts them.

=============  ==================  =====================  =============  ================  ==========
pass           run top-31 touched  run top-31 violations  trial touched  trial violations  trial time
=============  ==================  =====================  =============  ================  ==========
route stage    all                 9,956 to 0             all            10,810 to 0       44:33
functional     22, 10              415 to 0               10, 0          354 to 0          8:50
shift, slow    14, 8               185 to 0               14, 8          170 to 0          7:15
shift, fast    30, 16              215 to 0               86, 44         232 to 0          7:26
capture, slow  0, 0                126 to 0               0, 0           101 to 0          8:00
capture, fast  2, 0                130 to 0               0, 0           106 to 0          7:57
=============  ==================  =====================  =============  ================  ==========

Every pass of the trial ended with no router error, ``design_is_routed``
true and all 100 trunk nets on the rule and wired, and none wrote a
single-point segment on a trunk net. Both capture passes touched no net,
as run top-28's failing shift pass did, and routed. The route stage's wire
grew from 2,338,337 um (run top-31) to 2,340,149 um, and global routing
used 35.94% of Metal3 against 35.22%, with no overflow in either. The
extraction took 14 s and the flat clock reading 2:03. Global routing took
6:25 of the route stage and detailed routing 37:58.

Not covered
-----------

- No sign-off, no clock tree script and no extraction of the trunks'
  changed capacitance. The timing figures in the ECO's logs were not
  compared with run top-31's.
- A rule of twice the width on Metal3 to Metal5 alone was not tried, so
  the trunks gain no resistance from this rule.
- The Makefile's last copy of the ECO's database to the routed database
  was not made. Diagnostic sessions shared the 4 cores for the first
  minutes of global routing.

Main's flow after release 1.3
-----------------------------

The rule went into the flow after release 1.3 (commit ``4f74e01``, with
the fabric balance of release 1.3 ahead of it in the tree step). Its tree
step and four test-mode hold sessions were run once on run top-31's
placement, on 8 threads: they logged ``Clock structure: 100 trunk nets on
rule prml_clock_trunk``, and the fabric balance, register spread and test
clock lines equal run top-32's. Routing, the ECO and the sign-off were not
run on this flow.

Trial top-32-ndr-b: the rule on run top-32's tree-step database
---------------------------------------------------------------

The sign-off has no crosstalk analysis, so what the rule buys has to be
read from the extraction. Run top-32 (release 1.3) routed its trunks on
the default rule. In trial top-32-ndr-b we routed the same tree-step
database again with the rule on the trunks, and extracted and read both
route-stage databases in the same way.

Method
~~~~~~

The trial started from run top-32's tree-step database and constraints,
with run part-20's partition views. The trunk nets were found as the tree
step finds them, as the nets driven by the 100 fixed ``sg13g2_buf_16``
stages. They are the nets that the structure names: 32 in the top's trunk
and register taps, the four gate taps, and 16 in each partition trunk down
to its last stage. The rule was created and assigned in a script session
with the tree step's own two commands, which logged::

    Clock structure: 100 trunk nets on rule prml_clock_trunk

Twelve of those nets, the eight register taps and the four gate taps, had
been on the tree builder's own rules (twice the spacing on every layer,
Metal2 included). They now take the trunk rule like the others, as they do
in main's flow.

The route stage was run as the Makefile runs it for the top (global
routing with its repair, detailed routing with its antenna passes, fill),
on 3 threads pinned to 3 cores. Other sessions shared those cores for most
of the run, so its times are not comparable with run top-32's.

Both route-stage databases were extracted by ``flow/eco_extract.tcl`` on
one thread. The extraction of run top-32's database was made again and
matched that run's own SPEF except for the date line. Total and coupling
capacitance were summed from each net's section of the nominal SPEF, so a
capacitor between two trunk nets counts for both. The slow and fast files
are the same parasitics scaled by 1.12 and 0.88, and every share holds at
both corners. The other 1,485 clock nets serve as the control set. Wire
lengths were read from each database's wires.

Clock insertion and skew were read by the clock tree script in its flat
func mode at slow and fast, as the ECO's flat reading runs it, with run
part-20's final netlist and SPEF for the partitions. On run top-32's
database its tables equal the ones that run top-32 wrote before its ECO.

Route stage
~~~~~~~~~~~

The route stage ended with no router error and ``design_is_routed`` true,
all 100 trunk nets on ``prml_clock_trunk`` and wired, and no single-point
path on a trunk net. Global routing had no overflow and used 35.93% of
Metal3 against run top-32's 35.27%. Detailed routing started from 10,496
violations (9,958 in run top-32) and ended each of its six passes with none.
Run top-32 needed three passes. The antenna repair could not fix the last
violation, on a signal net, in five passes::

    Net: fe_dropout_q\[6\]
      Pin:   fe_dropout_q\[7\]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
          Cumulative area ratio:  340.51
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

Results
~~~~~~~

Capacitance is given at the nominal extraction.

=========================================  ===================  ===================
figure                                     run top-32           trial top-32-ndr-b
=========================================  ===================  ===================
trunk nets on ``prml_clock_trunk``         0                    100
trunk total capacitance                    4,736.8 fF           3,083.0 fF
trunk total, slow / fast files             5,305.2 / 4,168.3    3,453.0 / 2,713.0
trunk coupling capacitance                 2,772.6 fF           32.0 fF
coupling share of the trunks               58.5%                1.0%
trunk coupling to signal nets              703.9 fF             11.2 fF
trunk coupling to other trunk nets         1,781.8 fF           18.3 fF
trunk coupling to other clock nets         286.9 fF             2.6 fF
largest trunk net, total                   171.2 fF             103.7 fF
largest trunk net, coupling                98.1 fF              3.5 fF
trunk wire length                          25,423 um            25,496 um
trunk wire on Metal3 / Metal5              15,883 / 7,576 um    23,214 / 282 um
other clock nets, total                    29,342.2 fF          29,401.2 fF
coupling share of other clock nets         43.0%                42.8%
wire length of the design                  2,339,106 um         2,340,346 um
=========================================  ===================  ===================

The largest trunk net is ``part_0_u_part_trunk_3_2_x`` in both by total,
and by coupling in run top-32. In the trial the largest coupling is on
``clk_trunk_3_3_2_x``.

The clock tree script's figures are read on the route stage, before the
ECO's partition trims. The top's distance from the partitions is therefore
not the sign-off's (0.026 / 0.028 ns after the ECO in run top-32).

==================================================  =============  =============  =============  =============
figure (ns)                                         top-32 slow    trial slow     top-32 fast    trial fast
==================================================  =============  =============  =============  =============
``clk_sample`` insertion, mean of all registers     4.115          3.896          1.827          1.737
top's register mean                                 4.287          4.046          1.870          1.774
partition register means                            4.058..4.093   3.850..3.877   1.798..1.831   1.726..1.733
``clk_fabric`` insertion, mean                      1.343          1.340          0.556          0.556
``clk_sample`` skew over all registers              0.635          0.612          0.266          0.240
``clk_sample`` skew over the top's registers        0.318          0.337          0.143          0.145
top register farthest from the mean                 0.170          0.179          0.073          0.073
spread of the partition register means              0.035          0.027          0.033          0.007
top's mean from the farthest partition mean         0.229          0.196          0.072          0.048
``clk_fabric`` skew over its registers              0.044          0.043          0.018          0.018
==================================================  =============  =============  =============  =============

What the rule buys
~~~~~~~~~~~~~~~~~~

On the extraction the trunks lose nearly all of their coupling. What they
shared with signal nets falls from 704 to 11 fF, and what they shared with
each other from 1,782 to 18 fF. Their total capacitance falls by 35%, and
the largest net's by 40%. The control set moves by under 0.3%.

With the lighter load every trunk stage is faster. ``clk_sample``'s
insertion comes 0.219 ns earlier at slow and 0.090 ns at fast, while
``clk_fabric``, which takes no trunk, moves by 0.003 ns at most. The
partition means come closer together (0.027 against 0.035 ns at slow,
0.007 against 0.033 ns at fast). The top's mean moves 0.241 ns at slow and
the partitions' 0.181 to 0.243 ns, so the top lies 0.196 ns from the
farthest partition instead of 0.229 ns, and the ECO's partition trims have
less to add. Skew over all registers falls by 0.023 ns at slow.

The coupling figures overstate the gain. The extraction rules of the
flow's SG13G2 platform give a coupling capacitance only for a neighbour at
the minimum spacing of 0.21 um on Metal2 to Metal5. From 0.42 um on, the rules' coupling is zero
and the side capacitance is all fringe to ground. On Metal3 that is
0.084 fF/um at 0.42 um, against 0.118 fF/um of coupling and 0.015 fF/um of
fringe at 0.21 um. The rule's spacing is 0.42 um, so it removes every
trunk coupling that the extraction can see. The 32 fF left was not traced
to its layers. The true coupling at 0.42 um is not zero, and with these
rules we cannot say how much of it remains. The total capacitance and the
insertion follow the same tables.

What it costs
~~~~~~~~~~~~~

- Trunk wire grows by 73 um (0.3%) and the design's by 1,240 um. The
  trunks leave Metal5 for Metal3, the most used routing layer, and their
  7,576 um on Metal5 become 282 um.
- The twelve tap nets lose the tree builder's double spacing on Metal2.
  Two of them are about 200 um long, the others under 25 um.
- Detailed routing needed six passes instead of three, and the route stage
  left one antenna violation, which run top-32's did not.
- The top's registers do not all move alike. Skew over them grows by
  0.019 ns at slow to 0.337 ns, within the plan's 0.50 ns, and by
  0.002 ns at fast.

Not run
~~~~~~~

- The ECO, finish and sign-off on the trial's database. No setup or hold
  path was compared, and the antenna violation was left to the ECO's
  repair, which was not run.
- No crosstalk analysis. The clock tree script reads coupling as grounded
  capacitance.
- No extraction that models coupling beyond minimum spacing, so the
  coupling left at the rule's spacing is not known.
- The test modes and the typical corner were not read. The two route
  stages also differ in thread count (8 and 3), which alone can change
  the detailed routes.
