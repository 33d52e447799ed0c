Dandelion-PRML plan
===================

Dandelion-PRML detects 12 tape tracks in parallel, each with an 8-state
Viterbi channel against an adaptive 4-tap target, at a 115 MHz sample clock
in IHP SG13G2. The block is built on two levels. The partition ``prml_part``
holds ``CHANNELS`` channels (3 as built, see "Sizing"), its target table and two survivor
memories, and is hardened once and placed four times. The top ``prml_top``
holds the four partitions, the sample and servo pipelines, the decision
links, two deskew buffers, output packing, the AHB-Lite slave, memory BIST
and the scan clocking. The ports and registers are given in the
Dandelion-PRML interface note.

RTL structure
-------------

Each unit below is one module or a small group of them.

=========  ==================  ===============================================================
level      unit                function
=========  ==================  ===============================================================
partition  input registers     samples, dropout flags, servo report, settings at the pins
partition  branch metrics      16 expected values per channel, clipped squared errors
partition  add-compare-select  8 states per channel, modulo path metrics, decision column
partition  best state          compare tree per channel, tentative branch, traceback start
partition  survivor write      decision register, write address, both survivor memories
partition  traceback           two read pointers, decoded bits in reverse blocks of 64
partition  decision packing    block reversal, 32-bit words, byte erasure flags
partition  LMS                 four tap accumulators per channel, update hold
partition  table controller    switch reads, shadow words, write-back copy, AHB port
partition  link sender         eight-word queue, credit count, loss pulse
partition  memory BIST         engine for the table and both survivor memories
top        sample pipeline     samples and servo, pin registers, a stage beside each partition
top        reset control       one synchronizer for ``rst_sample_n``, equal stages onward
top        link receivers      four-word FIFO and credit return per partition
top        deskew              write arbitration, two 512x32 buffers, delayed reads
top        erasure intervals   four erased-byte intervals per track, output byte flags
top        output packing      formatter track order, output FIFO, overrun drop and count
top        AHB-Lite slave      ``clk_fabric`` slave, crossing, registers and counters
top        memory BIST         engine for the deskew buffers, control of all five engines
top        scan control        phase counter, five clock gates, clock muxes, scan enable
=========  ==================  ===============================================================

The SRAM wrappers, the clock gate, the clock mux and the synchronizer sit in
``rtl/lib/``. An SRAM wrapper carries the ``BIST_EN`` entry and exit sequence
and registers the read data at the macro pins.

Clocks, resets and modes
------------------------

=================================  ===========  ========  ============  ==============================
clock                              source       period    setup/hold    reaches
=================================  ===========  ========  ============  ==============================
``clk_sample``                     port         8.696 ns  0.25/0.05 ns  partitions, top sample logic
``clk_fabric``                     port, async  10.0 ns   0.30/0.05 ns  AHB-Lite slave
``clk_scan``                       port         8.0 ns    0.24/0.05 ns  phase counter and clock gates
``scan_top``                       clock gate   40 ns     0.24/0.05 ns  top test domain
``scan_part0`` to ``scan_part3``   clock gates  40 ns     0.24/0.05 ns  one partition each
=================================  ===========  ========  ============  ==============================

=======  =============  ===========  =============  ==========================================
mode     ``test_mode``  ``scan_en``  ``bist_mode``  domain clocks
=======  =============  ===========  =============  ==========================================
func     0              0            0              ``clk_sample``, ``clk_fabric``
bist     0              0            1              as func
capture  1              0            0              all five domains on one edge, once a frame
shift    1              1            0              one domain per ``clk_scan`` edge
=======  =============  ===========  =============  ==========================================

A clock mux per domain selects the functional or the test clock. Both top
clocks take ``scan_top`` in test mode, so the top is one test domain. A
partition sees a single port ``clk``, named ``clk`` in its own constraints,
with 8.696 ns in func and bist and 40 ns in capture and shift.

``rst_sample_n`` is released through one two-stage synchronizer in the top,
and register stages of equal depth carry it to the four partitions, so all 12
channels leave reset on the same cycle. The AHB slave uses ``rst_fabric_n``
directly, because the fabric releases it synchronously and a synchronizer
would keep the slave in reset after the master is out. Resets are held
inactive in test mode.

Scan
~~~~

Each partition has four chains and the top has four. Chain ``i`` runs from
``scan_in[i]`` through partitions 0 to 3 and the top to ``scan_out[i]``. The
domains shift in the reverse order, so at every hop the receiving domain
shifts one ``clk_scan`` period before the sending one. That gives each hop
about 8 ns of hold margin and 32 ns of setup without a lockup latch.

The frame is five ``clk_scan`` cycles. The phase counter is one-hot, held at
phase 0 while ``test_mode`` is low, self-correcting and off the chains. The
five gates are ``sg13g2_lgcp_1``, which has no test override, so no test
signal can open all five together.

=====  ============  ==========================================
phase  shift frame   capture frame
=====  ============  ==========================================
0      top           scan enable falls
1      partition 3
2      partition 2   all five domains capture
3      partition 1   scan enable rises
4      partition 0
=====  ============  ==========================================

``scan_phase`` marks phase 0 for the tester, and ``scan_en`` is sampled
once per frame. Capture is on phase 2 so that the last shift before it
(partition 0, phase 4) is three ``clk_scan`` periods earlier. We constrain
the paths between a shift and a capture pulse at 24 ns, because the 40 ns
domain clocks would otherwise allow a whole frame. The registered scan
enable changes two periods ahead of the next pulse that it steers, so its
paths are constrained at 16 ns. It never changes on a capture edge, and its
next change comes one period after one, so its hold is checked against that
later edge. A proof of the phase counter (``make proof``) shows both, and
fails on a copy whose enable rises on the capture edge.

Every flop of both levels is a scan flop. The flow stitches the chains after
the first global placement, by location. Each chain takes an equal share of
the flops from west to east, runs south over the west half of its share and
back north over the east half, since both of its ports are on the north
edge. The phase counter and the bypass registers stay off the chains. A
synchronizer's two stages are stitched together, first stage first, so no
chain ends on a first stage. In the top, whose chains end on ``scan_out``,
the last flop of each chain is one with a reset, so that the port is known
after a functional reset. The nearest such flop from the chain's end is
moved there. The functional clock gates (``sg13g2_slgcp_1``)
open on the scan enable. The flow writes each level's chains, flop by flop,
to ``<level>.chains`` beside its results.

=========  ==========  ==========================  ==========================
level      scan flops  chain lengths               scan enable
=========  ==========  ==========================  ==========================
partition  3,806       952, 952, 951, 951          ``scan_en`` port
top        4,257       1,065, 1,064, 1,064, 1,064  registered ``scan_enable``
=========  ==========  ==========================  ==========================

A chain at the block ports is therefore four partition segments of 951 or
952 flops, or a bypass register each, and a top segment of 1,064 or 1,065.

