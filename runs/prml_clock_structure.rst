Release 1.2: the top's clock structure
======================================

Release 1.1 left the top's ``clk_sample`` tree with 1.583 ns of skew over
the top's own registers at the slow corner, the farthest register 1.244 ns
from the mean, the four partitions' register means 0.121 ns apart and the
top's mean 0.076 ns from partition 0's (clock tree script on runs part-15
and top-27). Its tree was the tree builder's over the whole strip,
corrected afterwards by moves. Release 1.2 replaces it with a structure
designed from the floorplan and built by the flow, as the Dandelion-PRML
plan derives it in "Clock trees": muxes and scan domain gates at the root,
a binary trunk along the band south of the deskew buffers with eight
region taps, a gate tap beside each register tap, partition trunks beside
the top's with a named last stage, and balance after the tree. This record
covers each run that decided something.

Trials at the tree step
-----------------------

Each trial ran the tree step alone (``do-4_1_cts``) on run top-27's
placement (``3_place.odb`` of the clean run of release 1.1), with the
partition views of run part-15, on 8 threads. The figures are the tree
step's own log lines, on placement parasitics with the sign-off's 12%
capacitance scaling at each corner; a partition's register mean is its
pin's arrival plus the mean in its view's clock arrival file.

Trial top-27-cts-a: the trunk, taps and partition trunks as in the plan,
the top's delay made of plain buffers (five sizes, the trim's choice)::

    Clock balance: top delay, 5 buffers; latest partition +0.505 / +0.271 ns before, -0.160 / +0.016 ns after

The buffers added 0.665 ns at slow and 0.255 ns at fast, a ratio of 2.6,
where the partitions needed 1.7: no buffer size could place the latest
partition at the target at both corners. Cause: a buffer that drives only
the next buffer's input scales with the cell's own delay, while the trunk,
whose stages drive a pitch of wire, scales less. Fix: the top delay is
made of trunk stages, an ``sg13g2_buf_16`` driving a stage pitch of wire,
placed back and forth beside the root.

Trial top-27-cts-b: top delay of trunk stages; all of a region's sinks,
clock gates among them, on one tap::

    Clock balance: top delay, 4 trunk stages; latest partition +0.505 / +0.271 ns before, -0.099 / -0.096 ns after
    Clock balance: part\[0\].u_part, ... 4 bypass registers -1.696 / -0.853 ns before, 13 buffers, +0.104 / -0.091 ns after
    Deskew clocks: u_deskew.u_buffer0.u_macro A_CLK 3.837 ns, B_CLK 3.836 ns, earliest read register 3.854 ns (slow, latest edge)
    Register spread: slow corner, 3734 registers, mean 3.963 ns, -0.436 to +0.177 ns, 482 beyond 0.25 ns

The slow and fast corners now moved together (-0.099 and -0.096 ns), but
two causes remained, read from each register's arrival grouped by its tap
and by whether a clock gate lies ahead of it (on the saved database of the
step):

======  ======================  =====================  ========================
region  ungated registers       gated registers        ungated mean from gated
======  ======================  =====================  ========================
1       213, mean -0.205 ns     772, mean +0.078 ns    -0.283 ns
2       300, mean -0.318 ns     526, mean +0.117 ns    -0.435 ns
5       143, mean -0.394 ns     540, mean +0.090 ns    -0.484 ns
6       309, mean -0.125 ns     517, mean +0.100 ns    -0.225 ns
======  ======================  =====================  ========================

