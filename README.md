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

![routed die of release 1.2, run top-31: four partitions in a row under the top strip, fourteen SRAMs, TopMetal2 straps, the designed clock structure (trunks, taps, partition branches) in dark blue and the local trees in red as flight lines between buffers, gates, muxes and block pins](runs/prml_top_die.png)

The picture is drawn from the final GDS and database of run top-31 by
`scripts/die_picture.py` and `scripts/clock_segments.tcl`
(`make runs/prml_top_die.png`). Register clock pins are left out of the
clock tree. `runs/prml_part_die.png` shows the partition's routed layout
with its clock tree in the same way (run part-15's database, identical to
run part-19's). The other pictures in `runs/` are of earlier runs.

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

Release 1.2 is the commit whose message begins "Release 1.2". It builds
the top's clock structure designed in the Dandelion-PRML plan, "Clock
trees": the five sample clock muxes and the five scan domain gates at the
root beside the `clk_sample` pin (which does not move; no RTL change), a
binary trunk of `sg13g2_buf_16` stages along the strip with a register
tap and a gate tap in each of eight regions, local trees built by the
tree builder on the tap nets alone, partition trunks beside the top's
that end in a named last stage before each `clk` pin, and balance after
the tree. The tree step's test-mode hold repair runs one corner a
session, and the ECO repairs setup by sizing alone. It was built by one
`make signoff` of commit `c679490` from a clean checkout and an empty
build folder, with the locked targets beside it (runs part-19 and
top-31, 4 h 4 min beside other runs, cores 0 to 7). One records commit, `c191e85`, was
pulled into that checkout while the top's flow ran, before its sign-off
step: it records the top's cell area in `runs/signoff.csv` from the
previous clean run (run top-30, 487,377 um2 against release 1.1's
499,619 um2, which the sign-off's `record` check had failed run top-30
on) and adds run records; no file read by an earlier step differs.
Between that commit and the release commit only `signoff/pending`, the
documents, the run records, `runs/signoff.csv`, the picture and table
scripts and the picture changed. The clean run ended:

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff: failed: clock_tree

**Release 1.2 is not signed off**: the sign-off command passes both
levels, but our clock tree script misses one bound of the plan,
`scan_top`'s skew over the top's registers at slow (0.774 ns against
0.50 ns; its farthest register 0.579 ns from the mean against 0.25 ns),
listed in `signoff/pending` (see "State"); a release with a listed miss
is not signed off (design review, row T5). Every other bound of the plan
is met at both corners. `signoff run --release` at both levels on the clean run's
databases, in its checkout, gave:

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

(the release bars, lock included; the top's extra DRC rules are left out
by the command's release setting above 10,000 cells, see "State"). The
top's figures in `runs/signoff.csv` were then recorded from the clean
run's top database by `signoff run --record` with the checks that give
them; the partition's recorded figures stand, its database being
identical to release 1.1's.

Every other own script of the clean run passed and rejected its bad
input: the staggered shift, memory BIST and four-state simulations on the
final netlists, flat timing in every mode at slow and fast, the view
check, IR at 1.25 times (both levels, func and shift), TopMetal2 spacing
and the layout checks. The record of the release's runs is
`runs/prml_clock_structure.rst`; its clock figures are in
`runs/clock_tree.rst` and `doc/integration.rst`.

Release 1.1 is the commit whose message begins "Release 1.1" (clean run
of commit `e2d0e91`, runs part-15 and top-27). It passed the sign-off
command at both levels and missed the plan's skew bounds; it is not
signed off. Its description is in this file at its release commit.

| figure (slow corner unless stated) | release 1.0 (top-18, top-19) | release 1.1 (top-27) | release 1.2 (top-31) |
|---|---|---|---|
| `clk_sample` skew over the top's registers, slow / fast (bound 0.50 at slow) | 1.693 / 0.663 ns | 1.583 / 0.638 ns | 0.346 / 0.167 ns |
| farthest top register from the mean (bound 0.25) | not read | 1.244 ns | 0.191 ns |
| `clk_sample` skew over the whole block (bound 0.90) | 1.836 ns | 1.583 ns | 0.453 ns |
| partition register means, spread slow / fast (bound 0.10) | 0.339 / 0.126 ns | 0.121 / 0.059 ns | 0.044 / 0.014 ns |
| top's register mean from the farthest partition's, slow / fast (bound 0.05) | 0.529 / 0.177 ns | 0.076 / 0.031 ns | 0.027 / 0.017 ns |
| `scan_top` skew over the top's registers (bound 0.50) | 1.274 ns | 1.583 ns | 0.774 ns |
| capture: domain partition means from `scan_top`'s top mean, slow / fast (bound 0.25) | not read | 0.986 / 0.435 ns | 0.096 / 0.025 ns |
| `clk_sample` insertion, top's register mean, slow / fast | 4.059 / 1.761 ns | 4.038 / 1.776 ns | 4.298 / 1.876 ns |
| `clk_fabric` skew over its registers, slow | not read | 0.095 ns | 0.524 ns |
| port skew at the port registers (sign-off `clocks`, functional) | 0.238 ns | 0.141 ns | 0.154 ns (`clk_sample`), 0.419 ns (`clk_fabric`) |
| top's clock network: cells, power (typical, workload) | 1,661 cells, 13.92 mW | 1,744 cells, 15.30 mW | 1,921 cells, 16.50 mW |
| `power_mw`, partition / top with partitions (sign-off, workload) | 48.69 mW / not recorded | 48.69 / 227.90 mW | 48.69 / 228.92 mW |
| top IR at 1.25x, shift VDD / func VDD (share 1.125%) | 1.105% / 0.881% | 0.862% / 0.929% | 0.851% / 0.894% |
| top setup, func and bist | +0.270 ns | +0.096 ns | +0.136 ns |
| top hold, worst mode | +0.045 ns (capture and shift, fast) | +0.017 ns (capture and shift, fast) | +0.054 ns (every mode, fast) |
| flat timing, every mode | setup +0.270, hold +0.045 ns | setup +0.096, hold +0.017 ns | setup +0.136, hold +0.054 ns |
| hold buffers, top | 3.82% of cell area | 5.03% of cell area | 1.78% of cell area (531 cells) |

Clock figures are from `scripts/clock_tree.sh` on the sign-off netlists and
extraction, the top read flat with its partitions. The 1.2 insertion is
0.26 ns later than 1.1's at slow: the partitions' 1.4 ns behind their
pins sets the top delay ahead of the trunk, and the structure aims at
balance, not a shorter tree (plan, "Clock trees"; the plan's aim at the
tree step was 4.26 / 2.16 ns). `clk_fabric`'s tree is the tree builder's
per net, and its ungated registers come 0.5 ns before its gated ones;
that is the cause of the `scan_top` miss. The 1.2 setup margin (+0.136 ns) is
below 1.0's: its worst path is still the deskew write side's horizon
update (`u_deskew.write[0].u_arbiter.word_track[1]` to
`u_deskew.write[0].update_horizon[7]`), 24 cells with four long nets,
launched 0.26 ns after the top's `clk_sample` mean and captured 0.19 ns
before it; the ECO sized one cell on it. At the tree step the same class
read +0.69 ns on the placement estimate, so logic depth alone does not
make it miss, and the RTL was not changed (`runs/prml_clock_structure.rst`).
The hold margin (+0.054 ns, every mode at fast) is the write data of
deskew buffer 0 (`u_deskew.buffer_write_data[12]` to
`u_deskew.u_buffer0.u_macro/A_DIN[12]`), above 1.0's and 1.1's.

## Targets and results

This table is release 1.2's, from runs part-19 and top-31, the clean
`make signoff` of commit `c679490`. Release 1.0's and 1.1's tables are in
this file at their release commits. Runs are listed in `runs/runs.csv` and
described in `runs/*.rst`. Sign-off figures are from `signoff run` on the
final GDS, with extracted parasitics, at the slow and fast corners in
func, bist, capture and shift. The SRAMs have the kit's Liberty views at
all three corners.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 12 bits per cycle at 3 channels a partition (goal `bench_bits_per_cycle` >= 12) | 12.0 bits per cycle, 12 tracks | top bench workload |
| partition setup and hold, every mode, slow and fast | slack >= 0 | setup +0.814 ns, hold +0.054 ns (worst of all modes and corners) | part-19 |
| top setup and hold, every mode, slow and fast | slack >= 0 | setup +0.136 ns (func and bist, slow), hold +0.054 ns (every mode, fast) | top-31 |
| flat timing of both levels together, every mode and corner | slack >= 0 | setup +0.136 ns (func and bist, slow), hold +0.054 ns (every mode, fast) | part-19, top-31 |
| partition utilization | 52% (our band 51% to 53%) | 51.9% (548,059 um2 of cells in 1,056,965 um2 of core less macros) | part-19 |
| die | 2:1 outline within the locked 7,230,000 um2, channels at most 30 um | 3,802.56 x 1,901.28 um, 7,229,731 um2, channels 20 um | top-31 |
| static IR drop, `signoff ir` at 1x | within each level's share | partition 0.15%, top 0.72% | part-19, top-31 |
| static IR drop at 1.25x, functional and shift | under 2% in all, 0.75% partition and 1.125% top | partition 0.12% and 0.19% (func), 0.24% and 0.18% (shift); top 0.89% and 0.87% (func), 0.85% and 0.81% (shift), VDD and VSS | part-19, top-31 |
| hold buffers | under 10% of cell area | partition 0.88%, top 1.78% of cell area | part-19, top-31 |
| chains | four per level, balanced to one flop | partition 952, 952, 951, 951; top 957, 957, 957, 957 | part-19, top-31 |
| staggered shift, BIST and four-state check on the final netlists | pass | all three pass | part-19, top-31 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | no violation | top-31 |
| DRC, LVS, antennas | clean | clean at both levels (sign-off and release runs); the kit's extra rules on the top: see "State" | part-19, top-31 |
| clock skew and balance (the plan, section "Clock trees") | `clk_sample` at most 0.50 ns over the top's registers at slow, none farther than 0.25 ns from the mean, 0.90 ns over all; partition means within 0.10 ns, the top's within 0.05 ns of each, slow and fast; `scan_top` at most 0.50 ns; in capture each domain's partition mean within 0.25 ns of `scan_top`'s | `clk_sample` 0.346 ns, farthest 0.191 ns, all 0.453 ns; partitions 0.044 / 0.014 ns apart, top within 0.027 / 0.017 ns; capture 0.096 / 0.025 ns; `scan_top` 0.774 ns, farthest 0.579 ns: **missed, listed** | top-31 |
| benches | every run passes | partition 15 of 15 and top 16 of 16 bench items | `signoff run` |
| coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.8% | `signoff run` |
| mutants | 26 of 30 and 14 of 20 caught | partition 26 of 30 and 20 of 20, top 27 of 30 and 18 of 20; the survivors are argued in `runs/mutants.rst` | `signoff run` |

## State

Release 1.2 is made and is not signed off; release 1.0 remains the
signed-off release. What stands in `signoff/pending`:

- Our clock tree script misses one bound at the slow corner: `scan_top`'s
  skew over the top's registers is 0.774 ns (bound 0.50 ns), and its
  earliest registers lie 0.579 ns before the mean (0.25 ns). They are the
  fabric tree's ungated registers (`u_ahb.hreadyout`, `u_ahb.settle`, the
  acknowledge and reject synchronizers), which in test mode take
  `scan_top` through the fabric mux. The tree builder builds the fabric
  mux's net and each fabric gate's net apart and balances none against
  the others, so `clk_fabric` itself spreads 0.524 ns (release 1.1:
  0.095 ns), and the test clocks' balance ahead of the fabric mux can only
  move the fabric's mean. The next step is the region balance of the
  sample tree applied to the fabric tree (its ungated branch and each
  gate's registers brought together after the tree), judged at the tree
  step; not made in this release.

Closed in release 1.2, each by the clean run: the `clk_sample` skew over
the top's registers (1.583 to 0.346 ns), its farthest register and the
whole block's skew; the partitions' register means and the top's against
them at both corners; the new capture bound (0.986 to 0.096 ns); the
test-mode hold repair one corner a session (145 hold buffers in the four sessions of the tree step on this placement, against 704 in run top-28 before the structure's fixes); the ECO's setup
repair by sizing alone, after a pin swap cost runs top-29 and top-30 the
functional setup of the deskew horizon update on the routed layout.

Other open points:

- The trunk's wider and spaced routing rule that the plan asked for is not
  used: the detailed router broke trunk nets on it in the ECO's passes
  (run top-28, DRT-0206), and the trunks are routed on the default rule
  (`runs/prml_clock_structure.rst`).
- The tree step reads a partition's register mean as its pin's arrival
  plus the view's arrival file; the ECO corrects that once, from the clock
  tree script's flat reading of the extraction, and trims by resizing the
  branch's stages only. In run top-30 the partitions reached the ECO 0.22
  to 0.24 ns early at slow, where the tree step had aimed at 0.19 ns.
- The top view's clock tree paths for `clk_sample` give a minimum above
  the maximum at every corner as the view writer wrote them
  (`doc/integration.rst`, "Liberty views"); not looked into.
- The top's sign-off leaves out the kit's extra DRC rules, as the
  command's release run does above 10,000 cells. Run on their own with the configuration's patience raised
  (`signoff/prml_top.extra_rules.toml`, `--only drc`, cores 8 to 14 at
  low priority beside the clean runs), they have not finished on release
  1.2's layout: on run top-30's GDS (which differs from the release's by
  the ECO's one resized cell and its nets) the run started at 01:40 and
  its slowest deck, `extra4`, was still running after 3.5 hours when the
  release was made; on the release's own GDS the run was started at
  03:51 and stopped unfinished at 04:48 to free cores for the release
  runs. Release 1.1's GDS passed them in 7,851 s. This check is open for
  release 1.2.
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

An ECO stage (`flow/eco.tcl`) repairs the last setup (by sizing alone),
hold, slew and antenna misses on the routed database of each level, trims
the partitions' clock branches on the top's (by resizing the stages
ahead of each named last stage, against the clock tree script's flat
reading of the extraction), and repairs the top's hold once more in each
test mode, one corner a session.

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
| `make signoff` | all of `make`, then `signoff run` at both levels and the project's own checks; fails where any fails (`FLOW_CORES=8-14` pins the flow to other cores, at the same 8 threads) |
| `make place`, `make reports` | both levels to placement, and the placed reports and pictures |
| `make proof` | the scan enable proof, and its failure on a changed copy |
| `make runs/prml_top_die.png` | the picture above, from the final GDS |
| `signoff run signoff/prml_part.toml --release` (and `prml_top`) | the command's release bars on the built layout |
