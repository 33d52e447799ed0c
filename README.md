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

PLACEHOLDER_TABLE

## State

PLACEHOLDER_STATE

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
