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

![routed die of run top-38 (release 1.5): four partitions in a row under the top strip, fourteen SRAMs, TopMetal2 straps, the designed clock structure (trunks, taps, partition branches) in dark blue, the local trees in red as flight lines between buffers, gates, muxes and block pins, and the 27 spare groups of the top in green](runs/prml_top_die.png)

The picture is drawn from the final GDS and database of run top-37,
which are run top-38's (see "Releases"), by
`scripts/die_picture.py` and `scripts/clock_segments.tcl`
(`make runs/prml_top_die.png`). Register clock pins are left out of the
clock tree, and each spare group is drawn 20 um larger than its row so
that it shows at this scale. `runs/prml_part_die.png` shows the
partition's routed layout with its clock tree in the same way (run part-15's database, before the
spares). The other pictures in `runs/` are of earlier runs.

## RTL freeze and outline

The RTL is frozen at commit `77812d9`. Later RTL changes need a reason from
a report, a review or a failing test. Two have been made since. For
release 1.1 the erasure flags of the deskew read select a track's
intervals in one stage and compare them in the next, because the path
report showed 7.15 ns of logic in that stage (`runs/prml_clock_trees.rst`).
For release 1.5 the deskew read starts a slot while buffer 1 finishes the
one before, and the output FIFO holds two slots, because the locked top
bench's switch run counted 156 words in the 256 cycles after a stall where
the plan ("Deskew") gives one a cycle (`runs/deskew_drain.rst`). The
latency of the decisions is unchanged by either. The die outline is locked at
3,802.56 x 1,901.28 um (7.23 mm2). At 52% partition utilization on the
final layout the floorplan gives partitions of 930.24 x 1,443.96 um under a
strip of 442.20 um, with channels of 20 um.

## Releases

Release 1.5 is the last signed-off release: the commit whose message
begins "Release 1.5, signed off". It was built by one `make signoff` of
commit `c7fcb0d` from a clean checkout and an empty build folder, with
the locked targets and testbench beside it (runs part-26 and top-38,
cores 0 to 7, 03:05 to 08:07, 5 h 2 min). Nothing was pulled into that
checkout. The release commit differs from that commit only in the
documents and the run records with `runs/runs.csv`. The clean
run ended with every own script passing and rejecting its bad input
(shift, BIST and four-state simulations, flat timing, the clock tree
script with every bound of the plan met, the view check, IR at 1.25
times, TopMetal2 spacing, the layout and spare checks):

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

and `signoff run --release` on its databases, in its checkout and each
in a folder of its own, gave:

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

