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