(offsets from the top's register mean at slow). The tree builder builds
each gate's tree on its own, below a gate that it placed as a sink of the
region's tree, so every gated register came one gate and one gate tree
after its ungated neighbours. Fix: each region gets a gate tap beside its
register tap, fed from the same level-3 node, and after the tree the
registers' branch and each gate's clock pin are brought to the latest
group of their region, before the regions are brought together. The
bypass registers, padded with buffers alone, left +0.104 ns at slow and
-0.091 ns at fast, again a corner mismatch: the bypass branch now starts
with a delay line of trunk stages, one more than the top delay's.

The trim also took about 1 minute a buffer, since every trial size was
estimated on the whole design. Insertion by ``insert_buffer`` estimates
the two nets that it touches (read: the same arrival with and without a
global estimate afterwards), so the trim now estimates globally only
after taking out a trial buffer that it does not keep.

Trial top-27-cts-c: gate taps and group balance. Every region's groups
came within 0.041 to 0.093 ns of each other at slow, but the top delay
kept only three stages, because the loop took the fourth out when it
moved the score away from the target, and left the partitions late
(+0.045 / +0.034 ns), which their trims cannot mend. Fix: stages are added
until the latest partition is early at the slow corner, and kept.

Trial top-27-cts-d: the flow of commit 0b385d6::

    Clock balance: region 1, 985 registers in 22 groups (the registers' branch and 21 gates), group means 0.456 ns apart at slow before, 23 buffers, 0.041 ns after
    Clock balance: region 2, 826 registers in 8 groups (the registers' branch and 7 gates), group means 0.573 ns apart at slow before, 10 buffers, 0.043 ns after
    Clock balance: region 5, 683 registers in 9 groups (the registers' branch and 8 gates), group means 0.625 ns apart at slow before, 10 buffers, 0.046 ns after
    Clock balance: region 6, 826 registers in 23 groups (the registers' branch and 22 gates), group means 0.281 ns apart at slow before, 20 buffers, 0.093 ns after
    Clock balance: region 0, 3.016 / 1.445 ns (slow / fast) before, 6 buffers, 3.830 / 1.778 ns after
    Clock balance: region 5, 3.798 / 1.802 ns (slow / fast) before, 1 buffers, 3.850 / 1.807 ns after
    Clock balance: top delay, 4 trunk stages; latest partition +0.336 / +0.199 ns before, -0.200 / -0.110 ns after
    Clock balance: part\[0\].u_part, register mean -0.212 / -0.123 ns from the top's before, 1 buffers, -0.074 / -0.072 ns after; 4 bypass registers -1.805 / -0.871 ns before, 5 trunk stages and 7 buffers, +0.030 / +0.006 ns after
    Clock balance: part\[3\].u_part, register mean -0.206 / -0.115 ns from the top's before, 1 buffers, -0.068 / -0.063 ns after; 4 bypass registers -1.840 / -0.893 ns before, 5 trunk stages and 8 buffers, +0.034 / -0.012 ns after
    Clock structure: 125 trunk nets on rule prml_clock_trunk
    Deskew clocks: u_deskew.u_buffer0.u_macro A_CLK 4.142 ns, B_CLK 4.141 ns, earliest read register 4.482 ns (slow, latest edge)
    Deskew clocks: u_deskew.u_buffer1.u_macro A_CLK 4.133 ns, B_CLK 4.132 ns, earliest read register 4.592 ns (slow, latest edge)
    Register spread: slow corner, 3734 registers, mean 4.257 ns, -0.145 to +0.050 ns, 0 beyond 0.25 ns
    Register spread: fast corner, 3734 registers, mean 2.162 ns, -0.081 to +0.045 ns, 0 beyond 0.25 ns

===========================================  ===================  ===================
tree step, placement estimate                trial b              trial d
===========================================  ===================  ===================
top registers, earliest to latest, slow      -0.436 to +0.177 ns  -0.145 to +0.050 ns
top registers beyond 0.25 ns of the mean     482                  0
partitions from the top's mean, slow         -0.016 to -0.102 ns  -0.063 to -0.075 ns
partitions from the top's mean, fast         -0.055 to -0.106 ns  -0.058 to -0.072 ns
bypass registers from the top's mean         -0.125 to +0.117 ns  -0.043 to +0.035 ns
top register mean, slow / fast               3.963 / 2.104 ns     4.257 / 2.162 ns
===========================================  ===================  ===================

The deskew buffers' clock pins sit on their region's register tree, 0.34
and 0.46 ns before their earliest read register: the tree builder placed
them as macro sinks high in the tree, no later than the read registers, as
the plan requires.

The capture bound on release 1.1
--------------------------------

The clock tree script's new bound (in capture, each domain clock's
partition register mean within 0.25 ns of ``scan_top``'s top register
mean) was run on release 1.1's sign-off databases (runs part-15 and
top-27): it fails there, at 0.986 ns (slow) and 0.435 ns (fast), as the
plan review expected of domain clocks that enter at the partitions' muxes
beside the scan gates. A first form of the bound did not run at all (an
apostrophe in its label ended the shell's quoting of the awk program); the
script then failed with "a bound is missed" and no bound lines, and the
label was changed.

Trial top-27-cts-d through the ECO
----------------------------------

Trial top-27-cts-d's database went on through the four test-mode hold
sessions (one mode and corner each: 20, 229, 497 and 148 hold buffers),
global routing (no overflow; setup +0.103 ns after its repair), detailed
routing and the ECO's functional pass, on 7 threads, with run part-15's
partition. Two faults showed:

- The test-mode hold step's clock wire repair (``repair_clock_nets``,
  300 um) put 24 buffers on the balanced trunks, whose level-3 nodes feed
  taps 473 um apart. It now takes them out again, on every net of the
  trunks' rule (28 on that database, no trunk stage left driving a repair
  buffer). Commit ec2ae12.
- The ECO's partition trim, run on run top-27's database, took out and
  added the same buffer twice and ended at +0.221 ns: a buffer added or
  taken out on the extraction leaves its nets without parasitics. It now
  only resizes, which leaves every net as extracted. Commit 822992c.

Its ECO then read, from the clock tree script's flat session on the
extraction::

    ECO: part\[0\].u_part flat offset +0.111 / +0.080 ns (slow / fast), estimate from its pin corrected by +0.021 / +0.009 ns
    ECO: part\[0\].u_part clock +0.111 / +0.080 ns (slow / fast) from the top's mean, now +0.062 / +0.063 after part_0_u_part_clock_85713790 sg13g2_buf_2 to sg13g2_buf_16
    ECO: part\[1\].u_part clock +0.101 / +0.078 ns (slow / fast) from the top's mean, now +0.049 / +0.059 after part_1_u_part_clock_92013853 sg13g2_buf_2 to sg13g2_buf_8
    ECO: part\[2\].u_part clock +0.097 / +0.079 ns (slow / fast) from the top's mean, now +0.051 / +0.062 after part_2_u_part_clock_98913922 sg13g2_buf_2 to sg13g2_buf_8
    ECO: part\[3\].u_part clock +0.094 / +0.076 ns (slow / fast) from the top's mean, now +0.040 / +0.056 after part_3_u_part_clock_105813991 sg13g2_buf_2 to sg13g2_buf_8

At the tree step the same partitions lay -0.063 to -0.075 ns from the
top's mean: the extraction put them 0.16 to 0.19 ns (slow) and 0.14 to
0.15 ns (fast) later, against 0.045 to 0.069 ns with release 1.1's tree,
and resizing alone could not bring them within 0.05 ns. The tree step's
early target is now 0.19 ns before the top's mean, so that the extraction
finds them slightly early and the ECO resizes them later. The flat
reading's own correction of the pin estimate was +0.021 ns at slow and
+0.009 ns at fast, the part of the difference that the last stage's
transition and the partition's own wires make.

The ECO's test-mode passes on trial top-27-cts-d's database
------------------------------------------------------------

The first shift pass (slow) repaired 80 hold endpoints (worst -0.888 ns,
mostly the AHB request and address registers and the domain gates'
enables), legalisation then moved cells by up to 19.6 um, 461 nets lost
their wires, and the detailed router stopped::

    ECO: 461 nets touched, 295 wires removed
    Error: checkConnectivity break, net part_1_u_part_bypass_delay13857
    INSTTERM: (INST/CELL/TERM/NET) part_1_u_part_bypass_delay_92913862 sg13g2_buf_16 A part_1_u_part_bypass_delay13856
    [ERROR DRT-0206] checkConnectivity error.

The broken nets were the bypass delay lines', on the trunks' wide rule,
whose stages run back and forth between the same two points. A second
pass locked every untouched cell around legalisation; the status changes
fired the incremental global router's callbacks for every cell, the
router lost the guides of the trunks' nets (``clk_trunk_2_0_2_x 2 pin not
visited #guides = 14``) and no touched net had a wire left to remove. The
fix kept for the clean run (commit 0b4a263): the delay lines keep the
default rule, legalisation in the ECO moves any cell as before, and the
trunks' stages are fixed (FIRM) once the tree step has balanced them, so
that no later legalisation moves them and no ECO pass routes a trunk net
again.

The test-mode hold step's wire repair
-------------------------------------

On trial top-27-cts-d's tree database after the four test-mode hold
sessions, the AHB registers read 1.11 ns after the sample registers in
both test modes at slow (``u_ahb.hresp`` at 17.902 ns against
``u_deskew.write[0].update_horizon[4]`` at 16.788 ns in shift), where the
first session had brought them within 0.053 ns. The way from ``scan_top``'s
gate to the fabric mux's test input held 17 delay buffers of the first
session's balance and 20 wire buffers: ``wire14408`` to ``wire14417`` of
the first session, ``wire14550`` to ``wire14555`` of the second and
``wire14808`` to ``wire14811`` of the third. The clock wire repair ran in
every session and found the same way too long again after each session's
legalisation. It now runs in the first session alone (commit 57d71e1).
The sessions inserted 23, 212, 469 and 175 hold buffers (shift slow and
fast, capture slow and fast); the capture sessions' misses lay mostly on
the AHB registers.

Clean run of commit 57d71e1 (runs part-16 and top-28)
-----------------------------------------------------

One ``make signoff`` of commit ``57d71e1`` from a clean checkout and an
empty build folder (18:58 to 20:26). Four earlier starts of the clean run
were stopped by hand after the faults above were found in the trials
(commits 0b385d6, ec2ae12, 822992c and c6ef4e1); none of them reached the
top's ECO. The partition (run part-16) was built to its views, with the
clock arrival files written at the last stage's transition. The top's
tree step gave, at the placement estimate::

    Clock balance: top delay, 5 trunk stages; latest partition +0.378 / +0.212 ns before, -0.210 / -0.106 ns after
    Clock balance: part\[0\].u_part, register mean -0.221 / -0.119 ns from the top's before, 0 buffers, -0.221 / -0.119 ns after; 4 bypass registers -1.857 / -0.880 ns before, 6 trunk stages and 6 buffers, -0.014 / +0.007 ns after
    Register spread: slow corner, 3734 registers, mean 4.312 ns, -0.145 to +0.050 ns, 0 beyond 0.25 ns
    Register spread: fast corner, 3734 registers, mean 2.169 ns, -0.081 to +0.045 ns, 0 beyond 0.25 ns

The test-mode hold sessions inserted 38, 149, 317 and 200 hold buffers
(704; trial top-27-cts-d with the wire repair in every session: 879;
study top-27-hold on release 1.1's tree: 397 one corner a session). The
ECO's functional pass read the partitions on the extraction at -0.184 to
-0.209 ns (slow) and -0.047 to -0.053 ns (fast) from the top's mean and
resized each branch's first stage from ``sg13g2_buf_16`` to a smaller
buffer, to -0.019 to -0.056 ns (slow) and -0.011 to +0.008 ns (fast) by
its corrected estimate. The first test-mode pass (shift, slow) touched no
net, and the detailed router stopped on trunk nets of the wide rule::

    ECO: 0 nets touched, 0 wires removed
    Error: part_1_u_part_trunk_3_1_x 2 pin not visited #guides = 7
    Error: clk_trunk_2_0_3_x 1 pin not visited #guides = 6
    [ERROR DRT-0206] checkConnectivity error.

so ``make signoff`` ended with exit 2 at the top's ECO, and no sign-off
ran. The same pass of the same flow with no routing rule on the trunks
(a run on this placement, 19:42 onward) routed without a fault. The rule
is taken off the trunks.

That pass also read a shift setup miss of -2.559 ns at slow, inside
``clk_scan``'s own registers: from ``u_scan_clock.phase[0]`` to
``u_scan_clock.shift_frame`` through 18 hold delay cells. The scan clock's
tree grouped its sinks west to east in groups of eight, so one group took
the five domain gates at the root and the phase counter's
``shift_frame`` 3.4 mm away, and clocked that register 1.4 ns after the
counter's others; the capture sessions' hold repair then padded the
counter's paths into it. The tree now groups no sinks more than 300 um
apart and reaches a far group through ``sg13g2_buf_16`` stages at most
300 um apart along the trunk's band.

Run top-28-b: the flow of commit e559556 on run top-28's placement
------------------------------------------------------------------

Not a clean run: the top's tree step to sign-off with the flow of commit
``e559556`` (trunks without the wide rule, scan clock tree grouped by
distance), from run top-28's placement with run part-16's partition, on 8
threads (20:28 to 21:29), then the top's ``signoff run`` with the
partition's results beside it and our clock tree script with run part-15's
partition sign-off (the same partition database). It routed, and every
ECO pass ran; shift setup at slow, -2.559 ns in run top-28, read +2.194 ns
in the ECO's last pass.

Sign-off of the top (not a release run, extra rules off): slack passed
(72 of 72 items), clocks passed (56 of 56), IR, power, crossings, gatesim,
corners, parasitics, routing, antenna, equivalence and the benches
passed. ``electrical`` failed on one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_sample

since the port drove the five muxes at the root directly; ``lvs`` stopped
on the partition ("nothing shows that this macro is clean"), because the
partition's own sign-off was not beside this run. DRC had not ended when
this record was written.

Clock tree script, slow / fast, in ns::

    CLOCK TREE BOUND clk_sample skew over the top registers, slow: 0.593 ns (at most 0.50) MISSED
    CLOCK TREE BOUND clk_sample top register farthest from the mean, slow: 0.438 ns (at most 0.25) MISSED
    CLOCK TREE BOUND clk_sample skew over all registers, slow: 0.695 ns (at most 0.90)
    CLOCK TREE BOUND spread of the partition register means, slow_1p08V_125C: 0.055 ns (at most 0.10)
    CLOCK TREE BOUND top register mean from a partition register mean, slow_1p08V_125C: 0.033 ns (at most 0.05)
    CLOCK TREE BOUND spread of the partition register means, fast_1p32V_m40C: 0.016 ns (at most 0.10)
    CLOCK TREE BOUND top register mean from a partition register mean, fast_1p32V_m40C: 0.022 ns (at most 0.05)
    CLOCK TREE BOUND scan_top skew over the top registers, slow: 0.689 ns (at most 0.50) MISSED
    CLOCK TREE BOUND capture: domain clock partition register mean from the scan_top top register mean, slow_1p08V_125C: 3.389 ns (at most 0.25) MISSED
    CLOCK TREE BOUND capture: domain clock partition register mean from the scan_top top register mean, fast_1p32V_m40C: 1.486 ns (at most 0.25) MISSED

==============================================  ===============  ===============
figure (clock tree script)                      release 1.1      run top-28-b
==============================================  ===============  ===============
``clk_sample`` skew, top's registers, slow      1.583 ns         0.593 ns
farthest top register from the mean, slow       1.244 ns         0.438 ns
``clk_sample`` skew, all registers, slow        1.583 ns         0.695 ns
partition means spread, slow / fast             0.121 / 0.059    0.055 / 0.016
top mean from a partition's, slow / fast        0.076 / 0.031    0.033 / 0.022
top register mean, slow / fast                  4.038 / 1.776    4.198 / 1.833
``scan_top`` skew, top's registers, slow        1.583 ns         0.689 ns
capture: domain mean from ``scan_top``'s        0.986 / 0.435    3.389 / 1.486
top clock network, cells / power (typical)      1,744 / 15.30    1,979 / 16.50 mW
==============================================  ===============  ===============

The partition bounds are met at both corners. The skew over the top's
registers is a third of release 1.1's but over its bound: its registers
run from -0.155 to +0.438 ns about their mean at slow, and the late ones
were not identified in this stop. The capture bound is missed for a cause
read from the clock path of ``part[0].bypass[0]`` in capture at slow: from
``scan_part0``'s gate at the root to its mux at the root the path runs
through 30 buffers (4.3 ns), ``wire14445`` to ``wire14456`` of the
test-mode hold step and ``wire12919`` to ``wire12923`` of the placement's
design repair. The placement repair had buffered the gate's net when gate
and mux lay 2.6 mm apart; moved to the root, both kept those buffers where
they were, and ``scan_part0`` and ``scan_part1`` reach their partitions
3.9 ns after ``scan_part2`` and ``scan_part3``, whose muxes had lain beside
the gates. ``scan_part2``'s partition mean lies 0.56 ns before
``scan_top``'s top mean at slow even so: the top gate's net also carries
the long way to the fabric mux.

Fixes put into the flow after this run (commit after e559556, not run
yet): the tree step takes the placement's buffers off the five gates'
output nets once gates and muxes are at the root (9 buffers on run
top-28's placement, checked by reading the nets after the step: each gate
then drives its mux alone), and ``clk_sample`` drives the five muxes
through one ``sg13g2_buf_16`` at the root. Not yet done: a buffer at the
top gate for the way to the fabric mux, so that the sample mux's test
input sees a short net.

The late registers of run top-28-b, read after the run on its final
database with the sign-off's slow extraction (``clock_arrival::measure``
as the sign-off reads it): the ten ``u_deskew.u_mbist.step`` registers
lie +0.437 to +0.438 ns after the top's ``clk_sample`` mean of 4.198 ns;
the next latest, ``u_deskew.track[4].start[18]``, +0.168 ns; the earliest,
``fe_sample_q[42]``, -0.155 ns. Without those ten the skew over the top's
registers would be 0.323 ns and the farthest 0.168 ns, inside both
bounds. Their clock path::

    3.177 ^ clk_gate_tap_2/X (sg13g2_buf_16)
    3.404 ^ clkbuf_1_1_0_clk_gate_tap_2_x/X (sg13g2_buf_16)
    4.012 ^ clk_gate_2_3_delay_28913222/X (sg13g2_buf_4)
    4.146 ^ clk_gate_2_3_delay_29513228/X (sg13g2_buf_4)
    4.284 ^ clk_gate_2_3_delay_30113234/X (sg13g2_buf_4)
    4.392 ^ clk_gate_2_3_delay_30713240/X (sg13g2_buf_8)
    4.599 ^ _24280_/GCLK (sg13g2_slgcp_1)
    4.871 ^ u_deskew.u_mbist.step[7]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)

The tree step's group balance gave that gate's ten registers four delay
buffers, on the placement estimate, to meet region 2's latest group; on
the extraction they come out 0.44 ns late. The next step is to judge the
gate groups on the extraction too: the ECO's resize trim, which now
serves the partitions, extended to the gate groups' delay buffers.

A probe after the run, on run top-28-b's routed database before its ECO
with the ECO's own extraction: resizing that gate's four delay buffers
(each of five sizes, while the score improved) moved its registers only
from +0.440 / +0.153 ns to +0.349 / +0.113 ns (slow / fast) from the
top's mean, so resizing alone would leave the skew at about 0.50 ns. The
cause lies in the tree step's estimate of that gate's branch (its delay
buffers sit at the gate, 0.6 ns of clock path after the gate tap's second
level on the extraction); the fix belongs in the tree step, and is not
made in this stop.

Trials top-28-cts-a to -c: the late gate, the top gate and the fabric delay
---------------------------------------------------------------------------

Read first on run top-28-b's saved databases: the two instances between
``clkbuf_1_1_0_clk_gate_tap_2_x`` and the gate's first delay buffer in the
path above, left out of the excerpt, are ``max_length14408``
(``sg13g2_buf_8``, 0.131 ns) and ``wire14407`` (``sg13g2_buf_2``,
0.252 ns). Both are already in the tree step's database (``4_1_cts.odb``,
which the four test-mode hold sessions rewrite) and numbered after the
balance's buffers: the first test-mode hold session's clock wire repair
(``repair_clock_nets -max_wire_length 300``) put them on the 380 um net
from the gate tap's local tree to the delay buffers, which the balance had
placed at the gate. The step took such buffers off the trunks' own nets by
the driver's name, but this net's driver is a buffer of the tree
builder's local tree. The same reading explained the other two open
faults:

