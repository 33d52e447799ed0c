run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
part-1,prml_part,place,-1.62,-234.70,-0.37,,,622488,4 channels (first RTL); stock design repair; wirelength-driven placement; overflow not measured
part-2,prml_part,place,-3.32,-234.98,-0.54,,,,4 channels (revised RTL); as part-1; SRAM grid found open by check_flow.tcl
part-3,prml_part,place,0.91,0.00,-0.58,0,,625429,4 channels; 1 ns / 0.15 pF design repair; timing-driven placement; setup repair
top-1,prml_top,place,-0.31,-6.36,-0.70,37871,,481623,16 tracks; strip 358 um; global route did not converge
part-4,prml_part,place,1.00,0.00,-0.59,0,,488487,3 channels; strip of 520 um in the partition's shape; test-mode nets repaired; core 909.60 x 1357.02 um; utilization 49.2%
top-2,prml_top,place,-0.54,-7.59,-0.65,,,,12 tracks; first database held the stale 4-channel partition LEF; 14-buffer rebuffer chain on the worst path
top-3,prml_top,detail place,,,,,,,failed: check_placement crashed (vector range check) with a fence around the deskew read registers
top-4,prml_top,place,0.84,0.00,-0.66,0,,388924,12 tracks; die 3804.48 x 1902.24 um; strip 515 um; read registers moved under the SRAM pins; no rebuffering
part-5,prml_part,global route,0.655,,0.10,63,,,clock tree built (319 hold buffers); global route stopped with 63 gcells of overflow at the upper survivor; layer adjustments 0.65 / 0.5 / 0.15; earlier machine
part-6,prml_part,detailed route,0.126,,,0,,,layer adjustments 0.5 / 0.4 / 0.1; slack after global route; stopped for the BIST abort RTL fix; earlier machine
part-7,prml_part,detailed route,,,,,,,died with the earlier machine
top-5,prml_top,global route,0.006,,-1.416,0,,,placed with early partition views; shift hold left at -1.416 ns after test-mode repair; earlier machine
top-6,prml_top,detailed route,,,,,,,died with the earlier machine
part-8,prml_part,GDS,-0.600,-8.632,0.000,0,504,549630,first whole sign-off run: setup missed at slow in func and bist (19 endpoints); TV1.a and TV1.b 252 each in the grid; structure (unread test_mode); figures from signoff
top-7,prml_top,detailed route,0.051,,-1.145,,,,routed partition views; test-mode hold left at -1.145 ns (port budgets counted from clk_scan; bare domain gate nets); stopped in detailed routing
part-9,prml_part,global route,,,,2,,,grid straps on the TopVia1 cut grid; global route stopped with 2 gcells of Metal2 overflow in the gaps beside the upper survivor (adjustment 0.5)
part-10,prml_part,GDS,0.043,0.000,0.052,0,0,548744,Metal2 adjustment 0.45; ECO on the routed database (setup -1.375 to +0.112 ns and hold -0.024 to +0.058 ns by its own extraction; 3 antenna nets repaired); sign-off OPEN with mutants the only open item; figures from signoff
top-8,prml_top,GDS,-0.095,-0.415,,0,,,routed partition views of part-8; domain gate nets buffered; test-mode hold +0.063 (shift) and +0.082 (capture) after repair; final with part-10's GDS; tie and chain head nets renamed in the final database; sign-off figures from run 2 in runs/prml_top_signoff.rst
top-9,prml_top,ECO,0.141,,0.053,,,,"ECO on top-8 by its own extraction (9 cells resized, 8 hold buffers, antenna net repaired); database lost when the session stopped on an edited script line"
part-10b,prml_part,sign-off,0.043,0.000,0.052,0,0,548744,second whole sign-off run on the part-10 layout after the bench gained a stuck-cell BIST run (own SRAM models): SIGNOFF PASS with 28 checks passed
top-10,prml_top,GDS,,,,0,0,,rebuilt from the floorplan with part-10 views; TopMetal2 12 um at 50.4 um; read registers at the pins; deskew clocks tapped from the registers' tree; clk_scan tree and fabric test delay; ECO setup -0.150 ns to above 0; sign-off stopped on buffer and net names that clash
top-11,prml_top,sign-off,0.139,0.000,0.137,0,,,as top-10 with the names apart and test_mode's net repaired; sign-off: slack clocks electrical gatesim lvs pass; ir 0.904% on VDD (at most 0.9); TM2.bR 4.04 um at a channel strap (own script); figures at func slow from signoff
top-12,prml_top,detailed route,,,,,,,channel strap moved to 5.1 um; stopped in detailed routing for the tap change
top-13,prml_top,sign-off,0.139,0.000,,0,,,channel strap at 5.1 um and 60 um taps; routed with no violations and no antenna violations; own TopMetal2 spacing passed; sign-off had passed 16 checks (slack 72 of 72 among them) when the machine stopped and the build folder was lost
part-11,prml_part,sign-off,0.043,0.000,0.052,0,0,548744,make and make signoff from an empty build folder on the scripts of top-13; figures equal part-10's; SIGNOFF PASS with 28 checks passed
top-14,prml_top,sign-off,0.139,0.000,0.016,0,,484443,make and make signoff from an empty build folder on the scripts of top-13 (ECO from -0.237 ns as top-11); every sign-off check passes but ir (only its stale top-8 pending row; 0.72% VDD) and drc (main decks and extra decks 1 2 3 5 clean; extra decks 0 and 4 unfinished after two hours); own checks pass but flat timing (hold -0.051 ns on three input ports at fast once it read the flow's Liberty; -0.212 ns setup before)
top-14b,prml_top,sign-off,0.139,0.000,0.016,0,0,484443,second whole sign-off run on the top-14 layout with the stale ir row gone and the kit's extra rules left out as at a release: SIGNOFF PASS with 30 checks passed
part-12,prml_part,sign-off,0.814,0.000,0.054,0,0,548059,core sized from part-11's growth (1.226) inside the locked die width: 909.12 x 1428.84 um core and 51.9% on the final layout; SIGNOFF PASS with 28 checks passed (run with --record)
top-15,prml_top,global route,,,,1152,,,442.20 um strip on the part-12 views; global routing did not converge (clock nets' non-default rules dropped one by one) and was stopped after 12 minutes; a study route with three extra iterations kept 195 gcells of Metal3 and 951 of Metal5 overflow under and over the west deskew buffer; with Metal3 derated 0.2 or 0.1 in place of 0.4 the same database routed with none
top-16,prml_top,sign-off,0.211,0.000,0.055,0,0,480616,Metal3 derated 0.2 in the top and sample input hold repaired 0.179 ns against the whole block's mean; global route with no overflow; sign-off failed clocks (five fmt_channel and fmt_valid registers 1.15 ns after the mean behind seven wire buffers) and gatesim (the scan run's new capture-frame BIST started from shifted state); 28 checks passed (run with --record)
top-17,prml_top,ECO,-0.377,-1.020,0.055,0,,,the late port registers' whole leaf fed from another net: the erasure flag registers on it lost their late clock and setup missed by 0.38 ns; the ECO's repair_timing crashed with signal 11
top-18,prml_top,sign-off,0.270,0.000,0.045,0,0,481083,only the five late port registers moved to an earlier net of their tree (0.106 ns after the mean at the tree step); ECO from +0.074 ns; SIGNOFF PASS with 31 checks passed; flat timing passes every session (hold +0.048 ns in func at fast); own IR at 1.25x 0.88% func and 1.11% shift on VDD
part-13,prml_part,sign-off,0.814,0.000,0.054,0,0,548059,make signoff from a clean checkout and an empty build folder (commit 85585f4); database and netlist identical to part-12; SIGNOFF PASS with 28 checks passed (lock not applicable there); release run on part-12: SIGNOFF PASS with 29
top-19,prml_top,sign-off,0.270,0.000,0.045,0,0,481083,make signoff from a clean checkout and an empty build folder (commit 85585f4); database and netlist identical to top-18; SIGNOFF PASS with 30 checks passed and every own script passing; release run on top-18: SIGNOFF PASS with 31
top-20,prml_top,clock tree,,,,,,,"retimed erasure select (91 flops), partition views from each corner's extraction; partition pins trimmed at slow alone: partition 1 took nine buffers and ended +0.107 ns at slow and -0.087 ns at fast; stopped at the tree step"
top-21,prml_top,detailed route,,,,,,,"partition pins trimmed for both corners with the sign-off's capacitance scale in the estimate (+0.016 to +0.067 ns slow, -0.030 to -0.068 ns fast); 94 top registers over 0.25 ns late at the tree step, leaves fed across deskew buffer 1 from up to 1,000 um; stopped in detailed routing"
top-22,prml_top,sign-off,0.105,0.000,-0.027,0,0,494783,"leaves fed from the nearest branch buffer (38 moved); ECO from -0.218 ns; SIGNOFF FAIL: gatesim (scan run, one-hot BIST handover stuck at zero), test-mode hold at hwdata[21] -0.027 ns, port skew 0.979 ns (formatter word gate behind nine wire buffers); partitions 0.04 to 0.14 ns after the top at slow on the extraction"
top-23,prml_top,detailed route,,,,,,,"-nofsm synthesis, test-mode input hold margin 0.15 ns, gates and wire-buffered leaves moved, partitions trimmed 0.09 ns early; 124 registers over 0.25 ns at the tree step, clkbuf_leaf_72 behind seven wire buffers; stopped in detailed routing"
top-24,prml_top,clock tree,,,,,,,"leaf behind wire buffers fed at the time of the tree buffer ahead of them; no leaf found a tree buffer within 300 um in time, same tree as top-23; stopped, its database is the clean run's top-26"
top-25,prml_top,clock tree,,,,,,,"trial: leaf search widened to 400 um and 0.2 ns: 51 moved, 162 registers over 0.25 ns (-0.39 to +0.53 ns); stopped, not kept"
part-14,prml_part,sign-off,0.814,0.000,0.054,0,0,548059,"partition of the clean run of the 1.1 candidate (commit 00d95b7 with three commits pulled in, see runs/prml_clock_trees.rst); SIGNOFF PASS with 29 checks passed, lock included"
top-26,prml_top,sign-off,0.098,0.000,-0.073,0,,499325,"clean run of the 1.1 candidate; ECO trimmed the partition pins to -0.013..+0.033 ns (slow) and -0.008..+0.017 ns (fast) on the extraction; SIGNOFF FAIL prml_top, 29 passed, failed slack (test-mode hold on the AHB response path, 10 endpoints) and electrical (one SRAM pin slew, 0.6035 ns against 0.5952); clocks passes (port skew 0.299 ns); gate-level scan runs pass; make signoff failed: signoff_prml_top flat clock_tree; chains 957 x 4, hold buffers 4.98%; own clock tree bounds missed at slow (skew 1.586 ns), flat timing fails test-mode hold"
top-26-eco-a,prml_top,eco,-0.413,,0.006,,,,"trial on top-26's pre-ECO database (commit 5a2e60d): test-mode hold passes with both corners loaded repaired a capture hold miss that one-corner timing does not show (u_ahb.u_acknowledge_sync.stage[0]/SCD) with a delay cell, and functional setup failed at the same pin; slew met by resizing"
top-26-eco-b,prml_top,eco,0.096,0.000,0.017,,,,"trial on top-26's pre-ECO database (commit e2d0e91): test-mode passes one corner a session; after extraction func setup +0.096, hold +0.061 (fast); capture and shift hold +0.029 (slow), +0.017 (fast); no slew violation"
part-15,prml_part,sign-off,0.814,0.000,0.054,0,0,548059,"partition of the clean run of release 1.1 (commit e2d0e91); database identical to part-14 and part-12; SIGNOFF PASS with 29 checks passed, lock included"
top-27,prml_top,sign-off,0.096,0.000,0.017,0,0,499619,"clean run of release 1.1 (commit e2d0e91); ECO: slew resize, partition pins trimmed, test-mode hold passes one corner a session; every timing and electrical item passes, and the top's verdict failed only on the two stale pending rows (slack, electrical), removed in 82c1353; flat timing passes every mode; own clock tree bounds missed at slow (skew 1.583 ns); chains 957 x 4, hold buffers 5.03%"
top-27-hold,prml_top,clock tree,,,,,,,"study after the release: top-27's placement through the tree step again; test-mode hold repair both corners a session 755 hold buffers (capture worst -1.079 ns), one corner a session 397 (capture worst -0.624 ns slow, -0.169 ns fast); not routed, flow unchanged"
top-27-drc,prml_top,extra DRC,,,,,0,,"the kit's extra DRC rules on top-27's GDS with patience 12 (signoff/prml_top.extra_rules.toml, --only drc): PASS, every deck finished, 7851 s; top-26's GDS: PASS, 6730 s"
top-27-cts-a,prml_top,clock tree,,,,,,,"trial of the release 1.2 clock structure on top-27's placement (tree step only, placement estimate): trunk, taps and partition trunks as planned, top delay of plain buffers; latest partition -0.160 ns (slow) and +0.016 ns (fast) from the top's mean, buffers scale 30% more than the trunk"
top-27-cts-b,prml_top,clock tree,,,,,,,"trial: top delay of trunk stages (partitions -0.099 / -0.096 ns before their trims); clock gates on the registers' taps left ungated registers 0.2 to 0.4 ns before gated ones, top registers -0.436 to +0.177 ns, 482 beyond 0.25 ns; bypass registers padded with buffers alone +0.104 / -0.091 ns"
top-27-cts-c,prml_top,clock tree,,,,,,,"trial: a gate tap beside each register tap and group balance after the tree (groups within 0.041 to 0.093 ns); the top delay loop took its fourth stage out and left the partitions late (+0.045 / +0.034 ns)"
top-27-cts-d,prml_top,clock tree,0.683,,0.095,0,,,"trial of commit 0b385d6: top registers -0.145 to +0.050 ns of their mean at slow (0 beyond 0.25 ns), partitions -0.063 to -0.075 ns (slow) and -0.058 to -0.072 ns (fast) from the top's, bypass within 0.043 ns, deskew clock pins 0.34 and 0.46 ns before their read registers; through the four test-mode hold sessions (894 hold buffers) and global routing on 7 threads: no overflow, setup +0.103 ns after the global-route repair"
part-16,prml_part,views,,,,,,,"partition of the clean run of commit 57d71e1; built to its views (arrival files at the last stage's transition, slow 0.088 ns, typical 0.058, fast 0.040); not signed off, since the run stopped at the top's ECO"
top-28,prml_top,eco,-0.109,,0.075,0,,,"clean run of commit 57d71e1: tree step as trial top-27-cts-d (top registers -0.145 to +0.050 ns at slow, partitions -0.21 / -0.11 ns, 704 test-mode hold buffers); ECO functional pass resized the partition branches to -0.019..-0.056 / -0.011..+0.008 ns; the shift pass stopped in detailed routing (DRT-0206) on trunk nets of the wide rule; shift setup -2.559 ns at slow inside clk_scan's registers; make signoff exit 2"
top-28-b,prml_top,sign-off,,,,0,,,"not a clean run: the top's flow of commit e559556 from run top-28's placement (part-16) to sign-off on 8 threads; routed and every ECO pass ran (shift setup +2.194 ns at slow); top sign-off: slack and clocks pass, electrical fails port_buffers (clk_sample meets the muxes bare), lvs stopped on the partition (its sign-off not beside the run), drc not ended; clock tree script: top skew 0.593 ns (farthest 0.438), all registers 0.695, partition spread 0.055 / 0.016, top from partitions 0.033 / 0.022, scan_top 0.689, capture domain bound 3.389 / 1.486 ns from placement buffers left on scan_part0/1's nets"
top-28-cts-a,prml_top,clock tree,,,,,,,"trial on run top-28's placement (tree step and four test-mode hold sessions): repair buffers under the gate taps' local trees taken off; top registers -0.136 to +0.128 ns of their mean at slow (was +0.316, the MBIST step registers); fabric registers +0.497 ns after the sample registers; domains' bypass means -0.32 to -0.29 ns from scan_top's in capture"
top-28-cts-b,prml_top,clock tree,,,,,,,"trial: as a, and scan_top's way to the fabric mux through its own buffer at the root; domains' bypass means -0.06 to -0.03 ns from scan_top's in capture; fabric +0.409 ns late before the fabric trim that was put in while it ran"
top-28-cts-c,prml_top,clock tree,,,,,,,"trial of commit b4bce09: as b, and the fabric delay trimmed again once legalized (4 of 16 buffers out); fabric -0.020 ns from the sample registers; 145 test-mode hold buffers in the four sessions"
part-17,prml_part,sign-off,0.814,,0.054,0,0,548059,"partition of the clean run of commit 38d07e3: SIGNOFF PASS (29 passed); database identical to part-15's"
top-29,prml_top,eco,-0.140,,0.054,0,,,"clean run of commit 38d07e3 (the fixes of cddf231), stopped by hand in the top's sign-off: func setup at slow -0.140 ns on the deskew horizon update after the ECO's pin swap read a gain; tree step as top-28's"
part-18,prml_part,sign-off,0.814,,0.054,0,0,548059,"partition of the clean run of commit b4bce09: SIGNOFF PASS (29 passed); database identical to part-17's"
top-30,prml_top,sign-off,-0.053,,0.054,0,0,487377,"clean run of commit b4bce09 on cores 8-14: sign-off failed slack (one path, func and bist slow, after an ECO pin swap) and record (cell area against 1.1's); clock tree script: clk_sample 0.346 ns over the top's registers, partitions 0.044/0.014 ns apart, top within 0.027/0.017 ns, capture 0.096/0.025 ns, scan_top 0.773 ns (missed); clock network 1,921 cells 16.50 mW; power 228.92 mW"
part-19,prml_part,sign-off,0.814,,0.054,0,0,548059,"partition of the clean run of commit c679490 (release 1.2): SIGNOFF PASS (29 passed); database identical to part-18's"
top-31,prml_top,sign-off,0.136,,0.054,0,0,487382,"clean run of commit c679490 (release 1.2, records commit c191e85 pulled in before the sign-off step): SIGNOFF PASS (31 passed); clock tree script: clk_sample 0.346 ns over the top's registers (farthest 0.191), all 0.453, partitions 0.044/0.014 ns apart, top within 0.027/0.017 ns, capture 0.096/0.025 ns, scan_top 0.774 ns (missed, listed); power 228.92 mW; clock network 1,921 cells 16.50 mW"
top-31-fab-a,prml_top,eco,,,,0,,,"trial: flow of commit 4796edc from run top-31's placement to the ECO and a new extraction (not signed off): fabric groups 0.520 ns apart before the balance, 0.022/0.012 ns after (12 buffers); the ECO's test clock trim -0.083 to -0.000 ns (four resizes); clock tree script on the ECO's extraction: clk_fabric 0.045/0.018 ns, scan_top 0.318/0.143 ns, fabric 0.029 ns from the other top registers in capture at slow, clk_sample 0.318 ns over the top's registers, partitions 0.041/0.018 ns apart, top within 0.026/0.028 ns; every ECO pass routed"
top-31-ndr-a,prml_top,eco,,,,0,0,,"trial on 4 threads: trunks on twice the spacing on Metal3 to Metal5 at the default width (default on Metal2) from run top-31's tree-step database; route stage and all five ECO passes routed, no single-point segment, 100 trunk nets on the rule; not signed off; found after the release 1.3 clean run had started, so not in that run"
part-20,prml_part,sign-off,0.814,,0.054,0,0,548059,"partition of the clean run of commit 66ad2bb (release 1.3): SIGNOFF PASS (29 passed); database identical to part-19's"
top-32,prml_top,sign-off,0.219,,0.042,0,0,487126,"clean run of commit 66ad2bb (release 1.3): SIGNOFF PASS (31 passed), every own script passed; clock tree script: clk_fabric 0.045/0.018 ns, scan_top 0.318/0.143 ns (farthest 0.170), fabric 0.029 ns from the other top registers in capture, clk_sample 0.318 ns over the top's registers (farthest 0.168), all 0.443, partitions 0.041/0.018 ns apart, top within 0.026/0.028 ns, capture 0.088/0.020 ns; power 228.95 mW; clock network 1,932 cells 16.53 mW; hold buffers 1.73%"
top-32-ndr-b,prml_top,route,,,,0,0,,"trial on 3 threads: run top-32's tree-step database routed again with the 100 trunk nets on prml_clock_trunk; route stage routed, one antenna violation left on a signal net; against run top-32's route stage on the extraction: trunk total 4,736.8 to 3,083.0 fF, coupling 2,772.6 to 32.0 fF (58.5% to 1.0%; the kit's rules give coupling only at minimum spacing), other clock nets within 0.3%; clock tree script flat func before the ECO: clk_sample insertion 4.115 to 3.896 ns at slow and 1.827 to 1.737 at fast, skew over the top's registers 0.318 to 0.337 ns, partitions 0.035 to 0.027 ns apart, clk_fabric unchanged; ECO and sign-off not run"
part-20-spare-a,prml_part,grt,0.028,0.00,-0.047,0,,557237,"trial on 4 threads from run part-20's floorplan: 32 spare groups, spare flops as tree sinks; two groups beside the lower survivor memory drew the register tree south (mean leaf wire 993 to 1,360 um); an early sign-off with the spare clocks tied low failed constrained (32 register clock pins with no clock)"
part-20-spare-b,prml_part,grt,0.445,0.00,0.100,0,,554657,"trial on 4 threads: groups kept above y = 152 um and off the pin rows, 30 groups; mean leaf wire 990 um; Metal2 49.89%, Metal3 32.64%; wns and hold from a placement estimate session (+0.877 / +0.100 ns)"
top-32-spare-a,prml_top,eco,,,0.024,0,,493869,"trial on 4 threads of commit c580ca0 from run top-32's floorplan with run part-20's views: 27 spare groups, trunks on their rule; global route Metal2 30.01%, Metal3 35.98%, no overflow, the band under the west deskew buffer unchanged; every ECO pass routed; clock tree script on the ECO's extraction: clk_sample 0.419 ns over the top's registers, a bypass register 0.270 ns from their mean (bound 0.25); not signed off"
part-20-spare-c,prml_part,sign-off,0.902,,0.040,0,0,554710,"trial of commit b498f0d at 8 threads on 4 cores: sign-off 28 passed, clocks failed (spare_01_01_dff_0/CLK 153.12 ps at typical, limit 150, a spare flop 322 um from its seventh-level driver); equiv, rtl, lvs, structure, record passed; power 48.894 mW"
top-32-extra,prml_top,drc,,,,,0,,"the kit's extra DRC rules on run top-32's GDS (release 1.3), six cores: PASS in 7,566 s, no marker in any deck; extra4 (LU.c, LU.c1) 7,109 s, extra0 5,382 s"
top-32-eco-a,prml_top,eco,,,0.053,,,,"trial on copies of run top-32's databases: the four test-mode passes each on an extraction of its own input database; capture at fast ended at +0.053 ns as read the sign-off's way (run top-32: the pass read +0.063, the sign-off +0.0416); not signed off"
top-32-eco-b,prml_top,eco,,,,,,,"trial on copies of run top-32's databases: the functional pass reads the partitions again on an extraction of its routed result, within 0.002 ns of the clock tree script's flat reading (part1 +0.010 / +0.026 ns against +0.011 / +0.026); not signed off"
part-21,prml_part,sign-off,0.830,,0.052,0,0,554575,"partition of the clean run of commit 5db3e56 (release 1.4): SIGNOFF PASS (29 passed), --release PASS; 30 spare groups (570 cells, 6,858 um2), spare check passed, farthest register 145.1 um; utilization 52.5%; power 48.78 mW"
top-33,prml_top,sign-off,0.245,,0.064,0,0,496391,"clean run of commit 5db3e56 (release 1.4, not signed off): SIGNOFF PASS (31 passed), --release PASS; every own script passed except the clock tree script: clk_sample 1.200 ns over the top's registers and scan_top 1.316 ns (two spare flops on the gate taps' nets), fabric 0.301 ns late in capture (the trunks' rule); 27 spare groups (513 cells), farthest register 190.8 um; 134 nets on the trunks' rule; power 229.84 mW; clock network 1,959 cells 16.88 mW; hold buffers 2.03%"
top-33-fix-a,prml_top,eco,,,,0,,,"trial on 4 threads: the spare attach to leaf nets of flops alone, from run top-33's placement with run part-21's views, through the ECO; clock tree script on the ECO's extraction: clk_sample 0.396 ns over the top's registers, earliest -0.137 ns, a bypass register +0.259 ns from the mean (bound 0.25), fabric about 0.28 ns late in capture (0.10); not signed off"
top-33-extra,prml_top,drc,,,,,0,,"the kit's extra DRC rules on run top-33's GDS (release 1.4), six cores, started as soon as the GDS existed: PASS in 6,443 s, no marker in any deck; extra4 (LU.c, LU.c1) 6,113 s, extra0 4,543 s"
top-33-nr,prml_top,eco,,,,0,0,,"trial on 4 threads of main's flow after release 1.4 (spare flops on leaf nets of flops alone, trunks on the default rule) from its tree step on run top-33's placement with run part-21's views, through routing and the five ECO passes; clock tree script on the ECO's extraction: clk_sample 0.561 ns over the top's registers (0.50), the latest +0.402 ns from the mean (0.25), bypass registers +0.130 to +0.402 ns; scan_top 0.262 ns; fabric 0.002 ns in capture; not signed off"
part-22,prml_part,sign-off,0.863,,0.056,0,0,554470,"partition of the clean run of commit 92cbf53, signed off in a folder of its own beside the run: SIGNOFF PASS (29 passed); power 48.76 mW; the run was stopped by hand in the top's hand-off views"
top-34,prml_top,eco,,,,0,,,"clean run of commit 92cbf53, stopped by hand at 22:03 after the top's flow: the ECO's flat reading before its first pass put the bypass registers +0.193 ns after the top's mean, the latest +0.316 ns (bound 0.25), and the pass did not trim them"
top-33-nr-b,prml_top,eco,,,,,,,"the ECO's functional pass with the bypass trim on trial top-33-nr's database, 4 threads: bypass registers +0.130 to +0.398 ns before, +0.001 to +0.049 ns after routing at slow (1 to 5 resizes each); not signed off"
top-34-b,prml_top,eco,,,,,,,"the ECO's functional pass with the bypass trim on a copy of run top-34's databases, 3 threads: bypass registers +0.074 to +0.312 ns before, -0.004 to +0.032 ns after routing at slow (1 to 3 resizes each); not signed off"
part-23,prml_part,sign-off,0.863,,0.056,0,0,554470,"partition of the clean run of commit 8fb358a, signed off in a folder of its own beside the run: SIGNOFF PASS (29 passed), the same figures as run part-22; power 48.76 mW. The machine was shut down while the run's own checks ran, and its build folder and logs were lost; figures as read from the log before that"
top-35,prml_top,sign-off,,,,,,,"clean run of commit 8fb358a: the ECO's bypass trim took the bypass registers from +0.074 to +0.312 ns to -0.004 to +0.032 ns from the top's mean at slow after routing; make signoff printed SIGNOFF PASS prml_top (31 passed); the machine was shut down while the own checks ran (shift, BIST, four-state and flat timing had passed; the clock tree script's result was not seen), and the build folder and logs were lost"
part-24,prml_part,sign-off,0.863,,0.056,0,0,554472,"partition of the clean run of commit 6b82a6b (release 1.4, signed off): SIGNOFF PASS (29 passed), --release PASS; 30 spare groups (570 cells); power 48.76 mW; utilization 52.5%"
top-36,prml_top,sign-off,0.094,,0.050,0,0,495592,"clean run of commit 6b82a6b (release 1.4, signed off): SIGNOFF PASS (31 passed), --release PASS; every own script passed and rejected its bad input; every clock bound met (clk_sample 0.262 ns over the top's registers, farthest 0.145 ns, all 0.444 ns; scan_top 0.262 ns; fabric 0.000 ns in capture); the ECO's bypass trim took the bypass registers from +0.074 to +0.312 ns to -0.004 to +0.032 ns after routing; worst setup fmt_ready into the output word's clock gate; 27 spare groups (513 cells); power 230.03 mW; clock network 1,975 cells 17.16 mW; flat timing setup +0.100, hold +0.050 ns"
top-36-extra,prml_top,drc,,,,,,,"the kit's extra DRC rules on run top-36's GDS (release 1.4), cores 9 to 14, started at 03:02 as soon as the GDS existed: not finished when the release commit was made (06:00); extra1 (9,026 s), extra2 (7,511 s) and the well tables (1,690 s) ended with no marker; extra0 and extra4 still running, extra3 and extra5 not started; open"
part-25,prml_part,sign-off,0.863,,0.056,0,0,554472,"partition of the clean run of commit 2d08c6a (deskew drain): RTL and flow of release 1.4, same figures as run part-24; SIGNOFF PASS (29 passed); power 48.76 mW"
top-37,prml_top,sign-off,0.167,,0.060,0,0,538438,"clean run of commit 2d08c6a: the deskew read overlaps slots and the output FIFO holds two slots (switch run 256 words in the 256 cycles after its stall, was 156); SIGNOFF FAIL on gatesim alone, the locked bench's scan run on the final netlist, which searches chains of at most 1,000 top flops while the top's hold 1,065 and 1,064 (4,257 scan flops, was 3,828); listed in signoff/pending (OPEN); worst setup haddr[14] into u_ahb.hresp; every clock bound met (clk_sample 0.332 ns over the top's registers, farthest 0.215 ns, all 0.467 ns); flat timing setup +0.167, hold +0.056 ns; power 230.5 mW; not signed off"
top-37-extra,prml_top,drc,,,,,,,"the kit's extra DRC rules on run top-37's GDS, cores 11 to 14, started at 23:03 as soon as the GDS existed: extra2 ended with no marker after 6,098 s; the other decks still running when the records were committed; open"
top-37-gatesim,prml_top,gatesim,,,,,,,"gatesim alone with the locked bench that searches chains of up to 2,000 top flops, on run top-37's databases (checkout of commit c7fcb0d, cores 8 to 11): 22 of 22 items passed, the scan run included"
part-26,prml_part,sign-off,0.863,,0.056,0,0,554472,"release 1.5: clean run of commit c7fcb0d; final database byte for byte run part-25's; SIGNOFF PASS (29 passed); signoff run --release PASS"
top-38,prml_top,sign-off,0.167,,0.060,0,0,538438,"release 1.5: clean run of commit c7fcb0d with the locked bench's scan run searching chains of up to 2,000 top flops; final database and netlist byte for byte run top-37's, GDS the same but for record dates; SIGNOFF PASS (31 passed, gatesim 22 of 22); signoff run --release PASS; every own script passed and rejected its bad input; every clock bound met; signed off"
top-38-extra,prml_top,drc,,,,,,,"the kit's extra DRC rules on run top-37's GDS (run top-38's but for record dates), cores 12 to 14, from 03:07: extra1 (7,313 s) and extra2 (6,560 s) ended with no marker; extra0, extra3 and extra4 still running at the release commit, extra5 not started; open"
part-27,prml_part,sign-off,0.902,,0.064,0,0,556270,"commit f5c2367 in stages from an empty build folder: 293 diodes beside the SRAMs' inputs that no tie cell drives, before global routing; SIGNOFF PASS (29 passed); strict antenna deck on its GDS: no marker"
top-39,prml_top,final,,,,0,,,"commit f5c2367 on run part-27: 912 diodes before global routing (564 block inputs, 348 gates on partition outputs), 404 constant inputs left to tie cells placed up to 329 um from their pins; strict antenna deck on its GDS: no marker (18 min); not signed off, superseded by top-40"
part-28,prml_part,sign-off,0.762,,0.061,0,0,559026,"commit ddbe563, from part-27's tree database: 770 diodes, one beside every SRAM input; utilization 52.9%; SIGNOFF PASS (29 passed); strict antenna deck on its GDS alone: one net, input port tbl_wdata[1] at 202 from Metal3 up, listed in signoff/pending"
top-40,prml_top,sign-off,0.506,,0.055,0,0,541241,"commit ddbe563 on run part-28: 1,316 diodes before global routing (968 block inputs, every SRAM input included, 348 gates on partition outputs); SIGNOFF PASS (31 passed) after runs/signoff.csv was recorded again from it; every own script passed and rejected its bad input but the strict antenna check on the partition's GDS alone (one net at 202, listed); strict antenna deck on the top's GDS: no marker; not a clean make signoff"
part-29,prml_part,sign-off,0.726,,0.065,0,0,559467,"clean make signoff of c6223c6 from a clean checkout and an empty build folder, 07:05 to 10:43: 856 diodes (770 at SRAM inputs, 86 at gates of input ports); utilization 52.93%; SIGNOFF PASS (29 passed); signoff run --release PASS; strict antenna deck on its GDS: no marker"
top-41,prml_top,sign-off,0.238,,0.051,0,0,540913,"the same clean run, on run part-29: 1,528 diodes (968 block inputs, 397 gates on partition outputs, 163 gates of input ports); SIGNOFF FAIL on record alone (setup +0.238 ns against the recorded +0.506, excepted endpoints 9,804 against 9,798), runs/signoff.csv then recorded from it, after which signoff run --release on its databases at f78774d gave SIGNOFF PASS (31 passed); strict antenna deck: no marker; every own script passed and rejected its bad input but the view check (clk_fabric's slow transition 0.007 ns off, listed); the kit's extra DRC rules on its GDS: no marker"
