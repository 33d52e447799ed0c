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

![routed die of the release 1.1 candidate, run top-26: four partitions in a row under the top strip, fourteen SRAMs, TopMetal2 straps, and the top's clock tree in red as flight lines between its buffers, gates, muxes and block pins](runs/prml_top_die.png)

The picture is drawn from the final GDS and database of run top-26 by
`scripts/die_picture.py` and `scripts/clock_segments.tcl`
(`make runs/prml_top_die.png`). Register clock pins are left out of the
clock tree. The other pictures in `runs/` are of earlier runs.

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

Release 1.0 is commit `0ef3c96`, signed off at both levels. It is the
signed-off release. The targets table below is its clean run's.

Release 1.1 rebuilds the top's clock trees to the plan in the
Dandelion-PRML plan, section "Clock trees", and writes the timing views
from each corner's extraction. It is not made. Its candidate, commit
`79e8aa2`, was built by one `make signoff` from a clean checkout with the
locked targets beside it (runs part-14 and top-26). It ended with
`SIGNOFF PASS prml_part: 29 passed` and `SIGNOFF FAIL prml_top (not signed
off): 29 passed; failed: slack, electrical`, and two of our own scripts
miss their bounds, all listed in `signoff/pending` and under "State". The record of its runs is
`runs/prml_clock_trees.rst`.

| figure (slow corner unless stated) | release 1.0 (top-18, top-19) | 1.1 candidate (top-26) |
|---|---|---|
| `clk_sample` skew over the top's registers, slow / fast | 1.693 / 0.663 ns | 1.586 / 0.640 ns |
| `clk_sample` skew over the whole block | 1.836 ns | 1.586 ns |
| partition register means, spread slow / fast | 0.339 / 0.126 ns | 0.121 / 0.059 ns |
| top's register mean from the farthest partition's, slow / fast | 0.529 / 0.177 ns | 0.075 / 0.032 ns |
| `scan_top` skew over the top's registers | 1.274 ns | 1.586 ns |
| `clk_sample` insertion, top's register mean, slow / fast | 4.059 / 1.761 ns | 4.039 / 1.777 ns |
| port skew at the port registers (sign-off) | 0.238 ns | 0.299 ns |
| top's clock network: cells, power (typical, workload) | 1,661 cells, 13.92 mW | 1,744 cells, 15.30 mW |
| top's own power (sign-off, typical, workload) | 31.16 mW | 33.14 mW |
| top IR at 1.25x, shift VDD / func VDD (share 1.125%) | 1.105% / 0.881% | 0.862% / 0.929% |
| top setup, func and bist | +0.270 ns | +0.098 ns |
| top hold, worst mode | +0.045 ns (capture and shift, fast) | -0.073 ns (capture and shift, slow); func and bist +0.062 ns (fast) |
| flat timing, func and bist | setup +0.270, hold +0.048 ns | setup +0.098, hold +0.058 ns |

Clock figures are from `scripts/clock_tree.sh` on the sign-off netlists and
extraction, the top read flat with its partitions. The 1.1 setup margin is
smaller because run top-26 reached the ECO at -0.193 ns, and the ECO
repairs to a margin of 0.1 ns. Its worst path runs from
`u_deskew.write[0].u_arbiter.word_track[1]` to
`u_deskew.write[0].update_horizon[4]` in the deskew write side, as in run
top-22, whose ECO started at -0.218 ns on the same kind of path.

## Targets and results

This table is release 1.0's. Figures are from runs part-13 and top-19, one `make signoff` of commit
`85585f4` from a clean checkout and an empty build folder. Their final
databases and netlists are identical to those of runs part-12 and top-18,
byte for byte. Runs are listed in `runs/runs.csv` and described in
`runs/*.rst` (this closure in `runs/prml_closure.rst`). Sign-off figures are
from `signoff run` on the final GDS, with extracted parasitics, at the slow
and fast corners in func, bist, capture and shift. The SRAMs have the kit's
Liberty views at all three corners.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 12 bits per cycle at 3 channels a partition (goal `bench_bits_per_cycle` >= 12) | 12.0 bits per cycle, 12 tracks | top bench workload |
| partition setup and hold, every mode, slow and fast | slack >= 0 | setup +0.814 ns, hold +0.054 ns (worst of all modes and corners) | part-13 |
| top setup and hold, every mode, slow and fast | slack >= 0 | setup +0.270 ns (func and bist, slow), hold +0.045 ns (capture and shift, fast) | top-19 |
| flat timing of both levels together, every mode and corner | slack >= 0 | setup +0.270 ns, hold +0.045 ns; sample inputs +0.048 ns at fast | part-13, top-19 |
| partition utilization | 52% (our band 51% to 53%) | 51.9% (548,059 um2 of cells in 1,056,965 um2 of core less macros) | part-13 |
| die | 2:1 outline within the locked 7,230,000 um2, channels at most 30 um | 3,802.56 x 1,901.28 um, 7,229,731 um2, channels 20 um | top-19 |
| static IR drop, `signoff ir` at 1x | within each level's share | partition 0.15%, top 0.70% | part-13, top-19 |
| static IR drop at 1.25x, functional and shift | under 2% in all, 0.75% partition and 1.125% top | partition 0.12% and 0.19% (func), 0.24% and 0.18% (shift); top 0.88% and 0.87% (func), 1.11% and 0.97% (shift), VDD and VSS | part-13, top-19 |
| hold buffers | under 10% of cell area | partition 0.88%, top 3.82% of cell area | part-13, top-19 |
| chains | four per level, balanced to one flop | partition 952, 952, 951, 951; top 937, 936, 936, 936 | part-13, top-19 |
| staggered shift, BIST and four-state check on the final netlists | pass | all three pass | part-13, top-19 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | no violation | top-19 |
| DRC, LVS, antennas | clean | clean at both levels (the top without the kit's extra rules, see State) | part-13, top-19 |
| benches | every run passes | partition 12 of 12, top 11 of 11 runs | `signoff run` |
| coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.8% | `signoff run` |
| mutants | 26 of 30 and 14 of 20 caught | partition 26 of 30 and 20 of 20, top 27 of 30 and 18 of 20; the survivors are argued in `runs/mutants.rst` | `signoff run` |

## State

Release 1.0 is the signed-off release. Its clean `make signoff` (runs
part-13 and top-19) ended with SIGNOFF PASS at both levels and every own
script passing, and `signoff run --release` gave SIGNOFF PASS at both
levels. Its checks are described in the integration notes
(`doc/integration.rst`), whose figures are release 1.0's.

Release 1.1 is not made, and main is not signed off. These items of its
candidate (runs part-14 and top-26) stand in `signoff/pending`:

- The top's sign-off fails test-mode hold, -0.073 ns at slow and -0.025 ns
  at fast, on ten endpoints from `u_registers.response_data` to
  `u_ahb.hrdata`. In test mode both ends take `scan_top`, the AHB
  registers through 22 delay buffers and the fabric tree, and the routed
  skew between the two trees is more than the test-mode hold repair at the
  tree step allowed for. The ECO repairs hold under the functional
  constraints only.
- The top's sign-off fails one slew, 0.6035 ns at the deskew buffer's
  `B_BIST_MEN` pin at slow, against the SRAM's 0.5952 ns.
- Our clock tree script misses its bounds at the slow corner: `clk_sample`
  skew over the top's registers 1.586 ns (bound 0.50 ns), the farthest
  register 1.246 ns from the mean (0.25 ns), the partitions' register
  means 0.121 ns apart (0.10 ns) and the top's mean 0.075 ns from partition
  0's (0.05 ns). The fast corner meets both partition bounds. The late
  registers sit east of deskew buffer 1, on leaves that the tree builder
  feeds across the buffer through wire buffers. Four attempts at the tree
  step are in `runs/prml_clock_trees.rst`.
- Flat timing fails test-mode hold on the same AHB path. Func and bist
  pass (setup +0.098 ns, hold +0.058 ns at fast).

Since the candidate, main's ECO repairs hold once more under the capture
and the shift constraints. Tried on a copy of run top-26's ECO database,
it left capture hold at +0.006 ns and shift at +0.017 ns after extraction,
where the sign-off read -0.073 ns. No clean run has built it yet. Design
repair in the ECO, tried for the slew, buffered the violation but left a
net unrouted, and was taken out again.

What release 1.1 did reach, in the same runs: the staggered shift, memory
BIST and four-state simulations pass on the final netlists; the
partitions' register means meet the top's within 0.05 ns at the fast
corner, corrected on the routed layout by the ECO; no port register lies
over 0.5 ns from its mean (port skew 0.299 ns, sign-off `clocks` passes);
the gate-level scan run passes, with synthesis keeping the RTL's state
encodings; and the timing views are written from each corner's
extraction, with the view check script (`scripts/view_check.sh`)
passing.

Other open points:

- The top's sign-off leaves out the kit's extra DRC rules, as the
  command's release run does above 10,000 cells. A run of them with the
  configuration's patience raised (`signoff/prml_top.extra_rules.toml`)
  on release 1.0's GDS finished deck 2 in 77 minutes with no marker;
  decks 0, 1 and 4 had not finished after 2 hours 12 minutes and were
  stopped. See `runs/prml_clock_trees.rst` for the run on the 1.1
  candidate's GDS.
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

An ECO stage (`flow/eco.tcl`) repairs the last setup, hold and antenna
misses on the routed database of each level, trims the
partitions' clock pins on the top's, and repairs the top's hold once more
in each test mode.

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