- ``scan_top``'s gate at the root drove the top's mux and the 2.7 mm way
  to the fabric mux, whose first repeater the repair put 290 um from the
  gate: in capture at slow the gate took 0.512 ns and the top's mux
  0.403 ns, against 0.147 and 0.280 ns for ``scan_part2``'s gate and mux.
- The fabric delay (``test_clock_delay_*``, ``sg13g2_buf_2`` ahead of the
  fabric mux) is sized in the first hold session with its buffers stacked
  at one point; once legalized over about 30 um they left the fabric
  registers 0.497 ns late at slow in fresh sessions of both shift and
  capture (the sign-off read the AHB request registers +0.52 ns from
  ``scan_top``'s mean in run top-28-b). Taking four of the 18 buffers out
  by hand on that database moved the gap to -0.057 ns, equal in the
  editing session and in a fresh one.

Fixes (commit b4bce09): the hold sessions' take-off also counts nets
driven by the tree builder's buffers under a register or gate tap; a
``sg13g2_buf_8`` (``scan_top_fabric_buffer``) beside the top gate takes
every load of ``scan_top`` but the top's mux; the fabric delay is
legalized and measured again in its session, and in each later session at
slow the last delay buffers are taken out while the fabric is late.

Each trial ran the tree step and the four test-mode hold sessions on run
top-28's placement with run part-16's views, 8 threads on cores 8 to 14;
figures from fresh sessions on the resulting database with placement
estimates at slow (both corners loaded for ``clk_sample``; one corner for
the fabric gap). Capture is read from the bypass registers of each domain,
whose branch the tree step balances to the top's mean, against
``scan_top``'s mean over the top's registers.

=================================================  ==============  ==============  ==============  ==============
placement estimate, slow                           top-28-b flow   trial a         trial b         trial c
=================================================  ==============  ==============  ==============  ==============
fixes                                              none            take-off        a + buffer      b + fabric
top registers about their mean                     -0.136/+0.316   -0.136/+0.128   -0.136/+0.128   -0.136/+0.128
domains' bypass means from ``scan_top``'s mean      -0.32/+3.78     -0.32/-0.29     -0.06/-0.03     -0.06/-0.03
fabric registers from the sample registers         not read        +0.497          +0.409 [1]_     -0.020
test-mode hold buffers (four sessions)             not read        not read        not read        145
=================================================  ==============  ==============  ==============  ==============

.. [1] in its capture session at slow; the fix for the fabric delay was
   put into the flow while trial b ran, and its capture session then took
   four buffers out again (0.045 ns).

The column "top-28-b flow" is read on run top-28-b's own tree step
database. Trial a's flow is commit b4bce09's take-off alone, trial b adds
the fabric buffer, trial c is commit b4bce09. Trial c's shift session
read the fabric 0.082 ns early after 16 buffers and late once legalized,
and took 4 out (0.045 ns); the later sessions took none. A clean run of
commit b4bce09 was started after trial c.

Clean runs of commits 38d07e3 (runs part-17 and top-29) and b4bce09 (runs part-18 and top-30)
----------------------------------------------------------------------------------------------

Run top-29 is the clean ``make signoff`` of commit ``38d07e3`` (the flow
of run top-28-b with the fixes of commit ``cddf231``), started on cores 0
to 7 as the fallback candidate; run top-30 the clean ``make signoff`` of
commit ``b4bce09`` (the fixes of trials top-28-cts-a to -c), started
beside it with ``FLOW_CORES=8-14``. Both placed the top exactly as run
top-28 did (the tree steps' logs equal trial top-28-cts-c's line for
line in run top-30). Run top-29 was stopped by hand in the top's
sign-off, once its partition had passed (``SIGNOFF PASS prml_part: 29
passed``) and the hand-off's mode check had read the top's setup at slow
in func as -0.140 ns; run top-30 went on.

The setup miss is the path class of release 1.1's worst path, read on the
final database of run top-29 with the hand-off's slow extraction::

    Startpoint: u_deskew.write[0].u_arbiter.word_track[0]$_DFF_P_
    Endpoint: u_deskew.write[0].update_horizon[4]$_DFF_P_
       4.477    4.477   clock network delay (propagated)
       0.683    5.486 ^ place11235/X (sg13g2_buf_2)
       1.175    6.661 v _12171_/Y (sg13g2_nand2_2)
       0.472    7.132 v wire12058/X (sg13g2_buf_8)
       ... 20 cells, 0.08 to 0.48 ns each ...
       0.940   11.968 v _13272_/Y (sg13g2_nand2_2)
       0.524   12.493 v place9749/X (sg13g2_buf_8)
               12.493   data arrival time
       4.053   12.749   clock network delay (propagated)
      -0.140   slack (VIOLATED)

At the tree step (trial top-28-cts-c's database, placement estimate at
slow) the same class read +0.687 ns (``update_horizon[3]``) and +0.752 ns
(``update_horizon[4]``): 24 cells, of which the four long nets
(``place11235``, ``_12171_``, ``wire12058``, ``_13272_``) take 3.3 ns on
the extraction. In both runs the ECO's functional pass changed one cell,
by a pin swap, and read a gain (run top-29: -0.127 to +0.147 ns; run
top-30: +0.062 to +0.128 ns), and the routed layout lost instead (-0.140
and -0.053 ns). A pin swap changes the pins of two nets, which then have
no extracted parasitics in the ECO's session until they are routed and
extracted again, so the repair read them short. Fix (commit ``c679490``):
the ECO's setup repair uses sizing alone (``-sequence sizeup``).
Replayed on run top-30's routed database before its ECO (its
``5_3_fillcell.odb`` and extraction): one resize, +0.140 ns read by the
repair, and +0.138 ns on a fresh extraction after the ECO's routing. The
path is met on the extraction with the fix, so it was not changed in the
RTL: logic depth alone does not make it miss.