It supersedes release 1.4. Release 1.5 keeps release 1.4's floorplan,
constraints, clock structure and spare cells, and changes the deskew
read: a formatter stall's backlog leaves at one word per cycle, and the
output FIFO holds 23 words, two slots with the output register (see "RTL
freeze and outline"). The top's four chains hold 1,065, 1,064, 1,064 and
1,064 flops (release 1.4: 957 each), which the locked top bench's scan
run finds, since it searches chains of up to 2,000 top flops. Runs
part-26 and top-38 rebuilt the layout of runs part-25 and top-37 (commit
`2d08c6a`, the same RTL and flow), whose sign-off had failed on the
bench's earlier search limit of 1,000 top flops alone: the final
databases and netlists are byte for byte the same, and the GDS files
differ only in the dates of their library and structure records. No
ECO script or patch was written for release 1.5, and no earlier one
exists that its layout no longer needs. The record is
`runs/deskew_drain.rst`.

| figure (slow corner unless stated) | release 1.4 (part-24, top-36) | release 1.5 (part-26, top-38) |
|---|---|---|
| top cells after synthesis | 16,314 | 17,347 |
| top cell area | 495,592 um2 | 538,438 um2 |
| top scan flops, chains | 3,828, four of 957 | 4,257: 1,065, 1,064, 1,064, 1,064 |
| longest chain at the ports, full load | 4,765 frames, 190.6 us | 4,873 frames, 194.92 us |
| top setup / hold (sign-off, worst mode) | +0.094 / +0.050 ns | +0.167 / +0.060 ns |
| partition setup / hold | +0.863 / +0.056 ns | +0.863 / +0.056 ns |
| `power_mw`, partition / top with partitions | 48.76 / 230.03 mW | 48.76 / 230.5 mW |
| `clk_sample` insertion, top's register mean, slow / fast | 4.380 / 1.912 ns | 4.275 / 1.867 ns |
| `clk_fabric` insertion, mean, slow / fast | 1.345 / 0.557 ns | 1.278 / 0.528 ns |
| `clk_sample` over the top's registers, slow / fast (bound 0.50 at slow) | 0.262 / 0.126 ns | 0.332 / 0.139 ns |
| top register farthest from the mean, slow (bound 0.25) | 0.145 ns | 0.215 ns |
| `clk_sample` over all registers, slow (bound 0.90) | 0.444 ns | 0.467 ns |
| bypass registers from the top's mean, slow | -0.005 to +0.036 ns | -0.016 to +0.014 ns |
| `scan_top` over the top's registers, slow (bound 0.50) | 0.262 ns | 0.332 ns |
| `clk_fabric` over its registers, slow / fast | 0.087 / 0.025 ns | 0.075 / 0.025 ns |
| partition register means spread, slow / fast (bound 0.10) | 0.040 / 0.020 ns | 0.063 / 0.005 ns |
| top from a partition's mean, slow / fast (bound 0.05) | 0.021 / 0.025 ns | 0.036 / 0.015 ns |
| capture: domain partition means from `scan_top`'s top mean, slow / fast (bound 0.25) | 0.094 / 0.025 ns | 0.100 / 0.020 ns |
| capture: fabric from the other top registers, slow (bound 0.10) | 0.000 ns | 0.005 ns |
| top IR at 1.25x, func / shift VDD (share 1.125%) | 0.883% / 0.876% | 0.878% / 0.871% |
| hold buffers, top | 1.93% (586 cells) | 1.92% (634 cells) |
| flat timing, every mode | setup +0.100, hold +0.050 ns | setup +0.167, hold +0.056 ns |

Clock figures are from `scripts/clock_tree.sh` on the sign-off netlists
and extraction, the top read flat with its partitions (tables in
`runs/clock_tree.rst` and `doc/integration.rst`). The worst setup path
of release 1.5 runs from `haddr[14]` into `u_ahb.hresp` (func and bist),
and the worst hold is the write data of deskew buffer 0 at fast; neither
path was read further.

Release 1.4 is the commit whose message begins "Release 1.4, signed off",
and it was the signed-off release until release 1.5. It was signed off
against the locked bench of its time; the locked top bench now also
measures the drain after its switch run's stall, and release 1.4's RTL
fails that run with 156 words in the 256 cycles after the stall. It
superseded release 1.3 (commit `4c108cf`). It was built by one `make
signoff` of commit `6b82a6b` from a clean checkout and an empty build
folder, with the locked targets and testbench beside it (runs part-24
and top-36, cores 0 to 7, 00:55 to 05:55, 5 h 0 min, beside the kit's
extra DRC rules and the release runs). Nothing was pulled into that
checkout. The release commit differs from that commit only in the
documents, the run records, `runs/runs.csv`, `runs/signoff.csv`,
`signoff/pending` and the picture. The clean run ended with every own
script passing and rejecting its bad input:

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

and `signoff run --release` on its databases, in its checkout and each
in a folder of its own, gave SIGNOFF PASS at both levels (29 and 31
passed). `runs/signoff.csv` was recorded from the clean run's databases
by `signoff run --record` with the checks that give its figures (bench,
size, placement, routing, power, slack, constrained, exceptions, goals).
The kit's extra DRC rules on the release's GDS had not finished when the
release commit was made (see "State").

An earlier commit, whose message begins "Release 1.4, not signed off"
(`a4c4c0b`, clean run of `5db3e56`, runs part-21 and top-33), passed the
sign-off command at both levels but missed six of the clock tree
script's bound lines: two top spare flops had gone onto the nets ahead
of the gate taps' clock gates, about 0.96 ns before the top's registers,
and under the trunks' spaced rule the fabric came 0.301 ns late in
capture. The flow after it lets a spare flop onto leaf nets of flops
alone, takes the trunks' rule out again, and has the ECO trim each
partition's bypass registers on its own extraction. A clean run of
`92cbf53` (runs part-22 and top-34) was stopped by hand when the ECO's
first reading put a bypass register 0.316 ns after the top's mean, which
that flow did not trim. A clean run of `8fb358a` (runs part-23 and
top-35) printed SIGNOFF PASS at both levels and was lost with its build
folder and logs when the machine was shut down during its own checks.
The record is `runs/spare_cells.rst`.

Release 1.4 keeps release 1.3's design and clock structure and adds:

- Spare cells at both levels for fixes in metal alone (plan, "Spare
  cells"): groups of 19 cells (inverters, NAND2, NOR2, AOI21, OAI21, a
  mux, an XOR, a strong buffer, a scan flop with reset, two antenna
  diodes, a hold delay cell and four ties), 30 in the partition and 27 at
  the top on a staggered grid, named `spare_RR_CC_KIND_I`, inputs tied
  within the group, held in place. The spare flops go onto leaf nets of
  the level's sample clock after the tree is built. The spare check
  (`scripts/spare_check.sh`) passed at both levels and rejected a
  floating input and a missing group. The integration notes say how a fix
  uses the spares and how it is signed off.
- The ECO's two readings corrected (`runs/eco_readings.rst`): each
  test-mode pass reads an extraction of its own input database, and the
  functional pass reads the partitions' clocks again on its routed result.
  The top's worst hold, the scan clock's wait count into a domain gate's
  enable at fast, is +0.050 ns (release 1.3: +0.042 ns).
- The ECO trims each partition's bypass registers on its own extraction,
  by resizing the buffers ahead of them, as it trims the partitions: the
  tree step balances them on placement estimates, and on the extraction
  the top's delay line and trunk come earlier than estimated while the
  partitions' branches do not. In run top-36 the pass took them from
  +0.074 to +0.312 ns after the top's mean at slow to -0.004 to +0.032 ns
  after routing.

The trunks stay on the default routing rule. The spaced rule (twice the
spacing on Metal3 to Metal5 at the default width) was built through every
stage in run top-33, and on one tree-step database routed with and
without it (trial top-32-ndr-b, `runs/trunk_rule_trial.rst`) it took the
trunk nets' capacitance from 4,737 to 3,083 fF, their coupling from 58.5%
to 1.0% of it, and `clk_sample`'s insertion 0.219 ns earlier at slow. The
sign-off has no crosstalk analysis, so that gain is not judged there. It
was taken out because the tree step balances on placement estimates that
see no coupling: under the rule the fabric came 0.301 ns late in capture
(bound 0.10) and a bypass register 0.259 ns after the top's mean (bound
0.25); the ECO's resizing trim took 0.009 ns off the first.

