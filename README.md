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

![routed partition](runs/prml_part_routed.png)

The routed top is in `runs/prml_top_routed.png`.

## RTL freeze

The RTL is frozen at commit `77812d9`. Later RTL changes need a reason from
a report, a review or a failing test. The floorplan at 52% partition
utilization gives a die of 3,802.56 x 1,901.28 um (7.23 mm2), with
partitions of 930.24 x 1,372.14 um under a strip of 514.02 um (run top-8).
The commit that declares the freeze carries the figures below.

## Targets and results

Figures are from the runs named, on the frozen RTL. Runs are listed in
`runs/runs.csv` and described in `runs/*.rst`. Sign-off figures are from
`signoff run` on the final GDS, with extracted parasitics, at the slow and
fast corners in func, bist, capture and shift. The SRAMs have the kit's
Liberty views at all three corners.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 12 bits per cycle at 3 channels a partition (goal `bench_bits_per_cycle` >= 12) | 12.0 bits per cycle, 12 tracks | top bench workload |
| partition setup and hold, every mode, slow and fast | slack >= 0 | setup +0.043 ns, hold +0.052 ns (worst of all modes and corners) | part-10 |
| top setup and hold, every mode, slow and fast | slack >= 0 | setup -0.095 ns in func and bist at slow (deskew read, 8 endpoints); capture and shift met; hold met in every mode | top-8 |
| partition utilization | 52% | 55.3% (548,744 um2 of cells in 991,672 um2 of core less macros) | part-10 |
| die | 2:1 outline, channels at most 30 um | 3,802.56 x 1,901.28 um, channels 20 um | top-8 |
| static IR drop at 1.25x, functional and shift | under 2% in all, 0.75% partition and 1.125% top | partition 0.17% (func) and 0.16% (shift), top 2.51% and 2.36%, the top over its share; `signoff ir` at 1x: partition 0.13%, top 2.01% | part-10, top-8 |
| hold buffers | under 10% of cell area | partition 0.96%, top 5.91% of cell area | part-10, top-8 |
| chains | four per level, balanced to one flop | partition 952, 952, 951, 951; top 937, 936, 936, 936 | part-10, top-8 |
| staggered shift and BIST on the final netlists | pass | shift and BIST pass; the four-state check fails on scan_out (listed) | top-8 |
| flat timing of both levels together, every mode and corner | slack >= 0 | setup -0.212 ns (func and bist, slow), hold -0.063 ns (func and bist, fast), -0.024 ns (capture and shift, fast) | part-10, top-8 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no line over 5 um wide (the top's straps are 4 um) | top-8 |
| DRC, LVS, antennas | clean | partition DRC, LVS and antennas clean; top LVS clean, one antenna net (ratio 284.5), DRC clean in all decks that finished, two extra decks not finished (listed) | part-10, top-8 |
| benches | every run passes | partition 11 of 11, top 10 of 10 | `signoff run` |
| coverage | 90% of lines and branches | partition 99.5%, top 100% lines and 99.8% branches | `signoff run` |
| mutants | 26 of 30 and 14 of 20 caught | partition 25 of 30 and 19 of 20, top 26 of 30 and 17 of 20 | `signoff run` |

## State

Not signed off. Every check of `signoff run` has run on the final GDS at
both levels, and each miss stands in `signoff/pending` with its figure.
The project's own checks run from `make signoff`, and their misses are
listed there too.

The partition is SIGNOFF OPEN with mutants its only open item (25 of 30
caught, bar 26). The top fails, and its misses come from a few causes that
the next pass must take up:

- The top was placed with the views of partition run part-8, and the
  partition's grid was changed after that (run part-10), so its LEF no
  longer matches the one in the top's database. The top must be built
  again from its floorplan.
- The deskew read misses setup by 0.095 ns, because the buffers' clock
  arrives after their capture registers' and a register left the pins.
- The top's static IR drop is 2.0% against its 0.9% share, through
  TopMetal2 straps that are too narrow for the 1.9 mm from the south taps.
- In test mode the test clock reaches the AHB registers about 2 ns before
  the sample registers, and `clk_scan` has no tree of its own.
- The bench's scan run expects the RTL's chains and fails on the stitched
  netlist, and `scan_out` is unknown after a functional reset.
- The flow's scan stitching gave two nets names that clash in the final
  netlist. The flow is fixed, and in run top-8 the nets were renamed in
  the final database.

An ECO stage (`flow/eco.tcl`) repairs the last setup, hold and antenna
misses on the routed database of each level. It closed the partition and
reached +0.141 ns on the top, but the top's ECO database was lost (run
top-9), so the top was signed off without it.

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
| `doc/` | plan (specification, floorplan, clocking), interface, design review |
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
| `make` | both levels to GDS and the hand-off views in `build/handoff` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, pin order, chains) |
| `make signoff` | all of `make`, then `signoff run` at both levels and the project's own checks; fails where any fails |
| `make place`, `make reports` | both levels to placement, and the placed reports and pictures |
| `make proof` | the scan enable proof, and its failure on a changed copy |
