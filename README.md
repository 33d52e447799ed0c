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

![routed die, run top-18: four partitions in a row under the top strip, fourteen SRAMs, TopMetal2 straps](runs/prml_top_die.png)

The picture is drawn from the final GDS by `scripts/die_picture.py`
(`make runs/prml_top_die.png`). The other pictures in `runs/` are of
earlier runs.

## RTL freeze and outline

The RTL is frozen at commit `77812d9`. Later RTL changes need a reason from
a report, a review or a failing test, and none has been made. The die
outline is locked at 3,802.56 x 1,901.28 um (7.23 mm2). At 52% partition
utilization on the final layout the floorplan gives partitions of
930.24 x 1,443.96 um under a strip of 442.20 um, with channels of 20 um.

## Targets and results

Figures are from runs part-13 and top-19, one `make signoff` of commit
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

Release 1.0. The block is signed off: the clean `make signoff` of runs
part-13 and top-19 ended with SIGNOFF PASS at both levels and every own
script passing.

- Both levels are SIGNOFF PASS in every mode at the slow and fast corners
  on the final GDS, the partition with 28 checks passed and the top with
  30. The clean checkout had no locked targets beside it, so `lock` was
  not applicable there. The release runs below passed it.
- Every own script passes and rejects its bad input: the staggered shift,
  memory BIST and four-state simulations on the final netlists, flat timing
  with its list of reasoned unconstrained endpoints, the clock tree
  figures, IR at 1.25 times the functional and the shift power per rail
  and level, TopMetal2 spacing, and the layout checks (utilization,
  channels, chains, hold-buffer area).
- `signoff/pending` is empty.
- `signoff run --release` on the same final databases gave `SIGNOFF PASS
  prml_part: 29 passed` and `SIGNOFF PASS prml_top: 31 passed` (runs
  part-12 and top-18, whose databases the clean run rebuilt byte for byte).
- The top's sign-off leaves out the kit's extra DRC rules, as the
  command's release run does above 10,000 cells (the command prints so on
  every run). In run top-14 the main decks and the extra decks 1, 2, 3 and
  5 found nothing, while decks 0 and 4 ran over two hours on one thread
  without finishing. The partition's sign-off runs them all.
- The smallest margin in the block is the top's shift IR at 1.25 times,
  1.11% on VDD against its share of 1.125%.
- Neither level turns on the kit's density rules, and the block carries no
  metal fill, which is left to the chip.
- Known weaknesses of our own checks: the flat script sees only the
  endpoints that `check_setup` lists, so a false path set directly on an
  endpoint, or a cut D input on a partition output net, can go unseen
  (`scripts/flat_unconstrained.tsv`). The mutants left alive at both
  levels are argued equivalent or unobservable at the ports in
  `runs/mutants.rst`, not killed.

What changed in this closure is in `runs/prml_closure.rst`. The partition
core is sized from the growth that run part-11 showed, which brought it
from 55.3% to 51.9%. The strip came down to 442 um, and Metal3 is derated
0.2 in the top so that its horizontal nets pass the west deskew buffer.
The top's hold repair at the sample inputs counts from the mean clock
arrival of the whole block, partitions included, which closed the flat
hold miss of -0.051 ns (now +0.048 ns). Five formatter port registers that
the tree had clocked 1.15 ns late were moved to an earlier net of their
tree. Skew and insertion delay of every clock at both levels are in
`runs/clock_tree.rst`.

An ECO stage (`flow/eco.tcl`) repairs the last setup, hold and antenna
misses on the routed database of each level.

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