| figure (slow corner unless stated) | release 1.3 (part-20, top-32) | release 1.4 (part-24, top-36) |
|---|---|---|
| cells, partition / top (sign-off, placed) | 34,204 / 25,376 | 34,767 / 25,962 |
| cell area, partition / top | 548,059 / 487,126 um2 | 554,472 / 495,592 um2 (+1.17% / +1.74%) |
| partition utilization | 51.9% | 52.5% |
| spare cells, partition / top | none | 570 / 513 (30 and 27 groups) |
| spare area, partition / top | none | 6,858 / 6,172 um2 |
| spare power, partition / top (typical, workload; leakage) | none | 145.8 / 131.1 uW (0.084 / 0.075 uW) |
| farthest register from a spare of any kind, partition / top | none | 145.1 / 197.0 um (bounds 155 / 210) |
| top setup / hold (sign-off, worst mode) | +0.219 / +0.042 ns | +0.094 / +0.050 ns |
| partition setup / hold | +0.814 / +0.054 ns | +0.863 / +0.056 ns |
| `power_mw`, partition / top with partitions | 48.69 / 228.95 mW | 48.76 / 230.03 mW |
| top's clock network: cells, power (typical, workload) | 1,932 cells, 16.53 mW | 1,975 cells, 17.16 mW |
| `clk_sample` insertion, top's register mean, slow / fast | 4.288 / 1.870 ns | 4.380 / 1.912 ns |
| `clk_fabric` insertion, mean, slow / fast | 1.342 / 0.556 ns | 1.345 / 0.557 ns |
| `clk_sample` over the top's registers, slow / fast (bound 0.50 at slow) | 0.318 / 0.143 ns | 0.262 / 0.126 ns |
| top register farthest from the mean, slow (bound 0.25) | 0.168 ns | 0.145 ns |
| `clk_sample` over all registers, slow (bound 0.90) | 0.443 ns | 0.444 ns |
| bypass registers from the top's mean, slow | +0.024 ns (mean) | -0.005 to +0.036 ns |
| `scan_top` over the top's registers, slow (bound 0.50) | 0.318 ns | 0.262 ns |
| `clk_fabric` over its registers, slow / fast | 0.045 / 0.018 ns | 0.087 / 0.025 ns |
| partition register means spread, slow / fast (bound 0.10) | 0.041 / 0.018 ns | 0.040 / 0.020 ns |
| top from a partition's mean, slow / fast (bound 0.05) | 0.026 / 0.028 ns | 0.021 / 0.025 ns |
| capture: domain partition means from `scan_top`'s top mean, slow / fast (bound 0.25) | 0.088 / 0.020 ns | 0.094 / 0.025 ns |
| capture: fabric from the other top registers, slow (bound 0.10) | 0.029 ns | 0.000 ns |
| top IR at 1.25x, func / shift VDD (share 1.125%) | 0.896% / 0.857% | 0.883% / 0.876% |
| hold buffers, partition / top | 0.88% / 1.73% | 0.85% / 1.93% (290 / 586 cells) |
| flat timing, every mode | setup +0.219, hold +0.042 ns | setup +0.100, hold +0.050 ns |

