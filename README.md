# Dandelion-PRML

Dandelion-PRML is the PRML read detector of a linear tape drive controller,
in IHP SG13G2 at a 115 MHz sample clock. Each track has an 8-state Viterbi
channel against an adaptive 4-tap target that follows the servo bin, with
erasure flags for dropouts, deskew and output packing to the formatter, and
an AHB-Lite slave for tables, settings and error counters. It is built as
four copies of the hardened partition `prml_part` (three channels, a target
table and two survivor memories each) under the top `prml_top` (deskew
buffers, links, AHB, memory BIST and staggered scan clocking): 12 tracks,
14 SRAMs.

![routed die of release 1.1, run top-27: four partitions in a row under the top strip, fourteen SRAMs, TopMetal2 straps, and the top's clock tree in red as flight lines between its buffers, gates, muxes and block pins](runs/prml_top_die.png)

The picture is drawn from the final GDS and database of run top-27 by
`scripts/die_picture.py` and `scripts/clock_segments.tcl`
(`make runs/prml_top_die.png`). Register clock pins are left out of the
clock tree. `runs/prml_part_die.png` shows the partition's routed layout
with its clock tree in the same way (run part-15's database, identical to
run part-12's). The other pictures in `runs/` are of earlier runs.

## RTL freeze and outline

The RTL is frozen at commit `77812d9`. Later RTL changes need a reason from
a report, a review or a failing test. One has been made since, for release
1.1: the erasure flags of the deskew read select a track's intervals in one
stage and compare them in the next, because the path report showed 7.15 ns
of logic in that stage (`runs/prml_clock_trees.rst`). The latency is
unchanged and the benches pass unchanged. The die outline is locked at
3,802.56 x 1,901.28 um (7.23 mm2). At 52% partition utilization on the
final layout the floorplan gives partitions of 930.24 x 1,443.96 um under a
strip of 442.20 um, with channels of 20 um.

## Releases

Release 1.0 is commit `0ef3c96`, signed off at both levels. It remains the
signed-off release.

Release 1.2 is not made yet. Since release 1.1, `main`'s flow builds a new
clock structure for the top (the Dandelion-PRML plan, "Clock trees"): the
five sample clock muxes and the five scan domain gates at the root beside
the `clk_sample` pin, a binary trunk of `sg13g2_buf_16` stages along the
strip with a register tap and a gate tap in each of eight regions, local
trees built by the tree builder on the tap nets alone, partition trunks
beside the top's that end in a named last stage before each `clk` pin, and
balance after the tree; the test-mode hold step runs one corner a
session. The clean run of commit `b4bce09` (runs part-18 and top-30)
met every bound of the plan but one with the clock tree script
(`clk_sample` skew over the top's registers 0.346 ns at slow against
1.583 ns in 1.1, farthest register 0.191 ns, whole block 0.453 ns,
partitions 0.044 / 0.014 ns apart and the top within 0.027 / 0.017 ns,
capture 0.096 / 0.025 ns); `scan_top`'s skew stayed at 0.773 ns (bound
0.50), set by the fabric tree's ungated registers. Its partition passed
the sign-off; its top failed on one setup path at slow (-0.053 ns, after
an ECO pin swap whose gain the routed layout did not keep) and on the
recorded cell area. The ECO now repairs setup by sizing alone (commit
`c679490`, replayed on run top-30's database: +0.138 ns), and the clean
run of that commit is the release candidate. Until it passes, the figures
and the hand-off views described below are release 1.1's, built by
commit `e2d0e91`'s flow. The runs are in `runs/prml_clock_structure.rst`.

Release 1.1 is the commit whose message begins "Release 1.1". It rebuilds
the top's clock trees to the plan in the Dandelion-PRML plan, section
"Clock trees", writes the timing views from each corner's extraction, and
repairs the last hold misses of the test modes in the ECO. It was built by
one `make signoff` of commit `e2d0e91` from a clean checkout and an empty
build folder, with the locked targets beside it (runs part-15 and top-27,
2 h 55 min). Between that commit and the release commit only
`signoff/pending`, the documents, the run records, `runs/signoff.csv` and
the picture rule and script changed; no input of the flow, the RTL, the
constraints or our checks. No second clean run of the release commit
itself was made. **Release 1.1 is not signed off**: the sign-off command passes
both levels, but our clock tree script misses the skew bounds of the plan
(listed in `signoff/pending`, see "State"), and a release with a listed
miss is not signed off (design review, row T5). The clean run ended:

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL prml_top (not signed off): 29 passed; failed: slack, electrical; ...
    make signoff: failed: signoff_prml_top clock_tree

The top's two failed checks failed only on their pending rows ("nothing
fails under the pending row ...: remove the row"): every timing, slew and
capacitance item passed. The rows were removed in commit `82c1353`, and
`signoff run --release` of that commit on the clean run's two databases
gave:

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

(the release bars, lock included; the top's extra DRC rules are left out
by the command's release setting above 10,000 cells, see "State").

Every other own script of the clean run passed and rejected its bad input:
the staggered shift, memory BIST and four-state simulations on the final
netlists, flat timing in every mode at slow and fast, the view check, IR
at 1.25 times (both levels, func and shift), TopMetal2 spacing and the
layout checks. The record of the release's runs is
`runs/prml_clock_trees.rst`; its clock figures are in `runs/clock_tree.rst`
and `doc/integration.rst`.

| figure (slow corner unless stated) | release 1.0 (top-18, top-19) | release 1.1 (top-27) |
|---|---|---|
| `clk_sample` skew over the top's registers, slow / fast | 1.693 / 0.663 ns | 1.583 / 0.638 ns |
| `clk_sample` skew over the whole block | 1.836 ns | 1.583 ns |
| partition register means, spread slow / fast | 0.339 / 0.126 ns | 0.121 / 0.059 ns |
| top's register mean from the farthest partition's, slow / fast | 0.529 / 0.177 ns | 0.076 / 0.031 ns |
| `scan_top` skew over the top's registers | 1.274 ns | 1.583 ns |
| `clk_sample` insertion, top's register mean, slow / fast | 4.059 / 1.761 ns | 4.038 / 1.776 ns |
| port skew at the port registers (sign-off `clocks`) | 0.238 ns | 0.141 ns |
| top's clock network: cells, power (typical, workload) | 1,661 cells, 13.92 mW | 1,744 cells, 15.30 mW |
| `power_mw`, partition / top with partitions (sign-off, workload) | 48.69 mW / not recorded | 48.69 / 227.90 mW |
| top IR at 1.25x, shift VDD / func VDD (share 1.125%) | 1.105% / 0.881% | 0.862% / 0.929% |
| top setup, func and bist | +0.270 ns | +0.096 ns |
| top hold, worst mode | +0.045 ns (capture and shift, fast) | +0.017 ns (capture and shift, fast) |
| flat timing, every mode | setup +0.270, hold +0.045 ns | setup +0.096, hold +0.017 ns |
| hold buffers, top | 3.82% of cell area | 5.03% of cell area |

Clock figures are from `scripts/clock_tree.sh` on the sign-off netlists and
extraction, the top read flat with its partitions. The 1.1 setup margin is
smaller because the top reaches its ECO at -0.193 ns, and the ECO repairs
to a margin of 0.1 ns. Its worst path runs from
`u_deskew.write[0].u_arbiter.word_track[1]` to
`u_deskew.write[0].update_horizon[4]` in the deskew write side. The 1.1
hold margin is the ECO's test-mode passes' margin of 0.05 ns less what
the routing gave back; its worst path is the AHB response path from
`u_registers.response_data` to `u_ahb.hrdata` in capture and shift, where
`scan_top` reaches the AHB registers through the fabric tree. Release
1.0's top power with its partitions was not recorded (its record holds
the top alone, 31.16 mW).

## Targets and results

This table is release 1.1's, from runs part-15 and top-27, the clean
`make signoff` of commit `e2d0e91`. Release 1.0's table is in this file
at commit `0ef3c96`. Runs are listed in `runs/runs.csv` and described in
`runs/*.rst`. Sign-off figures are from `signoff run` on the final GDS,
with extracted parasitics, at the slow and fast corners in func, bist,
capture and shift. The SRAMs have the kit's Liberty views at all three
corners.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 12 bits per cycle at 3 channels a partition (goal `bench_bits_per_cycle` >= 12) | 12.0 bits per cycle, 12 tracks | top bench workload |
| partition setup and hold, every mode, slow and fast | slack >= 0 | setup +0.814 ns, hold +0.054 ns (worst of all modes and corners) | part-15 |
| top setup and hold, every mode, slow and fast | slack >= 0 | setup +0.096 ns (func and bist, slow), hold +0.017 ns (capture and shift, fast) | top-27 |
| flat timing of both levels together, every mode and corner | slack >= 0 | setup +0.096 ns, hold +0.017 ns (capture and shift, fast); func hold +0.058 ns at fast | part-15, top-27 |
| partition utilization | 52% (our band 51% to 53%) | 51.9% (548,059 um2 of cells in 1,056,965 um2 of core less macros) | part-15 |
| die | 2:1 outline within the locked 7,230,000 um2, channels at most 30 um | 3,802.56 x 1,901.28 um, 7,229,731 um2, channels 20 um | top-27 |
| static IR drop, `signoff ir` at 1x | within each level's share | partition 0.15%, top 0.74% | part-15, top-27 |
| static IR drop at 1.25x, functional and shift | under 2% in all, 0.75% partition and 1.125% top | partition 0.12% and 0.19% (func), 0.24% and 0.18% (shift); top 0.93% and 0.88% (func), 0.86% and 0.83% (shift), VDD and VSS | part-15, top-27 |
| hold buffers | under 10% of cell area | partition 0.88%, top 5.03% of cell area | part-15, top-27 |
| chains | four per level, balanced to one flop | partition 952, 952, 951, 951; top 957, 957, 957, 957 | part-15, top-27 |
| staggered shift, BIST and four-state check on the final netlists | pass | all three pass | part-15, top-27 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | no violation | top-27 |
| DRC, LVS, antennas | clean | clean at both levels; the kit's extra rules on the top: clean on run top-27's GDS (every deck finished, 7,851 s, after the release commit) | part-15, top-27 |
| clock skew over the top's registers (the plan, section "Clock trees") | at most 0.50 ns at slow, partition means within 0.10 ns, top mean within 0.05 ns of each | 1.583 ns; 0.121 ns; 0.076 ns at slow (fast: 0.059 and 0.031 ns): **missed, listed** | top-27 |
| benches | every run passes | partition 15 of 15 and top 16 of 16 bench items | `signoff run` |
| coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.8% | `signoff run` |
| mutants | 26 of 30 and 14 of 20 caught | partition 26 of 30 and 20 of 20, top 27 of 30 and 18 of 20; the survivors are argued in `runs/mutants.rst` | `signoff run` |

## State

Release 1.1 is made and is not signed off; release 1.0 remains the
signed-off release. Release 1.2 is in progress (see "Releases"): its flow
is on `main`, and its clean run is the next step. What stands in
`signoff/pending` (release 1.1's figures):

- Our clock tree script misses its bounds at the slow corner:
  `clk_sample` skew over the top's registers 1.583 ns (bound 0.50 ns),
  the farthest register 1.244 ns from the mean (0.25 ns), the whole
  block 1.583 ns (0.90 ns), the partitions' register means 0.121 ns apart
  (0.10 ns) and the top's mean 0.076 ns from partition 0's (0.05 ns);
  `scan_top` 1.583 ns (0.50 ns). The fast corner meets both partition
  bounds. The late registers sit east of deskew buffer 1, on leaves that
  the tree builder feeds across the buffer through wire buffers. Four
  attempts at the tree step are in `runs/prml_clock_trees.rst`; the next
  is to build those leaves as sink groups of their own, with their own
  trunk, before the tree builder runs.

Closed in release 1.1, each by the clean run: the test-mode hold misses
of the candidate (run top-26), by ECO passes in each test mode that load
one corner a session; the SRAM pin's slew, by resizing its driver in the
ECO; flat timing in every mode; the partitions' register means within
0.06 ns of each other and within 0.031 ns of the top's at fast; the
timing views written from each corner's extraction, with the view check
passing; and the erasure path fixed at its cause.

Other open points:

- The tree step's test-mode hold repair (`flow/test_hold.tcl`) loaded
  both corners in one session in release 1.1; on `main` it runs one
  session for each mode and corner. With the new clock structure its four
  sessions inserted 704 hold buffers in run top-28 (release 1.1's tree,
  study top-27-hold: 755 with both corners, 397 one corner a session), most
  of them in capture at slow on the domain gates' enables and the AHB
  registers; the top's hold buffer share on the routed layout is not yet
  measured.
- The new structure's open points, from the trials and run top-28
  (`runs/prml_clock_structure.rst`): the partitions' register means are
  read at the tree step from the pin plus the view's arrival file, not
  from the partitions' own registers, and the ECO corrects that estimate
  once, from the clock tree script's flat reading before its changes; the
  trunks carry no wider routing rule; in capture at slow the test clocks'
  balance leaves the AHB registers about 0.5 ns after the sample registers
  (0.15 ns at fast), where shift at slow is balanced to 0.02 ns.
- The top's sign-off leaves out the kit's extra DRC rules, as the
  command's release run does above 10,000 cells. Run on their own with the
  configuration's patience raised (`signoff/prml_top.extra_rules.toml`,
  `--only drc`), they passed on run top-27's GDS, the release's, with
  every deck finished, in 7,851 s (finished after the release commit),
  and on run top-26's in 6,730 s; on release 1.0's GDS decks 0, 1 and 4
  had not finished after 2 hours 12 minutes (`runs/prml_clock_trees.rst`).
- Neither level turns on the kit's density rules, and the block carries no
  metal fill, which is left to the chip.
- Known weaknesses of our own checks: the flat script sees only the
  endpoints that `check_setup` lists, so a false path set directly on an
  endpoint, or a cut D input on a partition output net, can go unseen
  (`scripts/flat_unconstrained.tsv`). The view check bounds a view's setup
  arcs only without derates, since a view's setup arc carries no derate on
  the paths behind it. The mutants left alive at both levels are argued
  equivalent or unobservable at the ports in `runs/mutants.rst`, not
  killed.

An ECO stage (`flow/eco.tcl`) repairs the last setup, hold, slew and
antenna misses on the routed database of each level, trims the
partitions' clock branches on the top's (on `main`: by resizing the
stages ahead of each named last stage, against the clock tree script's
flat reading of the extraction), and repairs the top's hold once more in
each test mode, one corner a session.

The hand-off views are built by `make` into `build/handoff` (listing in
`build/handoff/MANIFEST`), and the integration notes are in
`doc/integration.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/part`, `rtl/top`, `rtl/lib` | partition, top, wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `tb/` | self-checking benches of both levels, and the netlist benches in `tb/netlist` |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `sdc/` | constraints of both levels, all four modes |
| `flow/` | flow configuration and the Tcl stages: synthesis, scan, floorplan, grid, placement, clock tree, test-mode hold, routing, ECO, views |
| `scripts/` | the project's own checks and report scripts |
| `formal/` | proof of the scan enable's capture-mode multicycle |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan (specification, floorplan, clocking), interface, design review, integration notes |
| `runs/` | runs table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off of both
levels; only its SIGNOFF PASS counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
OpenSTA, KLayout with its Python module (`$PYTHON_EXE`), sby, Python 3 and
the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the reference model's own checks, the proof of the scan enable,
the partition flow through global placement with its constraint, macro,
supply, floorplan and scan checks, and `signoff run --early` at both
levels.

| command | builds |
|---|---|
| `make` | both levels to GDS and the hand-off views in `build/handoff`: per level the GDS, LEF, database with its SDC, Liberty at three corners, SPEF at each extraction corner, netlist, a plain SDC per mode, pin order, chain description, and a MANIFEST with sizes and checksums |
| `make signoff` | all of `make`, then `signoff run` at both levels and the project's own checks; fails where any fails |
| `make place`, `make reports` | both levels to placement, and the placed reports and pictures |
| `make proof` | the scan enable proof, and its failure on a changed copy |
| `make runs/prml_top_die.png` | the picture above, from the final GDS |
| `signoff run signoff/prml_part.toml --release` (and `prml_top`) | the command's release bars on the built layout |