Run top-30's sign-off and clock figures
---------------------------------------

Run top-30 (``make signoff FLOW_CORES=8-14`` of commit ``b4bce09``, started
at 23:14) gave::

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL prml_top (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, faults
      fail setup/func/slow_1p08V_125C: -0.053476 ns (at least 0), u_deskew.write[0].u_arbiter.word_track[0]$_DFF_P_/Q to u_deskew.write[0].update_horizon[7]$_DFF_P_/D; 1 of 8267 endpoints miss
      fail cell_area_um2: 4.8738e+05, recorded as 4.9962e+05 (within 9.99e+03)

The slack miss is the ECO's pin swap above; the record miss is the top's
cell area against release 1.1's figure in ``runs/signoff.csv``, 2.4%
smaller since the tree step's test-mode hold repair now runs one corner a
session (145 hold buffers in its four sessions). Flat timing failed on the
same path (-0.053 ns, func and bist at slow); the other own scripts passed (the
shift, BIST and four-state simulations, the view check, IR at 1.25 times
at both levels in func and shift, TopMetal2 spacing and both layout
checks: the top's hold buffers 1.78% of its cell area, 531 cells) and
every bad input was rejected. ``make signoff`` ended at 03:22 with
``make signoff: failed: signoff_prml_top flat clock_tree``. Clock tree
script, slow / fast::

    CLOCK TREE BOUND clk_sample skew over the top registers, slow: 0.346 ns (at most 0.50)
    CLOCK TREE BOUND clk_sample top register farthest from the mean, slow: 0.191 ns (at most 0.25)
    CLOCK TREE BOUND clk_sample skew over all registers, slow: 0.453 ns (at most 0.90)
    CLOCK TREE BOUND spread of the partition register means, slow_1p08V_125C: 0.044 ns (at most 0.10)
    CLOCK TREE BOUND top register mean from a partition register mean, slow_1p08V_125C: 0.027 ns (at most 0.05)
    CLOCK TREE BOUND capture: domain clock partition register mean from the scan_top top register mean, slow_1p08V_125C: 0.096 ns (at most 0.25)
    CLOCK TREE BOUND spread of the partition register means, fast_1p32V_m40C: 0.014 ns (at most 0.10)
    CLOCK TREE BOUND top register mean from a partition register mean, fast_1p32V_m40C: 0.017 ns (at most 0.05)
    CLOCK TREE BOUND capture: domain clock partition register mean from the scan_top top register mean, fast_1p32V_m40C: 0.025 ns (at most 0.25)
    CLOCK TREE BOUND scan_top skew over the top registers, slow: 0.773 ns (at most 0.50) MISSED
    CLOCK TREE BOUND scan_top top register farthest from the mean, slow: 0.578 ns (at most 0.25) MISSED

=================================================  ===============  ===============  ===============
figure (clock tree script, slow / fast)            release 1.1      run top-28-b     run top-30
=================================================  ===============  ===============  ===============
``clk_sample`` skew, top's registers               1.583 / 0.638    0.593 / 0.223    0.346 / 0.167
farthest top register from the mean, slow          1.244            0.438            0.191
``clk_sample`` skew, all registers                 1.583 / 0.642    0.695 / 0.265    0.453 / 0.247
partition means spread                             0.121 / 0.059    0.055 / 0.016    0.044 / 0.014
top mean from a partition's                        0.076 / 0.031    0.033 / 0.022    0.027 / 0.017
top register mean                                  4.038 / 1.776    4.198 / 1.833    4.298 / 1.876
``scan_top`` skew, top's registers, slow           1.583            0.689            0.773
capture: domain means from ``scan_top``'s          0.986 / 0.435    3.389 / 1.486    0.096 / 0.025
top clock network, cells / power (typical, mW)     1,744 / 15.30    1,979 / 16.50    1,921 / 16.50
=================================================  ===============  ===============  ===============

The ``scan_top`` miss, read on run top-30's final database with the
sign-off's slow extraction in capture: the earliest registers are
``u_ahb.hreadyout``, ``u_ahb.settle[0]`` and ``[1]`` and the acknowledge
and reject synchronizers' stages, all 0.578 ns before ``scan_top``'s
mean of 6.435 ns; the latest, ``u_deskew.track[4].start``, +0.196 ns.
These are the fabric tree's ungated registers. Its gated registers (the
AHB request registers behind a gate) were the late ones on run
top-28-b's database, and the fabric delay's trim now holds the fabric's
mean at the sample registers', so the ungated ones fall early. The tree
builder builds the fabric mux's net and each fabric gate's net apart
(``clk_fabric`` spreads 0.524 ns over its 110 registers here, 0.095 ns in
release 1.1, whose tree builder took the fabric clock whole), and no step
balances the fabric's branches as the regions' are balanced. This is the
one bound left; it is listed in ``signoff/pending``.

Clean run of commit c679490 (runs part-19 and top-31): release 1.2
------------------------------------------------------------------

Run top-31 is the clean ``make signoff`` of commit ``c679490`` on cores 0
to 7 (started at 01:38), the ECO's sizing-only setup repair being its
only change to the flow of run top-30. The records commit ``c191e85``
(the top's cell area in ``runs/signoff.csv`` recorded from run top-30, and
this record's section on runs top-29 and top-30) was pulled into its
checkout while the top's flow ran, before the sign-off step that reads
it; no file that an earlier step reads differs. The partition's database
and the top's up to its ECO are identical to run top-30's (the tree
step's, hold sessions' and ECO extraction's logs agree line for line);
the ECO's functional pass resized one cell on the horizon update, as in
the replay (+0.062 to +0.140 ns read, +0.136 ns at the sign-off).

Sign-off::

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

Top: setup +0.136 ns (func and bist at slow,
``u_deskew.write[0].u_arbiter.word_track[1]`` to
``u_deskew.write[0].update_horizon[7]``), hold +0.054 ns (every mode at
fast, ``u_deskew.buffer_write_data[12]`` to deskew buffer 0's
``A_DIN[12]``), power 228.92 mW with the partitions (workload), cell area
487,382 um2, IR 0.72% at 1x. The clock tree script (its own session on
this run's sign-off, before the clean run's own checks read the same
files) gives the figures of run top-30 to the third decimal, except
``scan_top``: 0.774 ns over the top's registers and 0.579 ns for the
farthest (run top-30: 0.773 and 0.578 ns). Every other own script passed and rejected its bad
input (the shift, BIST and four-state simulations, flat timing in every
mode at slow and fast, the view check, IR at 1.25 times at both levels in
func and shift, TopMetal2 spacing and both layout checks; the top's hold
buffers 1.78% of its cell area). ``make signoff`` ended at 05:42 with
``make signoff: failed: clock_tree``, the one listed bound. ``signoff run
--release`` at both levels on its databases then gave ``SIGNOFF PASS
prml_part: 29 passed`` and ``SIGNOFF PASS prml_top: 31 passed``.

Release 1.3: the fabric tree, the view's clock paths and the trunk rule
======================================================================

Release 1.2 met every bound of the plan but ``scan_top``'s over the top's
registers (0.774 ns at slow, the farthest register 0.579 ns from the
mean). The earliest registers were the fabric tree's twelve ungated ones,
and ``clk_fabric`` itself spread 0.524 ns over its 110 registers. The
fabric's branches are now balanced after the tree, the delay ahead of the
fabric mux's test input is trimmed again on the extraction, and the clock
tree script bounds both (plan, "Clock trees").

The fabric on run top-31's tree-step database
---------------------------------------------

Run top-31's tree-step database, read on the placement estimate, gives the
fabric's four groups (slow / fast, ns): the request gate's 49 registers
at 1.411 / 0.601, the inferred gates' 32 and 17 at 1.325 / 0.564 and
1.293 / 0.550, and the 12 ungated registers at 0.891 / 0.380. The
ungated registers hang on the fabric mux's own tree one level below the
gates. On its extraction the clock tree script read 0.824 to 1.348 ns.

Trial top-31-fab-a: tree step, global route and the ECO
-------------------------------------------------------

The flow of commit ``4796edc`` from run top-31's placement (partition
views of run part-19), on cores 0 to 7, through the tree step, the four
test-mode hold sessions, global and detailed routing, the ECO as make runs
it, a new extraction of the ECO's database and the clock tree script's
flat sessions in func and capture at slow and fast. Tree step::

    Clock balance: fabric, 110 registers in 5 groups (2 ungated leaves and 3 gates), group means 0.520 ns apart at slow before, 12 buffers, 0.022 / 0.012 ns (slow / fast) after
    Test clocks: 15 delay buffers ahead of the fabric mux, fabric 0.070 ns early
    Test clocks: 4 delay buffers taken out again, fabric 0.029 ns early

The fabric's registers lay 1.405 to 1.440 ns behind the pin at slow on the
placement estimate, and 1.442 to 1.517 ns at global route (no overflow,
no setup violation). At global route the latest was ``u_ahb.hreadyout``,
behind five balance buffers on the ungated leaf, the earliest
``u_ahb.request_data[3]``, behind the request gate. The ECO's first
test-mode pass at slow trimmed the test delay line::

    Test clock trim: 110 fabric registers -0.083 ns from the other 3718 registers' mean on scan_top (slow), now -0.000 after test_clock_delay_3 sg13g2_buf_2 to sg13g2_buf_4, test_clock_delay_0 sg13g2_buf_2 to sg13g2_buf_4, test_clock_delay_1 sg13g2_buf_2 to sg13g2_buf_1, test_clock_delay_7 sg13g2_buf_2 to sg13g2_buf_8

and the capture pass at slow found nothing left to trim. Every ECO pass
routed. The clock tree script on the ECO's extraction (flow extraction,
not the sign-off's), in ns:

================================================================  ===============  =================
figure, slow / fast                                               run top-31       trial top-31-fab-a
================================================================  ===============  =================
``clk_fabric`` over its registers                                 0.524 / 0.224    0.045 / 0.018
``clk_fabric`` farthest register from its mean                    0.420 / 0.180    0.033 / 0.013
``scan_top`` over the top's registers                             0.774 / 0.372    0.318 / 0.143
``scan_top`` farthest top register from its mean                  0.579 / 0.279    0.170 / 0.073
fabric's mean from the other top registers' on ``scan_top``       0.164 / 0.102    0.029 / 0.037
``clk_sample`` over the top's registers                           0.346 / 0.167    0.318 / 0.143
partition means spread                                            0.044 / 0.014    0.041 / 0.018
top's mean from the farthest partition's                          0.027 / 0.017    0.026 / 0.028
capture: domain partition means from ``scan_top``'s top mean      0.096 / 0.025    0.088 / 0.020
================================================================  ===============  =================

Every bound of the plan is met in the trial. ``clk_fabric``'s insertion
grew with the balance, from a mean of 1.244 to 1.342 ns at slow.

The ECO's trim on run top-31's routed database
----------------------------------------------

Before the trial, the trim alone was run on run top-31's final ECO
database with its extraction, in capture at slow, without routing: the
fabric's registers were 0.160 ns before the other registers (the clock
tree script read 0.164 ns on the sign-off's extraction), and seven resizes
took them to 0.003 ns.

The top view's clock tree paths
-------------------------------

In release 1.2's top view the minimum clock tree path of ``clk_sample``
lay above its maximum at every corner (3.805 against 2.810 ns at slow).
Probes on run top-31's database with edited copies of the partition's
view showed how ``write_timing_model`` derives them. It counts every
clock sink, the partitions' ``clk`` pins among them, picks the earliest
and the latest by its arrival plus the partition view's own clock tree
path, and then writes the arrival at that sink alone. The maximum was
partition 0's pin (2.810 ns, chosen for 2.810 + 1.64 ns), and the minimum
a deskew memory's clock pin (3.805 ns). The writer ignores the derates
and starts at an ideal pin. The flow now replaces each clock pin's paths
in the top's views by a flat reading of both levels' netlists and
extraction (``flow/clock_paths.tcl``), from the pin driven by the
constraints' ``sg13g2_buf_4``, and the view check holds them to its own
flat reading of the sign-off's netlists and SPEF within 0.05 ns at slow,
typical and fast. On run top-31's databases, rise, min / max in ns:

==============  =======  ===============  ===============  ===============
clock           corner   1.2 view         flat-written     flat reading
==============  =======  ===============  ===============  ===============
``clk_sample``  slow     3.805 / 2.810    3.863 / 4.529    3.863 / 4.530
``clk_sample``  typical  2.421 / 1.767    2.456 / 2.892    2.456 / 2.892
``clk_sample``  fast     1.658 / 1.199    1.679 / 2.007    1.679 / 2.007
``clk_fabric``  slow     0.654 / 1.179    0.824 / 1.348    0.824 / 1.348
``clk_fabric``  typical  0.417 / 0.753    0.513 / 0.848    0.513 / 0.848
``clk_fabric``  fast     0.283 / 0.508    0.334 / 0.558    0.334 / 0.558
==============  =======  ===============  ===============  ===============

Release 1.2's views fail the extended check (``clk_sample`` maximum
1.720 ns under the flat 4.530 ns at slow), and a copy of the slow view with
that path 0.10 ns later fails it too. The sign-off's SPEF and the flow's
scaled copy come from the same extraction rules and scaling, so the check
is independent of the flow in its code, constraints and netlists but not
in its extraction.

Clean run of commit 66ad2bb (runs part-20 and top-32): release 1.3
------------------------------------------------------------------

Run top-32 is the clean ``make signoff`` of commit ``66ad2bb`` on cores 0
to 7, from 08:01 to 11:39, with the locked targets beside it and nothing
pulled into its checkout. The partition's database is identical to run
part-19's. The top's tree step, hold sessions and ECO logged the same
lines as trial top-31-fab-a, whose flow differed only in the views'
writer, which runs after the ECO.

Sign-off::

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

Top: setup +0.219 ns (func and bist at slow,
``u_deskew.write[0].u_arbiter.word_track[1]`` to
``u_deskew.write[0].update_horizon[4]``), hold +0.042 ns (capture and
shift at fast, ``u_scan_clock.wait_count[0]`` to the top domain gate's
enable), power 228.95 mW with the partitions, cell area 487,126 um2, hold
buffers 1.73% of it (516 cells). Every own script passed and rejected its
bad input, the clock tree script among them, with every bound met:

==============================================================  ===============  ===============
figure, slow / fast (ns)                                        run top-31       run top-32
==============================================================  ===============  ===============
``clk_fabric`` over its registers                               0.524 / 0.224    0.045 / 0.018
``scan_top`` over the top's registers                           0.774 / 0.372    0.318 / 0.143
``scan_top``'s farthest top register from its mean              0.579 / 0.279    0.170 / 0.073
fabric's mean from the other top registers' on ``scan_top``     0.164 / 0.102    0.029 / 0.037
``clk_sample`` over the top's registers                         0.346 / 0.167    0.318 / 0.143
partition means spread                                          0.044 / 0.014    0.041 / 0.018
top's mean from the farthest partition's                        0.027 / 0.017    0.026 / 0.028
capture: domain partition means from ``scan_top``'s top mean    0.096 / 0.025    0.088 / 0.020
==============================================================  ===============  ===============

The figures equal the trial's on the ECO's own extraction to the third
decimal. The ECO's partition trim read partition 1 at -0.061 ns at slow
after its resize, where the clock tree script read +0.011 ns; its
estimate from the pin is corrected once, before the resizes, and a resize
of the branch's first stage moves the partition's registers more than the
estimate shows. The view check held the new top views' clock tree paths
to its flat reading at slow, typical and fast, and rejected a view with
``clk_sample``'s maximum 0.10 ns later. ``signoff run --release`` at both
levels on the clean run's databases is given in the README.

The kit's extra DRC rules
-------------------------

Release 1.2's GDS (run top-31) passed the kit's extra rules
(``signoff/prml_top.extra_rules.toml``, ``--only drc``) in 10,376 s, run
from 07:20 on three cores at low priority: every deck ended with no
marker. The slowest decks were ``extra4``, the latch-up rules ``LU.c`` and
``LU.c1``, in 2 h 43 min, and ``extra0`` in 2 h 4 min. In the earlier runs
on release 1.2's layouts these decks shared the cores with clean runs and
had not finished after 3.5 hours. Release 1.3's run is given in the
README.