Clock trees
~~~~~~~~~~~

IHP's Liberty limits every net to a fanout of 8, clock nets too. Both levels
therefore build their trees from ``sg13g2_buf_16`` with leaf clusters of at
most 8 sinks within 60 um and a buffer every 100 um of trunk. The trees are
built under the flow's constraints (func, scan enable free). Timing repair
waits until the constraints are read again over the built tree, since the
port budgets count from the registers' mean clock arrival.

In the partition, ``clk`` feeds one tree for the flops and one for the SRAMs
and clock gates. The partition's timing views carry its tree as clock tree
paths, and the clock arrival file beside each view gives the register count
and the registers' mean arrival from the ``clk`` pin at that corner.

The top's trees follow one rule: every register of the block, in the
partitions and in the top, is clocked at one mean arrival per corner, and
the top's own registers lie within 0.25 ns of it. The port budgets count
from that mean, and the partitions' 4.2 ns budgets at their boundary assume
that both sides of it share it.

================================  =====================================  ====================================================
clock                             enters                                 sinks
================================  =====================================  ====================================================
``clk_sample``                    pin at the west end of the north edge  five clock muxes at the root: the top's and one per partition
top's ``clk_sample`` branch       ``u_sample_clock_mux``                 top delay, trunk, eight taps; below them the top's registers, 58 clock gates, deskew buffers
partition ``k``                   ``part_clock[k].u_mux``                partition trunk, last stage, ``clk`` pin; bypass branch with four registers
``clk_fabric``                    ``u_fabric_clock_mux``                 the AHB slave's registers and clock gates
``clk_scan``                      pin at the east end of the north edge  phase counter, five domain gates at the root
``scan_top``                      ``u_scan_clock.u_top_gate``            test inputs of the top's two clock muxes
``scan_part0`` to ``scan_part3``  ``u_scan_clock.part[k].u_gate``        test input of ``part_clock[k].u_mux``
================================  =====================================  ====================================================

The top's clock structure is designed from the floorplan and the data flow
and built by the flow itself (``flow/prml_top/clock_trunk.tcl`` before the
tree builder, ``flow/prml_top/post_cts.tcl`` after it). The tree builder
builds only the local trees below the taps, the clock gates' trees and the
fabric tree. Every position is found by query: the core, the partitions and
their ``clk`` pins, the deskew buffers and the ``clk_sample`` port.

Entry and root. ``clk_sample`` keeps its pin at the west end of the north
edge, first in the interface note's pin order; no pin moves. The five
sample clock muxes sit at the root beside the pin, and the five scan domain
gates beside them. So in test mode every domain clock reaches its mux over
the same short wire and then takes the same trunk as ``clk_sample``: in
capture, each partition's domain clock reaches its registers when
``scan_top`` reaches the top's, as far as the functional trunks are
balanced. ``clk_scan``, a test clock of 40 ns, makes the 3.6 mm from its
pin at the east end to the gates instead. No RTL change is needed: each
mux keeps its own input from the port, and each gets its own trunk (the
plan review's choice between matched trunks and a common root mux).

Trunk. The strip between the partitions (their top edge at y = 1,451.5 um)
and the deskew buffers (from y = 1,667.0 um) leaves an open band, and the
trunk runs along its middle (y = 1,559.2 um). From the top's mux it goes
down to the band and east to the strip's middle (level 1, 2,181 um), then
to the middles of the strip's halves (level 2, 945 um), quarters (level 3,
473 um) and eighths (level 4, 236 um): a binary tree along the band, with
2,181 + 945 + 473 + 236 = 3,835 um of wire and 8 + 4 + 2 + 1 = 15 stages
from the mux to every tap. A stage is an ``sg13g2_buf_16``; an edge gets as
many evenly spaced stages as its length needs at a pitch of at most
300 um. The kit's clock wire values in the flow (2.49 ohm and 0.145 fF a
micrometre) and the buffer's slow Liberty allow at most 400 um: a 400 um
segment with the next stage's input loads the buffer with 0.081 pF
(capacitance 12% up at the slow corner), its output transition is
0.052 ns, and the wire's RC (about 0.05 ns) brings it to about 0.12 ns at
the next stage, under the 0.15 ns aimed at on the trunk; at 600 um the wire
alone takes it to about 0.22 ns. The pitch is 300 um because the test-mode
hold step buffers every clock wire longer than that (``flow/test_hold.tcl``),
which would otherwise add stages to the trunks after they are balanced.
The tree builder's 100 um distance stays for the local trees.

Taps and regions. The strip is cut into eight regions of 473 um, two above
each partition, so no tap feeds a register on the far side of a deskew
buffer, and each local tree spans at most 473 by 440 um. Each region has
two taps side by side on its level-4 node, fed from the same level-3
node: one for its registers and the deskew buffers' clock pins, one for
its clock gates (``clk_gate_tap_k``). Every sink of the top's mux moves to
its region's taps, and the tree builder then runs on the taps' nets, the
gates' nets and the fabric nets alone. It builds each gate's tree on its
own and does not balance it against the registers beside the gate: in
trial top-27-cts-b, with the gates on the registers' tap, the ungated
registers of a region came 0.2 to 0.4 ns before the gated ones. After the
tree, in each region, buffers ahead of the registers' branch or of a
gate's clock pin bring each group's register mean to the latest group's,
and then buffers ahead of a region's two taps bring its mean to the latest
region's, at slow and fast together. A region's trims move only its own
top registers. The deskew buffers' clock pins are sinks of their region's
register tree; the tree step reports each one's arrival against its
earliest read register, which it must not follow. The regions hold from 53
to 985 registers (gated ones included), so their local trees differ in
depth, by 0.69 ns at the slow corner on run top-27's placement.

Partitions. A partition's registers lie 1.425 ns (slow) and 0.669 ns (fast)
after its ``clk`` pin for an ideal edge, while the top's lie about 0.7 ns
(slow) after their tap. Each partition's trunk runs beside the top's,
through the same edges to the level-3 node above its partition (the same
14 stages and 3,599 um), and then 540 um to its pin, west end of the
partition's north edge, where it ends in the named last stage
``part_k_u_part_clock_last``: an ``sg13g2_buf_16`` 30 um north of the pin.
That stage gives the pin a transition of 0.088 ns (slow), 0.058 ns (typical)
and 0.040 ns (fast), read from the kit's Liberty for the pin's 0.166 pF, and
the partition's clock arrival files are written with that transition on
``clk`` (``CLOCK_PIN_TRANSITION`` in ``flow/prml_part/config.mk``), since
the partition's own delay moves by up to 0.27 ns with the slew at its pin.
Matched routes keep the partitions together across corners: the only
difference between them is the last 540 um.