Clock figures are from `scripts/clock_tree.sh` on the sign-off netlists
and extraction, the top read flat with its partitions; the spare figures
from the spare check and the sign-off's power table. The record of the
release's runs is `runs/spare_cells.rst`, with `runs/trunk_rule_trial.rst`
and `runs/eco_readings.rst`.

The worst setup path of release 1.4 (+0.094 ns, func and bist at slow;
the flat timer reads +0.100 ns) runs from the formatter's ready input
`fmt_ready` to the enable of the output word's clock gate
(`u_deskew.u_output.u_word_gate`). The input's budget of 4.2 ns counts
from the top's register mean (the sign-off's reference register reads
4.601 ns with the late derate, 4.38 ns without). The data path takes
2.88 ns, 0.60 ns of it in a hold delay cell at the port. The gate's clock
comes from the gate tap of region 1 at 3.528 ns with the early derate,
about 0.67 ns before the register mean without derates, since a gate tap
leads the registers by the gate and its tree. The two clock paths share
the port buffer, the mux, the top delay and the trunk down to
`clk_trunk_2_0_4`, but a path launched from an input port gets no
reconvergence credit, so the derates on that common part (2.65 ns late
against 2.40 ns early) cost the path 0.26 ns. Run top-33's worst path
(+0.245 ns) was not named in its records, and its reports went with its
build folder, so what brought this path below it and below release 1.3's
(+0.219 ns) was not found; the RTL, the constraint and the structure were
not changed for it.

Release 1.3 is the commit whose message begins "Release 1.3", and it was
the signed-off release until release 1.4. It superseded release 1.0
(commit `0ef3c96`). It
was built by one `make signoff` of commit `66ad2bb` from a clean checkout
and an empty build folder, with the locked targets and testbench beside
it (runs part-20 and top-32, cores 0 to 7, 08:01 to 11:39, 3 h 38 min).
Nothing was pulled into that checkout. Between that commit and the
release commit only `signoff/pending`, the documents, the run records,
`runs/runs.csv`, `runs/signoff.csv`, the picture and
`scripts/clock_tables.py` changed. The clean run ended with every own
script passing and rejecting its bad input:

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

`signoff run --release` at both levels on the clean run's databases, in
its checkout, gave:

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS prml_top: 31 passed; not applicable: frozen, rebuilt, faults

