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

![placed partition](runs/prml_part_placed.png)

## Targets and results

Figures are from the runs named, on the RTL of commit `1c5bf34` (the
commit that carries them adds no RTL change). Runs are listed in
`runs/runs.csv` and described in `runs/*.rst`. Placed timing is at the slow
corner with 5% derates, setup uncertainty, scan flops and clock gates in,
estimated parasitics and ideal clocks, so it is an estimate until routing.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 12 bits per cycle at 3 channels a partition (goal `bench_bits_per_cycle` >= 12) | 12.0 bits per cycle, 12 tracks | top bench workload |
| partition size at first synthesis | nearer of 4 or 3 channels to 19,000 cells | 38,129 cells at 4, 30,243 at 3: 3 chosen | `runs/prml_part_channels.rst` |
| partition placed setup, slow corner | WNS no worse than -0.43 ns (5% of 8.696 ns) | +1.00 ns, TNS 0 | part-4 |
| top placed setup, slow corner | WNS no worse than -0.43 ns | +0.84 ns, TNS 0 | top-4 |
| partition utilization | 52% | 49.2% at placement (core 909.60 x 1,357.02 um) | part-4 |
| die | 2:1 outline, channels at most 30 um | 3,804.48 x 1,902.24 um, 30 um channels | top-4 |
| global route overflow, top | 0 | 0 | top-4 |
| benches | every run passes | partition 10 of 10, top 10 of 10 | `signoff run --only lock,design,bench` |
| mutants | 26 of 30 and 14 of 20 caught | partition 25 of 30, top 22 of 30 | listed in `signoff/pending` |
| setup and hold in every mode on the final GDS, IR drop, DRC, LVS | `signoff run` | not run yet: no routed layout | |

## State

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
review table (`doc/design_review.rst`), the reference model and its
generated cases, the RTL of both levels at full size, both benches, the
constraints of all four modes with early runs passing at both levels, and
both levels placed on their designed floorplans within the timing target.

Open:

- Not signed off. No level has a clock tree, routing or GDS yet, so no
  whole `signoff run` has been made.
- Mutants miss their bar at both levels (`signoff/pending`).
- Scan chains are not stitched; the partitions' `scan_out` is tied low in
  the RTL, and the staggered shift simulation does not exist yet.
- The partition's utilization is 49.2% against 52%, because the core
  carries the taller top strip in the 2:1 die.
- Hold is repaired only after the clock tree, so the placed hold figures in
  `runs/runs.csv` are with ideal clocks.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/part`, `rtl/top`, `rtl/lib` | partition, top, wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `tb/` | self-checking benches of both levels |
| `model/` | bit-accurate reference model and the generator of `tests/cases/` |
| `sdc/` | constraints of both levels, all four modes |
| `flow/`, `scripts/` | flow configuration and the project's Tcl stages and checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan (specification, floorplan, clocking), interface, design review |
| `runs/` | runs table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off of both
levels; only its SIGNOFF PASS counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, KLayout, Python 3
and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
reference model's own checks, the partition flow through global placement
with its constraint, macro and supply checks, the floorplan and scan
target check, and `signoff run --early` at both levels.

`make place` builds both levels to placement, `make reports` writes the
placed timing reports and pictures.