Top delay. So that the partitions' registers meet the top's, the top's
trunk starts with a delay that the partition trunks do not take, made of
trunk stages: ``sg13g2_buf_16`` stages each driving a stage pitch of wire,
placed back and forth between two points 300 um apart beside the root. It
scales from slow to fast as the trunk does. Plain buffers in its place
scale 30% more: in the first trial (run top-27-cts-a) five of them left the
latest partition 0.160 ns early at slow and 0.016 ns late at fast. Stages
are added after the tree until the latest partition's register mean lies
at or before the early target, 0.19 ns before the top's, at the slow
corner.

Partition trims. Each partition is then trimmed on its own branch, never at
a tap: buffers ahead of its last stage, each the one of five sizes that
brings slow and fast nearest the early target together. The target is
early because the extraction puts the partitions later against the top
than the placement estimate: 0.045 to 0.069 ns at fast in run top-27, and
0.16 to 0.19 ns (slow) and 0.14 to 0.15 ns (fast) on this structure
(trial top-27-cts-d, the ECO's flat reading against the tree step's
log). The ECO trims each partition on the extraction again, either way,
by resizing the buffers between the branch's level-3 node and its last
stage; the last stage keeps its size, since the arrival files are written
with its transition. At the tree step, balance is read from the pin's
arrival plus the mean in the view's clock arrival file (written with the
last stage's transition): the top's placement has no extraction to read
the partitions' registers through. In the ECO it is read from the
partitions' own registers: before its first pass, the clock tree script's
flat session (``scripts/clock_tree.tcl``) reads the extraction's netlist
and parasitics with the partitions' at slow and at fast, and each
partition's estimate from its pin is corrected by the difference, so the
trims aim at what the clock tree script will measure.

Bypass registers. Each partition's four bypass registers, clocked from its
mux with the pin, hang on a branch buffer ``part_k_u_part_bypass_tap`` fed
from the partition's trunk at its level-3 node. They count among the top's
registers, so they need the top's delay, a tap stage and a local tree
beyond that node: a delay line of trunk stages, one more than the top
delay's, placed back and forth over a stage pitch beside the registers,
and then buffers ahead of the branch buffer bring their mean to the top's
register mean at slow and fast. Buffers alone do not scale as the top's
trunk does: in trial top-27-cts-b, 13 of them left partition 0's bypass
registers 0.104 ns late at slow and 0.091 ns early at fast.
The tree step balances them on placement estimates, and the extraction
does not keep that balance: in trial top-33-nr (this flow on run top-33's
tree step, the trunks on the default rule) the top's delay line and trunk
came 0.30 ns earlier on the extraction than on the estimate and the
partitions' branches did not, which left the bypass registers +0.130 to
+0.398 ns after the top's mean at slow where the estimate had +0.023 to
+0.095 ns; in release 1.3's run the top moved 0.105 ns and the bypass
registers stayed within -0.088 to +0.143 ns. So the ECO's functional
pass trims them on its own extraction, as it trims the partitions: it
resizes the tree step's trim buffers and the branch buffer, one resize at
a time, while a resize brings the four registers' mean nearer the top's
at both corners. On the same database this left them within +0.001 to
+0.004 ns at slow by one to five resizes each.

Fabric tree. The AHB slave sits along the north edge of regions 6 and 7,
and its 110 ``clk_fabric`` registers all lie behind the fabric mux
(``u_fabric_clock_mux``, at x = 3,143 um, y = 1,862 um). On run top-31's
tree-step database (placement estimate) they fall into four groups:

==================================  =========  ======  =======================  =======================
group                               registers  region  mean at slow, ns         mean at fast, ns
==================================  =========  ======  =======================  =======================
request gate (``u_request_gate``)   49         6       1.411                    0.601
inferred gate at x = 3,380 um       32         7       1.325                    0.564
inferred gate at x = 2,900 um       17         6       1.293                    0.550
ungated                             12         6       0.891                    0.380
==================================  =========  ======  =======================  =======================

The ungated registers are the bus response (``hreadyout``, ``hresp``), the
request flag, the settle count and the up, acknowledge and reject
synchronizers. The tree builder builds the mux's net and each gate's net
on its own, so the ungated registers hang on the mux's tree one level
below the gates and come 0.52 ns (slow) before the gated ones. After the
tree, the fabric is balanced as a region is: buffers ahead of the ungated
registers on each leaf net, and ahead of each gate's clock pin, bring each
group's mean to the latest group's at slow and fast together, with one of
five sizes a step. No buffer goes ahead of the mux, so the mux's test input
sees the same tree. On run top-31's placement this took 12 buffers and left
the group means 0.022 / 0.012 ns apart (slow / fast), the registers 1.405
to 1.440 ns behind the pin at slow, and 1.442 to 1.517 ns after global
routing. The bounds are those of the top's ``clk_sample``: at most 0.50 ns
over the 110 registers at slow and none farther than 0.25 ns from their
mean.

Test clocks. In test mode ``scan_top`` reaches the AHB registers through
the fabric mux, 3.1 mm east of the root. That way starts at
``scan_top_fabric_buffer``, an ``sg13g2_buf_8`` beside the top gate, so
that the gate drives the top's mux and one buffer, as each partition gate
drives its mux alone: with the long net on the gate itself, the top's
domain came 0.56 ns after the partitions' in capture (run top-28-b).
``sg13g2_buf_2`` stages ahead of the mux's test input bring the fabric
registers' mean within 0.1 ns of the other top registers' at the slow
corner (``flow/prml_top/test_clocks.tcl``). They are counted once
legalized, and the last ones are taken out while the fabric is late,
because sized stacked at one point they left it 0.5 ns late (trial
top-28-cts-a). The functional clocks are not changed.

The fabric's distance from the other registers in test mode is bounded
from ``scan_top``'s own bounds. The fabric's 110 registers move the mean of
the top's 4,284 (the 4,257 scan flops and 27 spare flops of run top-37) by
2.6% of their offset ``d``, so the mean stays the other registers' mean.
Those lie from -0.216 to +0.116 ns of it at slow (run top-37). The
fabric's registers lie within ``f`` of their own mean, so the
farthest-register bound of 0.25 ns needs ``|d| + f <= 0.25``, and the skew
bound of 0.50 ns needs ``0.216 + f + d <= 0.50`` with the fabric late and
``0.116 + f - d <= 0.50`` with it early. With ``f`` up to 0.15 ns, the
fabric's spread on the extraction with margin, the first bound holds
``|d|`` to 0.10 ns and the skew bound is then met, and the clock tree
script holds ``|d|`` to 0.10 ns at slow in capture. The tree step sets
the stages on the placement estimate, and in run top-31 the extraction then moved the fabric 0.14 ns earlier against
the other registers (0.020 ns early at the tree step, 0.159 ns on the
extraction). So the ECO trims again: in each test-mode pass at slow, the
line's buffers are resized one at a time, while one of four sizes brings
the two means nearer on the extraction (``flow/prml_top/test_clock_trim.tcl``).
A resize keeps every net's pins and the extraction stays valid. On run
top-31's routed database the trim took the fabric from -0.160 to -0.003 ns
with seven resizes.

