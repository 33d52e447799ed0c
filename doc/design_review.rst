Dandelion-PRML design review
============================

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the levels and corners, the clock and power plans, and the design's own
hazards. Rows R1 to R16 are the faults found then, each shown by a failing
case. Rows C1 to C5 were found in a later reading of the plan. Rows T1 to T5
come from a reading of the release 1.1 plan for the top's clock trees
against the 1.0 records, and rows K1 to K3 cover the tree, the corner
views and the ECO's test-mode passes themselves. Rows U1 to U5 come from a
reading of the release 1.2 plan for the top's clock structure (a trunk
built by the flow with a tap per region, local trees below the taps,
test-mode hold repaired one corner a session) against the 1.1 records, the
top's RTL, tree scripts, ECO and constraints. Rows V1 to V5 come from a
reading of the release 1.3 plan (the fabric tree balanced, the top view's
clock tree paths made true, another attempt at the trunks' routing rule)
against the 1.2 records, the top's tree and ECO scripts and the clock tree
and view check scripts. Rows W1 to W4 come from a reading of the release
1.4 plan (spare cell groups at both levels, the trunks' spaced rule built
by a clean run, the kit's extra DRC rules run to the end, two timing
readings of the ECO) against the 1.3 records, the RTL, the floorplan, the
scan, tree and ECO scripts and the sign-off command's help on frozen
layouts. Every fix is now in the plan or the interface note.

A row is serious when data, a table word or a transfer is lost, or when
sign-off would pass a chip that fails. It is moderate when the fault needs a
rarer sequence or costs margin. A bench entry names the testbench and its
run (bench prml_top_tb workload). A row "passes" when its bench runs and RTL
assertions pass at both levels on the current RTL (``signoff run --only
lock,design,bench``). A layout or test-mode row names the runs whose
sign-off or netlist simulation shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 15 7

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - R1
     - All channels of a partition finish words in the same cycle, and two
       partitions share a deskew write port. With valid/ready registered on
       both sides the round trip is four cycles, so a refused partition
       sends three more words that are lost.
     - serious
     - Credit flow control. Each partition holds four credits, and the top
       keeps a four-word FIFO per link and returns a credit per word.
     - bench prml_top_tb workload (partitions in lockstep, every word
       checked), bench prml_part_tb credit
     - passes
   * - R2
     - Firmware rewrites the table words of the bin in use. The channels keep
       the taps loaded earlier, and the next switch writes them back over the
       new words.
     - serious
     - An AHB write to the live bin or the bin awaiting write-back also
       updates that register, and a read of the live bin returns the live
       taps. Detection waits for DETECT_ENABLE after the tables are loaded.
     - bench prml_part_tb table, bench prml_top_tb ahb
     - passes
   * - R3
     - Resets are inactive in test mode, so the one-hot phase counter starts
       in any state. 00000 pulses no domain and 00101 shifts two domains on
       one edge. A ``scan_en`` change in mid-frame shifts some domains once
       more than others.
     - serious
     - The counter is held at phase 0 while ``test_mode`` is low, corrects
       itself and is kept off the chains. ``scan_en`` is sampled once per
       frame.
     - bench prml_top_tb scan, staggered shift simulation from power-up
       with ``test_mode`` rising and ``scan_en`` changed at every phase
       (``scripts/netlist_sim.sh shift`` on the final netlists of runs
       part-13 and top-19)
     - passes: first phase 0 on edge 7, one domain per edge, ``scan_en``
       changed in each of the five phases, all four chains intact
   * - R4
     - Survivor writes run every cycle, so entering or leaving BIST always
       accesses a macro in the cycle before or after ``BIST_EN`` changes.
       The datasheet forbids this and the kit model does not check it.
     - serious
     - Each wrapper drops the functional enable for a cycle, switches
       ``BIST_EN`` and waits a cycle before the first access, in reverse on
       exit. The pipelines are held in reset during BIST, and the tables are
       reloaded after it.
     - ``BIST_EN`` assertion in every SRAM wrapper, bench prml_part_tb bist,
       bench prml_top_tb bist (entered in mid-traffic, traffic after reload)
     - passes
   * - R5
     - With L = 64 and D = 64 the oldest survivor read is 255 + d cycles old
       in a 256-row memory, so any pass delay d reads the row being written
       or an overwritten column.
     - serious
     - L = 60 and D = 64, which allows d up to 8 (the plan, section
       "Traceback geometry and latency").
     - survivor read/write address assertion in the partition, over bench
       prml_part_tb workload and bench prml_top_tb workload
     - passes
   * - R6
     - The supply taps are on the south edge, but the top had only
       horizontal TopMetal2, so the strip was fed through the partitions'
       TopMetal1, which neither level's IR run sees. A split of 0.8% per
       level is 2.0% at 1.25 times the power, not under 2%.
     - serious
     - Vertical TopMetal2 straps from the south edge over the partitions and
       the strip, the partitions' TopMetal1 horizontal, and a split of 0.6%
       partition and 0.9% top (1.875% at 1.25 times).
     - signoff ir at both levels, our 1.25x IR scripts for the functional
       and the shift power (``scripts/ir_drop.sh``)
     - passes: signoff ir 0.15% at the partition (run part-13) and 0.70%
       at the top (run top-19); at 1.25 times, 0.19% and 0.88% for the
       functional power and 0.24% and 1.11% for the shift power (worst
       rail, shares 0.75% and 1.125%)
   * - R7
     - The library has no enable flop, so 4,096 stored erasure flags with
       hold muxes and read selects take about 386,000 um2, more than the
       plan gave the whole top. Scan flops at 64 um2 put the partition at
       57 to 69% on the planned core.
     - serious
     - Erasure intervals in the top (1,280 bits). The partition core is
       re-derived at about 1.01 mm2 and the die at about 3,330 x 1,665 um.
     - first synthesis cell counts, then the floorplan re-derived from them
       in the plan; the partition's utilization on the final layout
       (``scripts/check_layout.tcl``, 52% within one point)
     - passes: 51.9% on the final layout of run part-13, with the core
       sized from the growth of run part-11 (record
       ``runs/prml_closure.rst``); run part-11 read 55.3%
   * - R8
     - Bin A to B at cycle 0 and back to A at cycle 9. The second switch
       reads bin A from the table before A's adapted taps are written back.
     - moderate
     - A switch to the live bin or the bin awaiting write-back takes its taps
       from that register. Reports closer than SMIN = 16 cycles are
       discarded and counted.
     - bench prml_part_tb switch (A, B, A at spacings of 1 to 16 cycles),
       bench prml_top_tb switch
     - passes
   * - R9
     - A formatter stall longer than one track's spare depth drops a word of
       that track only, which leaves it 32 bits out of step for good.
     - moderate
     - An overrun drops the oldest pending slot on all tracks, counts it in
       OVERRUN_COUNT and flags the next slot erased. The delay is capped at
       DMAX = 1,951 bits.
     - bench prml_top_tb stall (unequal delays, stall past the limit,
       alignment checked after it)
     - passes
   * - R10
     - ``sg13g2_slgcp_1`` ORs its SCE pin into the enable. Tied to
       ``scan_en`` it opens all five domain gates on every edge, so all
       domains shift together at 125 MHz on bare skew, which the 40 ns clocks
       of the constraints hide.
     - moderate
     - The five gates are ``sg13g2_lgcp_1``, which has no test override.
     - staggered shift simulation on the netlist (one domain per
       ``clk_scan`` edge), bench prml_top_tb scan
     - passes on the final netlists of runs part-13 and top-19
   * - R11
     - A synchronizer on ``rst_fabric_n`` keeps the slave in reset two
       cycles after the master while ``hreadyout`` is high, so a write in
       the first cycle completes OKAY and is lost.
     - moderate
     - The slave uses ``rst_fabric_n`` directly, because the fabric releases
       it synchronously.
     - bench prml_top_tb reset_fabric (an access in the first cycle after
       release), bench prml_top_tb reset_min
     - passes
   * - R12
     - Four reset synchronizers can release one cycle apart, so a servo
       report reaches some partitions still in reset and the 12 channels no
       longer switch on one sample.
     - moderate
     - One synchronizer, with register stages of equal depth to every
       partition.
     - bench prml_top_tb reset_sample (release at random phases, a report in
       the first cycle, one switch sample in all 12 channels)
     - passes
   * - R13
     - With a 3-bit deskew offset, a dropout bit in stored byte 0 lands in
       output byte 1, which carries the clean flag of stored byte 1.
     - moderate
     - An output byte is flagged when any stream bit that it carries lies in
       an erased interval.
     - bench prml_top_tb deskew (dropouts at every bit of a byte, offsets 0
       to 7), bench prml_part_tb dropout
     - passes
   * - R14
     - LMS updates from samples before a switch land on the new bin's taps,
       and the old bin's write-back misses them, so the RTL and the model
       disagree.
     - moderate
     - Updates from samples S - 12 to S + 3 are skipped, and the write-back
       carries the taps as used for the sample before S.
     - bench prml_part_tb lms, bench prml_part_tb switch (taps and
       write-backs compared bit for bit)
     - passes
   * - R15
     - Upright survivor memories turn their Metal4 supply pins east-west,
       parallel to the Metal5 straps, so the pins never reach the grid.
     - moderate
     - The survivors lie flat, facing each other across a logic channel,
       with Metal5 straps across their supply pins.
     - signoff macros and grid at the partition
     - passes in runs part-10, part-11 and part-13 (grid 7 of 7, macros 11
       of 11)
   * - R16
     - The 2P 512x32 read is 6.56 to 6.70 ns at the slow corner, about 6.9 ns
       with derate, not the 5.3 ns of the 256-word macros. It leaves about
       1.2 ns for wire and skew.
     - moderate
     - The read data is captured by a register at the macro pins with no
       logic before it, and the buffers' clock arrives no later than that
       register's.
     - slow-corner setup at the top, with the deskew read path in a run
       record (``runs/prml_top_signoff.rst``)
     - passes with 1.284 ns of slack at the slow corner in run top-19
       (1.168 ns in run top-14, 0.095 ns short in run top-8, records
       ``runs/prml_top_rebuild.rst`` and ``runs/prml_closure.rst``)
   * - C1
     - An AHB write to the incoming bin between the switch read and the
       switch sample updates only the table. The switch loads the old word
       from the shadow taps, and the later write-back puts it over the new
       one.
     - serious
     - The shadow word is a third newest copy. An AHB write to the incoming
       bin also updates it, and a read returns it.
     - bench prml_part_tb table, bench prml_top_tb ahb
     - passes
   * - C2
     - After a sample-domain reset alone the live taps are zero, and the
       next switch writes them back over good table words.
     - serious
     - A valid bit on the live taps, cleared by reset and BIST. While it is
       clear a switch skips the write-back, and detection waits for the
       first switch sample.
     - bench prml_part_tb reset, bench prml_top_tb reset_sample
     - passes
   * - C3
     - BIST reset the partitions but not the top's end of the links. An AHB
       table access could wait for a partition in BIST for good, and words
       in the link FIFOs and deskew buffers were lost or sent stale.
     - serious
     - During BIST the link FIFOs, deskew pointers, erasure intervals and
       output packing are held in reset. Table accesses get ERROR, including
       one in flight when BIST starts.
     - bench prml_top_tb bist
     - passes
   * - C4
     - The capture pulse could follow the last shift (partition 0) by one
       ``clk_scan`` period, 8 ns, while the constraints allowed 40 ns, and
       the scan enable reached the flops untimed.
     - serious
     - Capture is on phase 2. The registered scan enable falls at phase 0
       and rises at phase 3. Paths between a shift and a capture pulse are
       constrained at 24 ns and the enable at 16 ns.
     - capture and shift constraints timed by signoff at both levels,
       staggered shift simulation
     - passes (slack in capture and shift at both levels, runs part-13
       and top-19, and the shift simulation on their netlists)
   * - C5
     - The tester could not see the scan phase, so it could not place
       ``scan_in``, ``scan_en`` and ``scan_out`` in the frame.
     - moderate
     - A registered ``scan_phase`` output marks phase 0, and the scan ports
       are specified against it.
     - bench prml_top_tb scan, staggered shift simulation
     - passes (bench, and the shift simulation on the netlists of runs
       part-13 and top-19)
   * - T1
     - If the erasure flag registers keep a late clock as useful skew, they
       sit about 0.40 ns after the mean while other registers may lie
       0.25 ns early: 0.65 ns of skew against a bound of 0.50 ns.
     - serious
     - The erasure path is fixed at its cause, a select and a comparison in
       one stage: the select has a register stage of its own, with the
       latency unchanged. No register is kept off the mean on purpose.
     - erasure path slack at slow and the clock tree script's bounds on the
       final top (``runs/prml_clock_trees.rst``)
     - passes for the erasure path (the register stage removes it from the worst paths; worst setup +0.096 ns on another path in run top-27); no register is listed as kept off the mean; the skew bound itself is missed, see K1
   * - T2
     - The tree builder balances a partition's ``clk`` pin to the view's
       clock tree path (1.646 ns at slow), not the partition's register
       mean, which leaves the partitions' registers early against the
       top's and the bypass registers late against their partition's.
     - serious
     - After the tree each pin is trimmed so that the partition's register
       mean meets the top's at both corners, and the sample input hold
       repair against the whole block's mean is kept.
     - clock tree script bounds (partition means, top mean against each),
       flat timing hold at fast
     - partly: on run top-27's extraction the top's mean lies within 0.031 ns of every partition's at fast, but 0.076 ns from partition 0's at slow, and the means spread 0.121 ns at slow (bound 0.10); listed in ``signoff/pending``; the sample input hold step is kept, and flat timing passes hold in every mode (+0.017 ns at fast, test modes)
   * - T3
     - Gating release 1.1 on 1.0's slacks (+0.270 ns setup, +0.045 ns hold)
       holds it to what one run happened to give.
     - moderate
     - The gate is the specification, slack of at least 0 with the
       uncertainty and derates. Margins are reported against 1.0's, and a
       smaller one is explained.
     - sign-off and flat timing of the final runs (README)
     - followed: in run top-27 setup +0.096 ns against 1.0's +0.270 ns and hold +0.017 ns against +0.045 ns are explained in the README and the run record; both meet the specification
   * - T4
     - Capping the top's shift IR at 1.0's 1.105% while the share is
       1.125% would fail on any tree buffer that a domain clock gains.
     - moderate
     - The bound is the share, 1.125% top and 0.75% partition. The change
       against 1.0 and the tree's buffer count are reported.
     - own IR script at 1.25 times shift power, clock network table of the
       clock tree script
     - clock network of run top-27: 1,744 cells and 15.30 mW at typical (1.0: 1,661 cells, 13.92 mW); own IR at 1.25 times shift power 0.862% on VDD (1.0: 1.105%), within the 1.125% share
   * - T5
     - The plan allowed a miss to be listed after three attempts and still
       required SIGNOFF PASS for release 1.1.
     - moderate
     - A listed miss takes the requirements' route: the release is made
       from the best routed database, its README says plainly that it is
       not signed off, and 1.0 stays the signed-off release.
     - README, ``signoff/pending``
     - followed: release 1.1 is made from run top-27 with the clock tree bounds listed; the README says that it is not signed off and why, and 1.0 remains the signed-off release
   * - K1
     - The top's 1.0 tree gave 1.693 ns of skew over its own registers. Its
       tree builder fed leaves from branch buffers on the far side of
       deskew buffer 1, up to 1,000 um away.
     - serious
     - A leaf more than 300 um from its branch buffer is fed from the
       nearest branch buffer of the same tree that arrives within 0.1 ns of
       its own.
     - clock tree script bounds on the final top
     - open: skew over the top's registers 1.583 ns at slow in run top-27 (1.0: 1.693 ns); the leaves east of deskew buffer 1 had no tree buffer near enough in time; listed in ``signoff/pending``
   * - K2
     - The slow and fast views were written from the typical extraction,
       while the sign-off scales capacitance by 12% at those corners.
     - moderate
     - Each view is written from its corner's extraction.
     - view check script (``scripts/view_check.sh``): each view's arcs
       against the flat timer at its corner
     - passes: view check on runs part-14 and top-26, and on runs part-15 and top-27, every delay arc and every underated setup arc within 0.04% of the flat timer at slow and fast
   * - K3
     - The ECO's test-mode hold passes loaded the slow and the fast corner
       in one session. The test modes' generated clocks then take the slow
       corner's latency at the fast corner too, so a pass repairs hold
       misses that the sign-off, one corner at a time, does not read, and
       its delay cells can break functional setup on the same pins.
     - serious
     - Each test-mode pass loads one corner, slow and then fast, as the
       sign-off times them. The tree step's test-mode hold repair still
       loads both, and is listed as a next step.
     - trials top-26-eco-a and top-26-eco-b, clean run top-27
       (``runs/prml_clock_trees.rst``)
     - passes: with both corners loaded the capture pass cost
       ``u_ahb.u_acknowledge_sync.stage[0]/SCD`` 0.786 ns of functional
       setup (-0.413 ns); one corner a session, run top-27's sign-off
       passes every timing item (setup +0.096 ns, test-mode hold
       +0.029 ns slow and +0.017 ns fast) and flat timing passes every mode
   * - U1
     - The partition's latency was quoted as 1.70 ns; the view's clock
       arrival file gives 1.425 ns (slow) and 0.669 ns (fast) for an ideal
       edge, and 1.696 / 0.745 ns behind a ``sg13g2_buf_4``, so the
       partition's own delay moves by 0.27 ns with the slew at its pin. In
       1.1 the ECO, scoring the pin's arrival plus the file's mean, put
       the partitions within 0.033 ns of the top at slow where the clock
       tree script read -0.045 to +0.076 ns.
     - serious
     - Every partition branch ends in the same named last stage
       (``sg13g2_buf_16``, 30 um north of the pin); the arrival files are
       written with its transition on ``clk``; the ECO corrects its
       estimate by the clock tree script's flat reading of the extraction.
     - clock tree script at the tree step estimate and on the final
       extraction, slow and fast (``runs/prml_clock_structure.rst``)
     - closed in release 1.2's clean run (runs part-19 and top-31): the clock tree script puts the partitions' register means 0.044 ns (slow) and 0.014 ns (fast) apart and the top's mean within 0.027 / 0.017 ns of each (bounds 0.10 and 0.05 ns); the tree step still reads the pin plus the arrival file, and the ECO corrects that once from the flat reading (``runs/clock_tree.rst``)
   * - U2
     - The 16 bypass registers are clocked from the partition mux's output
       with the pin, which must arrive a partition latency (about 1.4 ns
       slow) before the top's mean; they are inside the top's bound, so
       they alone would give about 1.4 ns of skew.
     - serious
     - A bypass branch below each partition's trunk, delayed by trunk
       stages and buffers to the top's register mean at slow and fast.
     - clock tree script, bypass row
     - closed in release 1.2's clean run: the 16 bypass registers lie 4.205 to 4.427 ns at slow against the top's mean of 4.298 ns (-0.093 to +0.129 ns, inside the 0.25 ns bound), and 1.827 to 1.911 ns against 1.876 ns at fast (``runs/clock_tree.rst``, bypass row)
   * - U3
     - ``u_sample_clock_mux`` drives only the top's registers and each
       partition's mux takes ``clk_sample`` from the port, so one trunk
       cannot feed both, and reconnecting it in the flow would fail
       equivalence.
     - moderate
     - Matched trunks from the entry: the five muxes sit at the root and
       each gets its own trunk along the same edges; no RTL change.
     - sign-off equivalence and benches of the final netlists
     - closed in release 1.2's clean run: no RTL change; the sign-off's equivalence and benches passed at both levels, and the shift, BIST and four-state simulations passed on the final netlists of runs part-19 and top-31
   * - U4
     - Without a trim stage at the tree step the ECO's partition trim has
       no buffer to resize or take out, only one to add; the extraction
       puts the partitions 0.045 to 0.069 ns later than the estimate at
       fast (run top-27), so aimed at zero, partitions would reach the ECO
       over the 0.05 ns bound with no move left.
     - moderate
     - The named last stage before each pin; the partitions trimmed at the
       tree step to an early target (0.19 ns before the top, the
       extraction's measured shift on this structure), on their own branch
       only, never at a tap; the ECO resizes the buffers between the
       branch's level-3 node and its last stage, either way. The last stage
       itself keeps its size (its transition is the arrival file's), and no
       buffer is added or taken out on the extraction, since that leaves
       the changed nets without parasitics.
     - the ECO's trim lines and the clock tree script after it
     - closed in release 1.2's clean run: the ECO resized each branch's first stage (``part_k_u_part_trunk_4_1``) and the clock tree script put the top within 0.027 ns (slow) and 0.017 ns (fast) of each partition; the early target is the extraction shift measured on this structure, and at slow it left the partitions 0.22 to 0.24 ns early before the ECO in run top-30, which the resizes brought inside the bound (``runs/prml_clock_structure.rst``)
   * - U5
     - In capture all five domains take one ``clk_scan`` edge. A domain
       clock entering at its tap misses the trunk (about 2.4 ns slow,
       1.0 ns fast), so each partition-to-top capture path would need that
       in hold padding; in 1.1 a 0.786 ns capture delay cell broke a
       functional path by 0.413 ns.
     - serious
     - The five domain gates sit at the root beside the muxes, so every
       domain clock takes its functional trunk; a new bound puts each
       domain's partition register mean within 0.25 ns of ``scan_top``'s
       in capture, at slow and fast.
     - clock tree script in capture, capture hold of the final runs
     - closed in release 1.2's clean run: each domain's partition register mean lies within 0.096 ns (slow) and 0.025 ns (fast) of ``scan_top``'s top register mean in capture (bound 0.25 ns), after the placement buffers were taken off the domain gates' nets and ``scan_top``'s way to the fabric mux got its own buffer; the test-mode sign-off's hold passes (worst +0.054 ns at fast)
   * - V1
     - A trunk routing rule judged on detailed routing and the ECO's
       functional pass alone would pass: in run top-28 and trial
       top-27-cts-d the wide rule broke in a test-mode pass that touched no
       net, after a clean functional pass, and a clean run would stop at
       the top's ECO.
     - moderate
     - The rule is judged on the whole ECO sequence as make runs it (the
       functional pass, then the four test-mode passes, each from the
       previous pass's database) and kept only if every pass routes.
     - the rule's trial through all five ECO passes
     - closed for the rule, not built: on twice the width and spacing the
       ECO's router wrote rerouted wide segments as single points and the
       next pass broke those nets; twice the spacing on Metal3 to Metal5 at
       the default width routed the route stage and all five ECO passes in
       trial top-31-ndr-a (``runs/trunk_rule_trial.rst``). The trial ended
       after release 1.3's clean run had started, so release 1.3's trunks
       are on the default rule
   * - V2
     - The fabric's test-mode mean was set on the placement estimate. In
       run top-31 the extraction moved it about 0.14 ns earlier (0.020 ns
       early at the tree step, 0.159 ns on the extraction). A fabric
       balanced in itself but still 0.16 ns early would leave its earliest
       register about 0.31 ns from ``scan_top``'s mean, and both
       ``scan_top`` bounds would stay missed while the new ``clk_fabric``
       bound passed.
     - serious
     - The plan derives the allowed distance of the fabric's test-mode
       mean from the other top registers' (0.10 ns at slow), the clock
       tree script bounds it, and the ECO resizes the test delay line on
       the extraction in each test-mode pass at slow.
     - trial top-31-fab-a, then the clock tree script in capture on the
       final run
     - closed in release 1.3's clean run: the ECO's trim took the fabric
       from -0.083 to -0.000 ns (four resizes), and the clock tree script
       read 0.029 ns at slow (0.037 ns at fast) in capture on run top-32,
       ``scan_top`` 0.318 ns over the top's registers with its farthest
       register 0.170 ns from the mean
   * - V3
     - The view's clock tree paths and the clock tree script's figures
       start from different pin conditions: the script drives the ports
       through the constraints' ``sg13g2_buf_4``, the view starts at an
       ideal pin, and in 1.2 ``clk_fabric``'s paths lay 0.17 ns under the
       script's at both ends at slow. A view otherwise exact would fail a
       0.05 ns comparison. The script also had no typical corner, where
       the view's minimum lay above its maximum.
     - moderate
     - The view's paths are written from a flat reading with the pin
       driven by the constraints' port driver, the view states the
       transition, and the view check reads the sign-off's netlists and
       SPEF at the same transition at slow, typical and fast.
     - the view check on the final views at three corners, and once on a
       view with a path changed
     - closed in release 1.3's clean run: the view check passed on run
       top-32's views at slow, typical and fast and rejected a view with
       ``clk_sample``'s maximum 0.10 ns later; on run top-31's databases
       release 1.2's views fail it
   * - V4
     - A true view still sends a chip's tree to the latest register. A
       tree builder takes one figure as a macro pin's insertion delay
       (OpenROAD's the maximum path), which lies 0.191 / 0.131 ns after
       the register mean that the port budgets count from (run top-31,
       slow / fast); in T2 a 0.164 ns offset cost run top-14 0.156 ns of
       hold.
     - serious
     - The view stays true (earliest and latest). The integration notes
       give the register mean at the stated transition as the pin's
       insertion delay, how to set it in a tree builder, and what an error
       costs at the sample inputs.
     - the view check, and the notes' table from the final sign-off
     - closed in release 1.3: the integration notes give the earliest,
       mean and latest arrival of each functional clock at three corners
       from run top-32 (``clk_sample`` 3.857 / 4.288 / 4.529 ns at slow),
       OpenROAD's tree builder's use of ``max_clock_tree_path`` from a
       probe, and the hold at the sample inputs with the pin 0.19 ns late
   * - V5
     - Release 1.2's README read the worst setup path's clock arrivals
       with their derates (launch 0.26 ns after the mean, capture 0.19 ns
       before it). Without the 5% derates they are 4.344 and 4.327 ns,
       0.017 ns apart, and a search of taps and gates for a 0.45 ns skew
       would find none.
     - moderate
     - Both arrivals are read with the derates cancelled, with the
       report's reconvergence credit, and the point where the two clock
       paths split is named. Only a later split point is a structural gain.
     - the final run's path report at slow with its reconvergence credit
     - closed in release 1.3's README: in run top-32 the worst setup
       path's clocks arrive 4.329 and 4.303 ns after the pin with the
       derates taken out, 0.026 ns apart; the paths split after the
       trunk's level-1 stage (``clk_trunk_1_8``, launch in region 2,
       capture in region 4), the credit is 0.214 ns, and the derates below
       the split cost 0.243 ns (run top-31: 0.017 ns apart, 0.213 ns
       credit, same split)
   * - W1
     - A fix judged by ``[frozen]`` with ``base_layers`` can add no cell,
       yet every reroute of our ECOs has needed antenna diodes or hold
       buffers (part-10: diodes on three nets in two rounds and 2 hold
       buffers; top-10 and top-11: 7 and 6 hold buffers), and the kit's
       cumulative antenna ratio of 200 lets about 240 um of narrow wire
       hang on an ``inv_1`` input. The first mix had neither, and 40
       groups with them would have added about 11,300 um2 to the
       partition, past the ``record`` check's 2% of cell area.
     - moderate
     - Each group holds two ``sg13g2_antennanp`` and an
       ``sg13g2_dlygate4sd3_1``, and each worked case names the diodes and
       delay cells it takes. The partition has 30 groups of 228.6 um2
       (6,858 um2, 1.25% of its cell area).
     - the spare check's counts, the partition's utilization and the
       clean run's ``record`` item
     - closed in release 1.4: every group of both levels holds two
       diodes and a delay cell (spare check, runs part-24 and top-36); the
       partition's spares take 6,858 um2, utilization 52.5%, and the
       ``record`` item passed at both levels (cell area +1.17% and +1.74%
       over release 1.3's)
   * - W2
     - Leaving out the whole band between the partitions and the deskew
       buffers (y = 1,451.5 to 1,667.0 um) would leave the deskew read
       registers under the middle of the west buffer (x = 1,140.5 to
       1,826.0 um, y = 1,653.2 um) about 350 um from any group.
     - moderate
     - Only the trunks' rows (y = 1,549 to 1,590 um), the read registers'
       rows under each buffer (y = 1,643 to 1,667 um) and the pin rows
       are left out; groups sit above and below the trunks. Metal2 and
       Metal3 in the band are judged at global route.
     - the spare check's reach at the top, global route of trial
       top-32-spare-a
     - closed in release 1.4: the farthest top register from a spare
       of any kind is 197.0 um (bound 210, run top-36); trial
       top-32-spare-a routed globally with no overflow and the same Metal2
       and Metal3 figures under the west deskew buffer as run top-32
   * - W3
     - The first sizing case made an error counter saturate, but the three
       counters in ``prml_registers`` already saturate, and they and the
       status word are on ``clk_sample`` in the register file, not in the
       fabric-clock slave.
     - moderate
     - The cases are read off the RTL: the counters cleared on read, a
       sticky status bit in the register file on ``clk_sample``, a
       partition's erasure flag held one sample longer, and for
       ``clk_fabric`` an error flag in ``prml_ahb_slave``.
     - the plan's worked cases against the spare check's counts
     - closed in release 1.4: each worked case fits one group, and the
       spare check found every kind in every group at both levels (runs
       part-24 and top-36)
   * - W4
     - Comparing the trunks' capacitance, insertion and skew with release
       1.3's final run would credit the rule with the spares' and the ECO
       readings' changes too.
     - moderate
     - One tree-step database (run top-32's) is routed with and without
       the rule and both are extracted.
     - trial top-32-ndr-b and run top-32's route stage
     - closed in release 1.4: trial top-32-ndr-b, run top-32's
       tree-step database routed with the rule against its own route
       stage (trunk capacitance 4,737 to 3,083 fF, ``clk_sample`` 0.219 ns
       earlier at slow)