(the release bars, lock included; the top's extra DRC rules are left out
by the command's release setting above 10,000 cells, see "State"). The
top's figures in `runs/signoff.csv` were then recorded from the clean
run's top database by `signoff run --record` with the checks that give
them; the partition's recorded figures stand, its database being
identical to release 1.2's.

Every bound of the Dandelion-PRML plan, "Clock trees", is met at both
corners (`scripts/clock_tree.sh`). The own scripts are the staggered
shift, memory BIST and four-state simulations on the final netlists, flat
timing in every mode at slow and fast, the clock tree script, the view
check (now with the top view's clock tree paths at three corners), IR at
1.25 times at both levels in func and shift, TopMetal2 spacing and the
layout checks. The record of the release's runs is
`runs/prml_clock_structure.rst`, its clock figures are in
`runs/clock_tree.rst` and `doc/integration.rst`.

Release 1.3 keeps release 1.2's clock structure (see below) and adds:

- The fabric tree balanced after the tree builder. Its ungated registers
  and each fabric clock gate's registers are brought to one mean at slow
  and fast, as the sample clock's groups in each region are.
- `scan_top`'s delay ahead of the fabric mux's test input trimmed again on
  the extraction, by resizing in the ECO's test-mode passes at slow.
- The top view's clock tree paths written from a flat reading of both
  levels (`flow/clock_paths.tcl`), since the view writer gave
  `clk_sample`'s minimum above its maximum, and held by the view check to
  its own flat reading within 0.05 ns at slow, typical and fast.
- New bounds in the clock tree script: `clk_fabric` over its registers,
  and the fabric's mean in capture within 0.10 ns of the other top
  registers'.

What changed since release 1.0, the last signed-off release before it:
the top's clock structure designed in the plan and built by the flow
(release 1.2: the five sample clock muxes and the five scan domain gates
at the root beside `clk_sample`, a binary trunk of `sg13g2_buf_16` stages
along the strip with a register tap and a gate tap in each of eight
regions, local trees on the tap nets alone, partition trunks with a
named last stage before each `clk` pin, balance after the tree); the
erasure flag stage of the deskew read split in two (release 1.1, the one
RTL change since the freeze); views written one corner a session from the
scaled extraction and checked against the flat timer; the tree step's
test-mode hold repair one corner a session; the ECO's partition clock
trims, slew resize, sizing-only setup repair and test-mode hold passes;
synthesis of the top without FSM re-encoding.

| figure (slow corner unless stated) | release 1.0 (top-18, top-19) | release 1.2 (top-31) | release 1.3 (top-32) |
|---|---|---|---|
| `clk_sample` skew over the top's registers, slow / fast (bound 0.50 at slow) | 1.693 / 0.663 ns | 0.346 / 0.167 ns | 0.318 / 0.143 ns |
| farthest top register from the mean (bound 0.25) | not read | 0.191 ns | 0.168 ns |
| `clk_sample` skew over the whole block (bound 0.90) | 1.836 ns | 0.453 ns | 0.443 ns |
| partition register means, spread slow / fast (bound 0.10) | 0.339 / 0.126 ns | 0.044 / 0.014 ns | 0.041 / 0.018 ns |
| top's register mean from the farthest partition's, slow / fast (bound 0.05) | 0.529 / 0.177 ns | 0.027 / 0.017 ns | 0.026 / 0.028 ns |
| `scan_top` skew over the top's registers, slow / fast (bound 0.50 at slow) | 1.274 ns / not read | 0.774 / 0.372 ns | 0.318 / 0.143 ns |
| `scan_top`'s farthest top register from its mean (bound 0.25) | not read | 0.579 ns | 0.170 ns |
| `clk_fabric` skew over its registers, slow / fast (bound 0.50 at slow) | not read | 0.524 / 0.224 ns | 0.045 / 0.018 ns |
| capture: fabric mean from the other top registers' on `scan_top`, slow / fast (bound 0.10 at slow) | not read | 0.164 / 0.102 ns | 0.029 / 0.037 ns |
| capture: domain partition means from `scan_top`'s top mean, slow / fast (bound 0.25) | not read | 0.096 / 0.025 ns | 0.088 / 0.020 ns |
| `clk_sample` insertion, top's register mean, slow / fast | 4.059 / 1.761 ns | 4.298 / 1.876 ns | 4.288 / 1.870 ns |
| `clk_fabric` insertion, register mean, slow / fast | not read | 1.244 / 0.514 ns | 1.342 / 0.556 ns |
| port skew at the port registers (sign-off `clocks`, functional) | 0.238 ns | 0.154 ns (`clk_sample`), 0.419 ns (`clk_fabric`) | 0.149 ns (`clk_sample`), 0.033 ns (`clk_fabric`) |
| top's clock network: cells, power (typical, workload) | 1,661 cells, 13.92 mW | 1,921 cells, 16.50 mW | 1,932 cells, 16.53 mW |
| `power_mw`, partition / top with partitions (sign-off, workload) | 48.69 mW / not recorded | 48.69 / 228.92 mW | 48.69 / 228.95 mW |
| top IR at 1.25x, shift VDD / func VDD (share 1.125%) | 1.105% / 0.881% | 0.851% / 0.894% | 0.857% / 0.896% |
| top setup, func and bist | +0.270 ns | +0.136 ns | +0.219 ns |
| top hold, worst mode | +0.045 ns (capture and shift, fast) | +0.054 ns (every mode, fast) | +0.042 ns (capture and shift, fast) |
| flat timing, every mode | setup +0.270, hold +0.045 ns | setup +0.136, hold +0.054 ns | setup +0.219, hold +0.042 ns |
| hold buffers, top | 3.82% of cell area | 1.78% (531 cells) | 1.73% (516 cells) |

Clock figures are from `scripts/clock_tree.sh` on the sign-off netlists
and extraction, the top read flat with its partitions. The insertion
figures are in `runs/clock_tree.rst` and `doc/integration.rst`.
`clk_fabric`'s mean is 0.10 ns later than in 1.2, since its ungated
registers now wait behind balance buffers for its gated ones.

The worst setup path of releases 1.2 and 1.3 is the deskew write side's
horizon update (`u_deskew.write[0].u_arbiter.word_track[1]` to
`u_deskew.write[0].update_horizon[4]` in 1.3, `[7]` in 1.2), 24 cells with
four long nets. Its clocks are not skewed against each other. In run
top-32 the launch register's clock arrives about 4.329 ns after the pin
and the capture register's about 4.303 ns, 0.04 and 0.02 ns after the
top's register mean (4.288 ns), with the 5% derates taken out (the report
reads 4.546 ns late and 4.088 ns early). The two clock paths share the
port buffer, the top's mux, the top delay and the trunk's eight level-1
stages, and split after `clk_trunk_1_8`, the strip's middle: the launch
register is in region 2 and the capture register in region 4, on
opposite halves of the trunk. The report credits 0.214 ns of
reconvergence pessimism on the 2.2 ns of common path, and the derates on
the 2.33 ns (late) and 2.09 ns (early) below the split cost the path
0.243 ns. In run top-31 the same reading gives 4.344 and 4.327 ns, a
split at the same stage and a 0.213 ns credit; the 1.2 README read the
derated arrivals as skew. A later split point, with both registers in
one half of the trunk, would be the structural gain for this path. The
RTL and the structure were not changed for it. At the tree step the same
class read +0.69 ns on the placement estimate (`runs/prml_clock_structure.rst`).
The worst hold in 1.3 (+0.042 ns, capture and shift at fast) is the scan
clock's wait count into the top domain gate's enable
(`u_scan_clock.wait_count[0]` to `u_scan_clock.u_top_gate`), below 1.0's
and 1.2's; the functional worst hold is the write data of deskew buffer 1
(+0.065 ns).

Release 1.2 (commit whose message begins "Release 1.2", clean run of
`c679490`, runs part-19 and top-31) passed the sign-off command at both
levels and missed `scan_top`'s skew bound; it is not signed off. Release
1.1 (clean run of `e2d0e91`, runs part-15 and top-27) missed the plan's
skew bounds and is not signed off either. Their descriptions are in this
file at their release commits.

## Targets and results

This table is release 1.5's, from runs part-26 and top-38, the clean
`make signoff` of commit `c7fcb0d` (see "Releases"); release 1.4's is in
this file at its release commit. Main's figures (runs part-29 and
top-41) are in "State". Runs are listed in `runs/runs.csv` and
described in `runs/*.rst`. Sign-off figures are from `signoff run` on the final GDS,
with extracted parasitics, at the slow and fast corners in func, bist,
capture and shift. The SRAMs have the kit's Liberty views at all three
corners.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 12 bits per cycle at 3 channels a partition (goal `bench_bits_per_cycle` >= 12) | 12.0 bits per cycle, 12 tracks | top bench workload |
| partition setup and hold, every mode, slow and fast | slack >= 0 | setup +0.863 ns, hold +0.056 ns (worst of all modes and corners) | part-26 |
| top setup and hold, every mode, slow and fast | slack >= 0 | setup +0.167 ns (func and bist, slow, `haddr[14]` into `u_ahb.hresp`), hold +0.060 ns (every mode, fast, deskew buffer 0's write data) | top-38 |
| flat timing of both levels together, every mode and corner | slack >= 0 | setup +0.167 ns (func and bist, slow), hold +0.056 ns (every mode, fast) | part-26, top-38 |
| partition utilization | 52% (our band 51% to 53%) | 52.5% (554,472 um2 of cells in 1,056,965 um2 of core less macros) | part-26 |
| die | 2:1 outline within the locked 7,230,000 um2, channels at most 30 um | 3,802.56 x 1,901.28 um, 7,229,731 um2, channels 20 um | top-38 |
| static IR drop, `signoff ir` at 1x | within each level's share | passed at both levels | part-26, top-38 |
| static IR drop at 1.25x, functional and shift | under 2% in all, 0.75% partition and 1.125% top | partition 0.12% and 0.17% (func), 0.20% and 0.19% (shift); top 0.88% and 0.87% (func), 0.87% and 0.80% (shift), VDD and VSS | part-26, top-38 |
| hold buffers | under 10% of cell area | partition 0.85%, top 1.92% of cell area | part-26, top-38 |
| chains | four per level, balanced to one flop | partition 952, 952, 951, 951; top 1,065, 1,064, 1,064, 1,064 | part-26, top-38 |
| staggered shift, BIST and four-state check on the final netlists | pass | all three pass | part-26, top-38 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide for over 50 um | no violation | top-38 |
| DRC, LVS, antennas | clean | clean at both levels (sign-off); the kit's extra rules on the top's GDS: not finished (see "State") | part-26, top-38 |
| antennas with the metal and gates inside the SRAMs and partitions (the kit's limit of 200; our strict antenna check, see "State") | no marker | not met: deskew buffer 1's `A_BIST_ADDR[7]` at 261 on Metal4, from a run of the strict deck on the same layout built from `f71e8fa` (`runs/block_antennas.rst`) | top-38 layout |
| spare cells (the plan, section "Spare cells") | 30 groups in the partition and 27 at the top, every input tied in its group, no output loaded, none on a chain, every register within 155 um (partition) and 210 um (top) of a spare of each kind | as planned; farthest register 145.1 um (partition) and 194.6 um (top) | part-26, top-38 |
| clock skew and balance (the plan, section "Clock trees") | at slow, `clk_sample`, `scan_top` and `clk_fabric` at most 0.50 ns over the top's registers and none farther than 0.25 ns from the mean, `clk_sample` 0.90 ns over all; partition means within 0.10 ns, the top's within 0.05 ns of each, slow and fast; in capture each domain's partition mean within 0.25 ns of `scan_top`'s, and the fabric's mean within 0.10 ns of the other top registers' at slow | met: `clk_sample` 0.332 ns, farthest 0.215 ns, all 0.467 ns; `scan_top` 0.332 ns, farthest 0.216 ns; `clk_fabric` 0.075 ns, farthest 0.042 ns; partitions 0.063 / 0.005 ns apart, top within 0.036 / 0.015 ns; capture 0.100 / 0.020 ns, fabric 0.005 ns | top-38 |
| benches | every run passes | partition 15 of 15 and top 16 of 16 bench items on the RTL; on the synthesized and final netlists the partition 24 of 24 and the top 22 of 22 | `signoff run`, part-26, top-38 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.8% | `signoff run` |
| mutants | 26 of 30 and 14 of 20 caught | partition 26 of 30 and 20 of 20, top 27 of 30 and 18 of 20; the survivors are argued in `runs/mutants.rst` | `signoff run` |

## State

Release 1.5 is the last signed-off release (see "Releases"). Its top GDS
breaks the kit's antenna rule on one net once the metal and gates inside
the SRAMs are counted (deskew buffer 1's `A_BIST_ADDR[7]`, 261 on Metal4
against 200), which neither the sign-off's antenna check nor the
router's sees.

Main places an `sg13g2_antennanp` before global routing beside every
SRAM input at both levels, constant inputs included, and beside every
gate that one of the level's input ports feeds, and at the top beside
every partition input and every gate that a partition output drives. The
ECO gives a diode to a gate that its hold repair puts on an input port's
net (plan, "Routing"). `make signoff` runs our strict antenna check on
both GDS files, which stands in for that part of the antenna rule
(`scripts/antenna_strict.sh`, `runs/block_antennas.rst`).

Main is not signed off. One clean `make signoff` of commit `c6223c6`,
from a clean checkout and an empty build folder with the locked targets
and testbench beside it (runs part-29 and top-41, 07:05 to 10:43), gave:

    SIGNOFF PASS prml_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL prml_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The top failed `record` alone: its setup slack of +0.238 ns lies beyond
0.174 ns of the figure recorded from run top-40 (+0.506 ns), and it
has 9,804 excepted endpoints where 9,798 were recorded. `runs/signoff.csv` was then recorded
from that run's databases at both levels (commit `f78774d`). Every own
script passed and rejected its bad input, but for the view check of the
top, which is listed in `signoff/pending`: the top's slow view states
`clk_fabric`'s pin transition 0.007 ns (rise) and 0.006 ns (fall) under
the flat reading, against 0.005 ns. `signoff run --release` on the
partition's databases gave SIGNOFF PASS (29 passed); on the top's,
in a checkout of `f78774d` with the recorded figures, it gave
SIGNOFF PASS (31 passed). A clean `make signoff` of the recorded commit was not run.

| figure | release 1.5 (part-26, top-38) | main (part-29, top-41) |
|---|---|---|
| strict antenna deck, top GDS with the partitions | one net, 261 on Metal4 (a run on the same layout built from `f71e8fa`) | no marker (31 rules) |
| strict antenna deck, partition GDS alone | not run | no marker (31 rules) |
| diodes placed before routing, partition / top | none / 701 | 856 / 1,528 |
| partition utilization | 52.5% | 52.9% (559,467 um2 of cells in 1,056,965 um2) |
| partition setup / hold (sign-off) | +0.863 / +0.056 ns | +0.726 / +0.065 ns |
| top setup / hold (sign-off) | +0.167 / +0.060 ns | +0.238 / +0.051 ns |
| `power_mw`, partition / top with partitions | 48.76 / 230.5 mW | 48.77 / 230.65 mW |
| flat timing, every mode | setup +0.167, hold +0.056 ns | setup +0.238, hold +0.051 ns |
| `clk_sample` over the top's registers, farthest from the mean, over all, slow | 0.332, 0.215, 0.467 ns | 0.297, 0.186, 0.471 ns |
| top IR at 1.25x, func / shift VDD (share 1.125%) | 0.878% / 0.871% | 0.892% / 0.838% |
| the kit's extra DRC rules on the top's GDS | not finished | PASS, no marker (7,474 s) |

The worst setup path of run top-41 (+0.238 ns, func and bist at slow)
runs from `fmt_ready` into `u_deskew.u_output.fmt_channel[1]`, through
the placement buffer `place11378` (`sg13g2_buf_1`), which drives 271 fF
in 1.49 ns. It was not read further.

Open points:

- The view check of the top (`signoff/pending`); its cause was not read.
- A clean `make signoff` of a commit that holds the recorded figures.
- The tree step balances on placement estimates. The ECO corrects the
  partitions and their bypass registers on the extraction by resizing
  alone, which leaves the top's own groups as the estimate put them.
- A test-mode pass of the ECO reads its own repairs on the extraction it
  began with. The next pass and the sign-off read them fresh.
- A tree builder that takes the view's maximum clock tree path as the
  block's insertion delay would clock the block early against its port
  budgets. The integration notes ("What the chip's tree must balance to")
  give the mean to use instead and the cost of an error.
- The block's LEF carries no antenna figures, so the chip must place a
  diode beside each gate that a `prml_top` output drives.
- Neither level turns on the kit's density rules, and the block carries no
  metal fill, which is left to the chip.
- An overrun drop can fall while a slot is still being read, when a
  track at the lead limit gets both words of a decoded block within that
  slot's 14 cycles of reads, and the drop's write then takes the row of a
  word still to be read. A probe over 128 stall lengths on the RTL of
  releases 1.4 and 1.5 found no failing case (`runs/deskew_drain.rst`).
  It was found by reasoning and is neither shown nor ruled out.
- Known weaknesses of our own checks: the flat script sees only the
  endpoints that `check_setup` lists, so a false path set directly on an
  endpoint, or a cut D input on a partition output net, can go unseen
  (`scripts/flat_unconstrained.tsv`). The view check bounds a view's setup
  arcs only without derates, since a view's setup arc carries no derate on
  the paths behind it, and its clock tree paths are read from the same
  extraction as the flow's. The spare check reads the reach from cell
  centres in a straight line, not along routes. The mutants left alive at
  both levels are argued equivalent or unobservable at the ports in
  `runs/mutants.rst`, not killed.

An ECO stage (`flow/eco.tcl`) repairs the last setup (by sizing alone),
hold, slew and antenna misses on the routed database of each level, trims
the partitions' clock branches on the top's (by resizing the stages
ahead of each named last stage, against the clock tree script's flat
reading of the extraction), each partition's bypass registers (by
resizing the buffers ahead of them, on the pass's own extraction) and
`scan_top`'s delay line to the fabric mux
(by resizing, in the test-mode passes at slow), and repairs the top's hold
once more in each test mode, one corner a session.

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
the strict antenna check on its bad input,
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