Scan clock. ``clk_scan`` gets a tree of its own, a root buffer at its pin and
one ``sg13g2_buf_8`` for each group of at most 8 sinks no more than 300 um
apart, so that the domain gates at the root and the phase counter at the
east end take groups of their own; a far group is reached through
``sg13g2_buf_16`` stages at most 300 um apart along the trunk's band. The
clock wire repair (every 300 um) runs in the first test-mode session
alone, and what it puts on the structure's nets, or on the local trees'
nets under a register or gate tap, is taken off again: those nets were
balanced before it (two such buffers, 0.38 ns, made ten registers 0.44 ns
late in run top-28-b). Hold is then repaired under the
capture and shift constraints, one session for each mode and corner
(``flow/test_hold.tcl``), as the sign-off times them: with both corners
loaded the test modes' generated clocks take the slow latency at the fast
corner, and on run top-27's placement that repair inserted 755 hold
buffers where one corner a session inserted 397 (study top-27-hold).

Insertion. The structure puts the top's register mean behind the top
delay (four trunk stages on run top-27's placement), the trunk's 15 stages
and a local tree: 4.26 ns at slow and 2.16 ns at fast at the tree step of
trial top-27-cts-d, against 4.059 ns (release 1.0) and 4.038 ns (release
1.1) at slow. The structure aims at balance, not at a shorter insertion:
the partitions' 1.4 ns behind their pins sets the top delay.

Trunk routing. The trunks' nets are routed as every clock net, on Metal2
to Metal5 at the default width and spacing. A rule of twice the width and
spacing broke trunk nets in the ECO's passes (DRT-0206, run top-28): the
router wrote some double-width segments that it had rerouted as single
points. Twice the spacing on Metal3 to Metal5 at the default width routed
every pass (trial top-31-ndr-a) and took 35% of the trunks' capacitance
off on one tree-step database (4,737 to 3,083 fF, ``clk_sample`` 0.219 ns
earlier at slow, trial top-32-ndr-b; the kit's extraction rules give
coupling only at minimum spacing, so its drop from 2,773 to 32 fF is an
upper bound). Release 1.4 built it on the trunks and on the delay lines of
trunk stages, but the tree step balances on placement estimates, which see
no coupling, so the paths off the rule came late on the extraction: the
fabric 0.301 ns behind the other top registers in capture (run top-33) and
a bypass register 0.259 ns after the top's mean (trial top-33-fix-a). The
rule is therefore not used after release 1.4 (record
``runs/trunk_rule_trial.rst``, ``runs/spare_cells.rst``). The trunks'
stages are fixed after the tree step's balance, so that no later
legalisation moves them.

The targets at the slow corner, measured by ``scripts/clock_tree.sh`` on the
sign-off netlists and parasitics:

==========================================================  ===========
figure                                                      target
==========================================================  ===========
``clk_sample`` skew over the top's registers                at most 0.50 ns
any top register from its clock's mean                      at most 0.25 ns
the four partitions' register means (slow and fast)         within 0.10 ns
the top's register mean from each partition's (slow, fast)  within 0.05 ns
``clk_sample`` skew over all registers of the block         at most 0.90 ns
``scan_top`` skew over the top's registers                  at most 0.50 ns
``clk_fabric`` skew over its registers                      at most 0.50 ns
a domain's partition mean from ``scan_top``'s (slow, fast)  within 0.25 ns
the fabric's mean from the other top registers' (capture)   within 0.10 ns
==========================================================  ===========

The fast corner's figures of ``clk_fabric``, ``scan_top`` and the fabric's
distance are reported without a bound.

Insertion delay is not bounded. The structure's aim is given above; the
final figures are in the clock tree record against releases 1.0 and 1.1.

Detector arithmetic
-------------------

This section is the bit-exact definition that the reference model
(``model/prml_model.py``) implements and that the RTL must match.

Numbers
~~~~~~~

- Sample ``x(n)``: 6-bit two's complement, -32 to 31.
- Tap ``h(i)``, ``i`` = 0 to 3: 8-bit two's complement with two fraction
  bits, so the expected values are in quarter sample steps.
- NRZ decision ``b(n)`` in {0, 1}, level ``a(n) = 2 b(n) - 1``.

Branch metrics
~~~~~~~~~~~~~~

A branch is the window ``j = 8 b(n) + 4 b(n-1) + 2 b(n-2) + b(n-3)``, 0 to
15. For the taps in use for sample ``n``:

- expected value ``e(j) = h0 a(n) + h1 a(n-1) + h2 a(n-2) + h3 a(n-3)``
  (11-bit signed, -508 to 512);
- error ``r(j) = 4 x(n) - e(j)`` (11-bit signed), clipped to -128 to 127;
- magnitude ``m(j) = min(|r(j)|, 127)``;
- branch metric ``bm(j) = (m(j) * m(j)) >> 6``, 0 to 252 (8 bits).

Add-compare-select
~~~~~~~~~~~~~~~~~~

The state after sample ``n`` is ``s = 4 b(n) + 2 b(n-1) + b(n-2)``. State
``s`` has the predecessors ``p(x) = 2 (s mod 4) + x`` for ``x`` = 0 and 1,
reached by branch ``j = 2 s + x``. Path metrics are 12-bit and wrap modulo
4096:

- ``c(x) = (pm(p(x)) + bm(2s + x)) mod 4096``;
- the decision bit ``d(n, s)`` is 1 when ``c(0) - c(1)``, taken modulo 4096
  as a 12-bit signed number, is greater than 0, else 0;
- ``pm'(s) = c(d(n, s))``.

The metric spread stays under 3 x 252 = 756, so the modulo compare is exact.
All path metrics are 0 before the first detected sample ``S0``.

Best state
~~~~~~~~~~

The best state after sample ``n`` is found by a fixed tree of modulo
compares: ``(0,1) (2,3) (4,5) (6,7)``, then the two pairs of winners, then
the final pair, in index order. At each compare the second candidate wins
only when its metric is smaller (the modulo difference first minus second is
greater than 0). The best state gives the tentative branch of sample ``n``
for LMS, ``jb(n) = 2 sb(n) + d(n, sb(n))``, and starts each traceback.

Traceback
~~~~~~~~~

Decisions are decoded in blocks of ``D = 64`` samples with a traceback length
of ``L = 60``. Block ``k`` covers samples ``S0 + 64k`` to ``S0 + 64k + 63``.
Its pass starts at the best state after sample ``t = S0 + 64k + 123`` and
follows ``s(n-1) = 2 (s(n) mod 4) + d(n, s(n))`` back to sample
``S0 + 64k``. The decision for sample ``n`` in the block is ``b(n) = s(n) >> 2``.
Blocks alternate between the two pointers, block ``k`` on pointer ``k mod 2``.

LMS
~~~

Each channel keeps four 16-bit signed accumulators ``acc(i)``. The tap in use
is ``h(i) = acc(i) >> 8``. Loading a tap ``v`` (a switch, or an AHB write to
the live bin) sets ``acc(i) = 256 v``. The update computed from sample ``n``
uses the clipped error ``r = r(jb(n))`` of the tentative branch and its
levels ``a(n-i)`` (the bits of ``jb(n)``):

- ``u(i) = (256 a(n-i) r) >>> LMS_STEP`` (arithmetic shift of the exact
  product, 17-bit, since ``a = -1`` and ``r = -128`` give +32,768);
- ``acc(i) = clamp(acc(i) + u(i), -32768, 32767)``, summed exactly before
  the clamp, so it never wraps.

An update computed from sample ``n`` first changes the taps in use for
sample ``n + P``, ``P = 12``. It is skipped (held) when LMS_ENABLE is clear,
when any of the samples ``n-3`` to ``n`` carried a dropout flag, or when
``S - P <= n <= S + 3`` for any switch sample ``S`` (``S0`` included). Skipped
updates are not made up later.

Erasures
~~~~~~~~

The decision for sample ``n`` is erased when sample ``n`` carried a dropout
flag. A byte of a decision word is flagged when any of its eight samples is
erased. The flag does not change the decision bit.

Traceback geometry and latency
------------------------------

Both survivor memories take the same column at the same address in every
cycle, and each pointer reads its own memory. A pass covers ``L + D = 124``
columns and yields 64 bits. Passes start 64 cycles apart, so each pointer
works 124 cycles in 128.

Let ``E(n)`` be the cycle in which column ``n`` is written, and let the pass of
block ``k`` read its first column ``t = S0 + 64k + 123`` in cycle
``E(t) + 1 + d``. So ``d = 0`` is the earliest start, and ``d`` counts the
cycles that the best-state tree and the pointer logic add. Reading one column
per cycle, the pass reaches column ``t - 123 = S0 + 64k`` in cycle
``E(t) + 124 + d``, when that column is ``123 + 124 + d = 247 + d`` cycles
old. Column ``t + 124 + d`` is written in the same cycle, to a row that
differs by ``247 + d`` modulo 256. The read never meets the row being written
and never finds its column overwritten while ``247 + d < 256``, so ``d`` must
be 8 or less. With ``L = 64`` the age would be ``255 + d``, with no room for
any delay. The count includes column ``S0 + 64k``, which the block does not
need, so the bound holds whether or not the RTL reads it.

The pass decodes the newest bit of the block (``S0 + 64k + 63``) in its 61st
read and the oldest in its last. The block's first word is complete
``247 + d`` cycles after its oldest column is written, and its second word
``183 + d`` cycles after its own. We send the second word 32 cycles after the
first, so every word leaves the traceback ``247 + d`` cycles after its first
column is written. The other stages have fixed depth, so the decision
latency is fixed, and the byte erasure flags meet their bits through a plain
shift register.

Timing of the sample stream
---------------------------

Samples and servo reports pass through the same number of registers from the
top's pins to each partition, so a report arriving with the sample of cycle
``c`` is seen by every partition with that sample. The switch sample is
``c + K``, ``K = 10``. The partition table controller reads the new bin's
word for each channel into shadow taps in the cycles after the report
arrives, loads them into the tap accumulators for the switch sample, and
writes the old taps back in the four cycles after it. The controller is busy
for ``SMIN = 16`` cycles from an accepted report, and a report within that
time is discarded.

Servo switch timeline
---------------------

Table requests are registered in front of the macro, and read data is
registered at its pins. For a report accepted with the sample of cycle ``c``
(new bin ``B``, old bin ``A``) the table controller works as follows.

====================  =========================================================================
cycle                 table controller
====================  =========================================================================
``c``                 report registered, ``B`` compared with the live and write-back bins
``c+1`` to ``c+4``    switch reads of ``{B, 0..3}``, skipped where a register has the newest copy
up to ``c+9``         read data into the shadow words, which AHB writes to ``B`` also update
``c+10``              switch sample, shadow words to the taps, old taps to the write-back copy
``c+11`` to ``c+14``  write-back of ``{A, 0..3}`` issued
``c+15``              last write-back reaches the macro
``c+16``              next report can be accepted
====================  =========================================================================

The busy time is ``SMIN = K + 4 + 2 = 16`` cycles: ``K`` to the switch
sample, four for the write-back, and two of pipeline (the cycle that fills
the write-back copy and the request register). The controller has one set of
shadow words and one write-back copy, so a report within the busy time is
discarded. Switches use at most 8 of every 16 table cycles, and AHB accesses
take the rest.

Deskew
------

Each track owns 64 words of its deskew buffer, used as a ring. A track's
delay ``D(t)`` is a word delay ``W = D(t) div 32`` and a bit offset
``D(t) mod 32``. Output slot ``j`` needs stream words ``j - W - 1`` and
``j - W`` of the track.

The writes may run one slot ahead of the slot being read. While slot ``j`` is
read, a track can have written word ``j + 1`` and be writing word ``j + 2``,
which takes the row of word ``j - 62``. Word ``j - W - 1`` is still held
while ``j - W - 1 > j - 62``, so ``W`` is at most 60 and
``DMAX = 60 x 32 + 31 = 1,951`` bits.

While ``fmt_ready`` is low, the read stays at slot ``j`` and the writes move
on. After ``s`` slots the row being written is that of word ``j + s - 62``,
so a stall is absorbed without loss while ``s <= 60 - Wmax``, where ``Wmax``
is the largest word delay of any track.

Each buffer serves two reads per output word on its one read port. The
formatter order alternates between the buffers every two tracks, so the
output FIFO evens this out to one word per cycle. Buffer 0 reads a slot in
``T`` steps and buffer 1 takes the same steps two cycles later. The next
slot starts on buffer 0 right after its last step, while buffer 1 finishes
the slot before, so a backlog leaves at one word per cycle.

A slot starts only when all its words fit in the output FIFO and register,
so its reads never wait for the formatter and its words never sit in the
buffers while an overrun drops later slots. A word takes about six cycles
from its read step to the FIFO, so at the start of the next slot about 8
words of the last are still on their way or queued, and the FIFO must hold
``T + 8`` words to keep the rate. It holds two slots (``2T - 1`` entries
and the output register), which leaves four words of margin at ``T = 12``.

Erasure intervals
-----------------

Erasures cross the deskew as erased-byte intervals, four per track, each
with a start and an end byte position. Byte positions are kept modulo 1,024,
four times the 256 bytes that a track's ring holds, so every compare across
the wrap is exact.

=========================================  =========
store                                      bits
=========================================  =========
intervals, 12 tracks x 4 x 2 x 10 bits       960
valid bits, 12 tracks x 4                  48
flags stored per byte, 12 tracks x 256     3,072
=========================================  =========

Budgets
-------

- Sample inputs have 8.696 - 3.7 - 0.25 = 4.75 ns to their first register,
  at the pin. Formatter outputs leave a register at the pin with
  8.696 - 4.2 - 0.25 = 4.25 ns for clock-to-output and wire.
- The 128 add-compare-select loops close in one cycle. No other path may
  need more than about 6.5 ns at the slow corner before placement.
- The deskew read is about 6.6 ns at the slow corner and 6.93 ns with the 5%
  derate. That leaves 8.696 - 0.25 - 6.93 = 1.52 ns for the capture
  register's setup (about 0.3 ns), wire and clock skew, so about 1.2 ns for
  wire and skew. It is the tightest path in the top.
- Crossings between ``clk_sample`` and ``clk_fabric`` carry a
  ``set_max_delay`` of at most 5 ns.
- Hold buffers stay under 10% of cell area.

Power
-----

Supply enters at five TopMetal2 taps per rail on the south edge. The top
carries it north on vertical TopMetal2 straps over the partitions and the
strip, tied by horizontal TopMetal1 in the strip and the channels. Nearly
all of the top's own current is drawn in the strip, so it flows the whole
height of the die in TopMetal2. Run top-8 dropped 2.0% through straps of
4 um at a pitch of 100.8 um per rail. The straps are now 12 um wide at
50.4 um, six times the conductance, for a TopMetal2 density of 48% (the
kit allows 25 to 70%). Each tap is its strap's width by 60 um, the length
of a bond pad, because most of the remaining drop lies in the spread from
the taps into the grid. Where pdngen adds a narrow strap in a channel
between partitions, it is moved to 5.1 um from the wide strap of the other
net. A
partition has Metal1 rails, vertical Metal4 straps and horizontal TopMetal1
straps, and brings its supplies out on TopMetal1, where the top's TopMetal2
joins them by vias. Metal5 straps cross the SRAMs' vertical Metal4 supply
pins. TopMetal2 lines wider than 5 um keep 5 um apart where they run side by
side for over 50 um.

The static IR limit is split between the levels, because their drops add.
Our own scripts hold the functional power and the shift power, with every
flop toggling, to this split at 1.25 times.

=========  =================  ===================
level      workload power     1.25 x that power
=========  =================  ===================
partition  0.6%               0.75%
top        0.9%               1.125%
sum        1.5%               1.875%, under 2%
=========  =================  ===================

Floorplan
---------

The die is a 2:1 rectangle. The top strip runs along the whole north edge
under the pins, and the four partitions sit side by side below it, all in
R0, with channels of at most 30 um between them. The macro areas follow
from the LEF sizes, 416.64 x 118.78 um (1P 256x32), 702.83 x 136.97 um
(2P 256x32) and 685.49 x 219.77 um (2P 512x32). The other figures are
estimates from the planned cell counts, and the first synthesis will correct
them.

=================================  ==============================================
item                               estimate
=================================  ==============================================
partition cells                    about 400,000 um2 (19,000, of them about
                                   3,000 scan flops at 64 um2, tree and repair)
partition macros                   49,488 + 2 x 96,267 = 242,022 um2
partition core at 52%              242,022 + 400,000 / 0.52 = 1,011,000 um2
partition outline                  about 800 x 1,265 um
die width                          4 x 800 + 3 x 30 + 2 x 20 = 3,330 um
die height                         3,330 / 2 = 1,665 um
top strip with its channel         1,665 - 1,265 - 2 x 20 = 360 um
top strip content                  2 x 150,650 um2 SRAM, about 250,000 um2 cells
=================================  ==============================================

Utilization is standard-cell area over core area less macro area, on the
final layout, without filler and decap.

In each partition the two survivor memories lie flat along the south edge,
one above the other, with their pin edges facing across a channel of about
150 um. The decision register, the address counters, the read-data registers
and the traceback sit in that channel, and the memories with the channel take
about 425 um of the height. The add-compare-select array lies just north of
the upper memory. Branch metrics, LMS, the table controller and the input
registers fill the north part under the pins, and the target table lies in a
north corner with its pins towards the branch-metric logic.

In the top strip the deskew buffers sit near the decision pins with their
pin edges towards the logic. The sample registers lie to the west, and the
AHB slave, servo and test logic to the east.

Routing
~~~~~~~

Both levels route signals on Metal2 to Metal5. Global routing keeps back
part of each layer for pin access and detailed routing (``flow/fastroute.tcl``):
0.45 of Metal2 in the partition and 0.5 in the top, 0.4 of Metal3 in the
partition and 0.2 in the top, and 0.1 above. Under the west deskew buffer
the top's horizontal nets did not fit at 0.4 once the strip came down to
442 um (record ``runs/prml_closure.rst``). The partition's nets between the array and the traceback channel
pass the gaps beside the upper survivor memory, which set its Metal2 figure
(record ``runs/prml_part_routing.rst``).

The router's antenna check sees no metal or gate behind a block's pin. A
partition's abstract carries no antenna figures, and an SRAM's own wire
behind an input reaches a cumulative ratio of 82 (the macros' LEF), 41% of
the kit's limit of 200. In a level's own GDS an input port has no driver,
so the wire from the pin is protected only by a diode at its gates.
Before global routing each level therefore places an ``sg13g2_antennanp``:

- beside each SRAM input, constant inputs included, since global
  placement can take a tie cell far from its pin;
- beside each gate that one of the level's input ports feeds;
- at the top, beside each partition input and each gate that a partition
  output drives.

The ECO gives a diode to any gate that its hold repair puts on an input
port's net with none within 40 um (``flow/block_antennas.tcl``,
``flow/port_antennas.tcl``; 856 diodes in run part-29, 1,528 in run
top-41). Our strict antenna check (``scripts/antenna_strict.sh``, in
``make signoff``) reads each level's final GDS with the macros' contents.

The filler is plain, since decap cells placed after routing broke spacing
to the wires.

The partition's setup is repaired once more on the routed database by an
ECO stage (``flow/eco_extract.tcl``, ``flow/eco.tcl``). It extracts the
layout with the kit's rules, repairs setup and hold against that
extraction at the slow and fast corners, and routes the touched nets again.

Pins
~~~~

Every top port is on the north edge, west to east in this order.

==========  ===========================================================  ====
group       ports                                                        pins
==========  ===========================================================  ====
front end   fe_sample 72, fe_dropout 12, clk_sample, rst_sample_n          86
decisions   fmt_data 32, fmt_erasure 4, fmt_channel 4, fmt_valid,          42
            fmt_ready
AHB-Lite    hsel, haddr 16, htrans 2, hwrite, hsize 3, hburst 3, hprot    100
            4, hmastlock, hready, hwdata 32, hreadyout, hresp, hrdata
            32, clk_fabric, rst_fabric_n
servo       servo_bin 6, servo_valid                                        7
scan        scan_in 4, scan_out 4, scan_en, scan_bypass 4, test_mode,      16
            scan_phase, clk_scan
BIST        bist_mode, bist_done, bist_fail                                 3
total                                                                     254
==========  ===========================================================  ====

On the 3,804 um north edge of the placed die (run top-4), 254 pins at an
11 um pitch span 253 x 11 = 2,783 um and leave about 510 um clear at each
corner. The front-end pins then cover the western 1,250 um, over
partition 0 and part of partition 1, and the samples of partitions 2 and 3
run up to about 3 mm along the strip. The top therefore registers them at
the pins and again beside each partition.

Spare cells
-----------

A fix after sign-off is made in metal alone, on the signed-off database,
and judged by the sign-off's ``[frozen]`` table with ``keep`` holding
``base_layers``: the same cells in the same places. Every cell such a fix
needs must therefore be in the layout before it is frozen, and that
includes the antenna diodes and hold delay cells that its rerouted nets
will need. Every reroute of our ECOs so far has needed one or the other
(part-10: diodes on three nets in two rounds and 2 hold buffers; top-10 and
top-11: 7 and 6 hold buffers), and the kit's cumulative antenna ratio of
200 lets only about 240 um of Metal1-width wire hang on an ``inv_1``
input. Both levels therefore carry groups of spare cells.

Group
~~~~~

A group is one row of abutted cells, 60.5 um wide and 228.6 um2:

=========  ========================  ========  ===================================
kind       cell                      in group  used for
=========  ========================  ========  ===================================
``inv``    ``sg13g2_inv_2``          2         polarity, small buffering
``nand2``  ``sg13g2_nand2_1``        2         decode terms, enables
``nor2``   ``sg13g2_nor2_1``         2         decode terms, set and clear
``aoi21``  ``sg13g2_a21oi_1``        1         merging a term into an OR tree
``oai21``  ``sg13g2_o21ai_1``        1         merging a term into an AND tree
``mux2``   ``sg13g2_mux2_1``         1         a hold or select path
``xor2``   ``sg13g2_xor2_1``         1         parity, compare
``buf``    ``sg13g2_buf_4``          1         a long new net
``dff``    ``sg13g2_sdfrbpq_1``      1         a new register (the design's scan flop with reset)
``ant``    ``sg13g2_antennanp``      2         antenna repair of the fix's nets
``dly``    ``sg13g2_dlygate4sd3_1``  1         hold repair (the hold repair's own cell)
``tie``    ``sg13g2_tielo``          4         ties of the 30 inputs above
=========  ========================  ========  ===================================

Every input, the diodes' included, is tied low by a tie cell of its own
group. A tie takes at most 8 inputs (the kit's fanout limit) and sits in
the same 60.5 um row, so no tie net is longer than the group. Outputs are
left open. The gates, diodes, delay cell and ties are ``dont_touch``, so
that no repair, buffer removal or sweep takes them out. The flop is not,
because the tree builder stops on a ``dont_touch`` flop (ODB-0370). It is
kept because its placement is held (below) and no step after placement
removes a flop; the spare check counts it on the final database.

The flop's data, scan and reset pins are tied low, so it sits in reset with
Q low. Its clock pin cannot be tied: the sign-off's ``constrained`` check
fails every register clock pin that no clock reaches (32 of them in an
early run on trial part-20-spare-a). It is clocked by the level's sample
clock, ``clk`` in the partition and ``clk_sample`` at the top (through
``clk_top_sample``), so each spare flop is one more sink at 115 MHz. Nor
is it a sink of the tree builder's: left as sinks, the builder hung a
spare flop of trial part-20-spare-c on an upper level of the partition's
tree 322 um from its driver, and its clock pin read 153 ps of slew at the
typical corner against the limit of 150 ps. So the tree step takes the
spare flops off the clock net before the tree builder runs and puts each
on the nearest leaf net of that clock that reaches flops alone and has
fewer than 8 sinks, after it (``flow/spare_clocks.tcl``). The kit marks
clock gates sequential, and in release 1.4 a leaf test that took them for
registers put two top spare flops on the nets ahead of the gate taps'
gates, 0.96 ns before the top's registers. The trees are then built as without
spares, each flop's arrival is that of its leaf's registers within the
wire to it, and the clock tree script counts it among the registers. A
fix that needs a ``clk_fabric`` flop moves a spare flop near the AHB
slave (x 2,825 to 3,459 um, y 1,828 to 1,884 um in run top-32) from its
``clk_sample`` leaf to the nearest ``clk_fabric`` leaf net with fewer than
8 sinks, in metal, and the clock tree script is run on the result.

The chains are stitched before the spares exist, so no spare is on a
chain. An ECO flop stays off the chains unless the fix needs it tested,
and then the cost is its own stuck-at faults and those of the cone that
only it observes, a few dozen faults. If it must be tested, it is stitched
in metal at the end of a chain of its own domain, before the chain's scan
output: its scan data from the chain's last flop, its scan enable from the
domain's scan enable net, its Q into the scan output path. At the top this
makes one of the three 1,064-flop chains 1,065 long, so the chains stay
balanced to one flop; in the partition the chain grows by one in all four
instances. The test-mode clocks need nothing new, because the flop's leaf
net carries its domain's scan clock in shift and capture, and no lockup
latch is needed within one domain.

Grid
~~~~

Groups are created after global placement (``flow/spares.tcl``, run after
the top's read registers are placed). Grid points are laid out in rows,
odd rows half a pitch west, and points beyond the core are brought to its
edge so that the edges are reached. Each group goes to the free stretch of
a row nearest its grid point, at most the snap distance away, and is placed
FIRM, so that no later legalisation moves it. Rows are cut around the
macros and their halos, so no group lands there. Points with no free
stretch in reach are left out. At the top, groups also stay off the clock
trunks' rows (y = 1,549 to 1,590 um, the top trunk at 1,559.2 um and the
partition trunks above it), the deskew read registers' rows under each
buffer (y = 1,643 to 1,667 um) and the pin rows (y above 1,870 um). The
band between the partitions and the deskew buffers thus gets groups below
and above the trunks. In the partition they stay off the pin rows and off
the strips beside the lower survivor memory (y below 152 um), where no
register lies: in trial part-20-spare-a two spare flops there drew the
register tree south, its mean leaf wire grew from 993 to 1,360 um and its
latest register from 2.15 to 2.44 ns at the placement estimate, and with
them left out (trial part-20-spare-b) the mean leaf wire was 990 um.

Every spare is named ``spare_RR_CC_KIND_I`` (grid row, column, kind and
index) and its tie nets ``spare_RR_CC_low_K``, so that scripts, the views
and a later ``[frozen]`` ``except`` find them by name. They are ordinary
cells in the final netlist, the hand-off views, LVS and the GDS. The
sign-off's ``equiv`` and ``rtl`` compare the design's registers and
outputs; a spare reaches neither, and the sign-off's guidance on ECOs
asks for no entry for spares.

=================================  ======================  ======================
figure                             partition               top
=================================  ======================  ======================
grid origin, pitch (x, y)          125, 45; 250, 195 um    190, 1,500; 380, 200 um
snap distance                      60 um                   110 um
groups                             30                      27
cells, share of the level's cells  570, 1.7% of 34,207     513, 2.0% of 25,382
area                               6,858 um2               6,172 um2
farthest register from a group     at most 155 um          at most 210 um
=================================  ======================  ======================

The cell counts are those of runs part-20 and top-32. The top's standard
cells fill 45% of a strip 3.8 mm long, so each of its cells has about
2.7 times the area of a partition cell around it, and a 150 um reach would
take about 36 groups, 2.7% of its cells (placement of run top-32 with the
flow's grid code). We keep the top at 2% and state its reach at 210 um,
which is still within the antenna figure above for a buffered net. The
partition's spares add 6,858 um2 to its 548,059 um2, 52.5% of its free core
of 1,056,965 um2 (51% to 53% required) and 1.25% more cell area, within the
2% that the sign-off's ``record`` check allows against ``runs/signoff.csv``;
the top's add 1.3%.

Sizing cases
~~~~~~~~~~~~

The mix is sized from three fixes worked through on the RTL and placed
where their logic lies in runs part-20 and top-32, and one fabric-clock
case:

- Error counters cleared on read. In ``prml_registers`` the three counters
  clear on ``accept & write & is_...``; the fix clears them on
  ``accept & ~write & is_...``. An inverter beside the counters (x 3,173 to
  3,423 um, y 1,605 to 1,710 um at the top) drives the three clear terms
  in place of ``write``, and where synthesis folded ``write`` into a
  complex gate that gate is rebuilt from a NAND2 and a NOR2.
- A sticky status bit in the same register file on ``clk_sample``, set by
  ``overrun`` and cleared by a write to the status word, read as bit 4 of
  it. A new flop; its next state from two NOR2 (hold or set, then clear);
  the clear from the decoded status write with a NAND2 and an inverter; the
  read term merged into bit 4 of the read data with an AOI21 and an
  inverter.
- One channel's erasure flag held one sample longer, in the partition on
  ``clk``. A new flop beside ``dropout_q[0]`` (x 197 um, y 1,100 um in run
  part-20) holds the flag while ``sample_valid`` is low (MUX2), and the
  packer's marked flags take the OR of both (NOR2 and inverter) at the
  channel's collect registers about 130 um west.
- Fabric clock: a sticky error flag in ``prml_ahb_slave``, set by an ERROR
  response and read in a free bit of the ID word. A new flop on
  ``clk_fabric`` with its next state from a NOR2 pair, and the ID bit's
  constant input replaced by the flop's Q.

==============================  ============================================  ======  =====  ======  ===============
case                            spare cells                                   diodes  delay  groups  longest new net
==============================  ============================================  ======  =====  ======  ===============
counters cleared on read (top)  1 ``inv``, 2 ``nand2``, 2 ``nor2``            1       1      1       about 250 um
sticky status bit (top)         1 ``dff``, 2 ``nor2``, 1 ``nand2``,           2       1      1       about 200 um
                                2 ``inv``, 1 ``aoi21``
erasure flag held (partition)   1 ``dff``, 1 ``mux2``, 1 ``nor2``, 1 ``inv``  1       1      1       about 150 um
fabric error flag (top)         1 ``dff``, 2 ``nor2``                         1       0      1       about 100 um
==============================  ============================================  ======  =====  ======  ===============

The diodes count the new nets longer than about 150 um (the counters'
inverted write, the overrun and clear nets of the status bit, the held
flag, and the error flag's net to the read data), and each case keeps one
delay cell for a hold miss on a rerouted neighbour, as each earlier ECO
had. Every case fits in one group, and the nearest group is within the
reach above, so a fix that needs two cases at once takes two neighbouring
groups.

The spare check (``scripts/spare_check.sh``, run by ``make signoff`` at
both levels on the final database and the hand-off netlist) counts each kind against the
table, requires every input tied by its own group's ties and no output
loaded, every group within its snap distance of its grid point, no spare on
a chain, and gives the farthest register from a spare of each kind against
the reach above. It fails on a missing or unparsed item, and on a spare with
a floating input and on a missing group.

Sizing
------

The first synthesis corrected the estimate. Logic cells are the standard
cells less the mapper's buffers and the SRAMs (record
``runs/prml_part_channels.rst``):

========  ===========  =====  ==========================
channels  logic cells  flops  cell area without buffers
========  ===========  =====  ==========================
4         38,129       4,519  about 533,000 um2
3         30,243       3,562  about 420,000 um2
========  ===========  =====  ==========================

Both are well over the 19,000 cells of the first estimate, and 3 channels
come nearer, so the partition is built with ``CHANNELS = 3``. The block then
detects 12 tracks at 12 bits per cycle, which the requirements accept. The
top came out at about 10,800 cells at 12 tracks.

The flow derives the floorplan from each synthesis
(``flow/prml_part/core_size.tcl`` and ``flow/prml_top/die_size.tcl``). The
die's width is locked at 3,802.56 um, so four partitions with 20 um
channels and the top's margins of 10.56 um set the partition's width, and
its core is 909.12 um wide. The free core holds the cell area without
buffers, plus scan flops, grown 1.226 times for the tree, repair and ECO,
at 52%, and the macros come on top. That gives the core's height, and the
strip takes the rest of the 1,901.28 um die height, at least 400 um.

=====================================  ====================================
item                                   run part-12 and top-16
=====================================  ====================================
cells from synthesis, with scan flops  392,431 + 55,245 = 447,676 um2
expected placed cells (x 1.226)        548,851 um2
partition core                         548,851 / 0.52 + 242,022 um2, so
                                       909.12 x 1,428.84 um
partition outline                      930.24 x 1,443.96 um
top strip                              1,901.28 - 4 x 7.56 - 1,428.84
                                       = 442.20 um
final cells, partition                 548,059 um2, 51.9% of the free core
=====================================  ====================================

The growth of 1.226 is that of run part-11, from its synthesis to its
final layout. Run part-4 had been sized with 15% and reached 55.3% on the
final layout (runs part-10 and part-11).


RTL freeze
----------

The RTL is frozen at commit ``77812d9``, the first RTL that went to GDS at
both levels. Later RTL changes need a reason from a report, a review or a
failing test. The die outline is locked at 3,802.56 x 1,901.28 um,
7.23 mm2. At 52% partition utilization on the final layout the floorplan
gives partitions of 930.24 x 1,443.96 um under a strip of 442.20 um, with
channels of 20 um (runs part-12 and top-16, see "Sizing").
