Partition routing and the setup ECO
===================================

The partition goes from the placed database through the clock tree, global
and detailed routing, an ECO on the routed database and the final stage to
GDS. Runs part-5 to part-7 ran on an earlier machine, whose logs are gone;
their figures below were copied from the logs while they ran.

Global routing
--------------

Run part-5 built the tree (``worst slack max 0.655``, ``min 0.10``, 319
hold buffers) and stopped in global routing with 63 gcells of overflow, all
at the upper survivor memory, where the decision column and the read
pointers' nets enter the channel between the memories. The layer
adjustments were then 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5. Metal4 and Metal5 were barely used, so run part-6 lowered the
adjustments to 0.5, 0.4 and 0.1 (``flow/fastroute.tcl``) to let the channel
take more of the upper layers. It routed with no overflow and a setup slack
of +0.126 ns after global routing. Its detailed routing was stopped for an
RTL change (a table write lost after an early BIST stop), and part-7 died
with the machine in detailed routing.

Run part-8, on this machine and the changed RTL, routed as part-6 did::

    Metal2          130575         72757           55.72%             0 /  0 /  0
    Metal3          193564         73854           38.15%             0 /  0 /  0
    Metal4          234748         36954           15.74%             0 /  0 /  0
    Metal5          291212         15704            5.39%             0 /  0 /  0
    Total           850099        199269           23.44%             0 /  0 /  0

Detailed routing took 32 minutes on 8 threads. It reached no violations
after 7 iterations, then repaired antennas and routed again (82, 11, 9 and
0 violations), and the antenna check found 0 net and 0 pin violations.

Setup on the extracted layout
-----------------------------

The first whole sign-off run of the partition, on part-8, failed setup in
func and bist at the slow corner, on the path from an add-compare-select
metric to the best-state tree::

    fail setup/func/slow_1p08V_125C: -0.59965 ns (at least 0),
      detector[1].channel_unit.acs.add_compare_select[7].metric[9]$_SDFF_PP0_/Q to
      detector[1].channel_unit.best.high_metric[2]$_DFF_P_/D; 19 of 7912 endpoints miss, by 8.632 ns in all

The flow had repaired against its global-route estimate and kept 0.13 ns
there. On the extracted wiring the metric flop (``sg13g2_sdfrbpq_1``) drives
188 fF at 1.19 ns of slew, and its inverter 195 fF, so the first two cells
of the path take 2.6 ns.

The fix is an ECO stage on the routed database (``flow/eco_extract.tcl``,
``flow/eco.tcl``). One session extracts the routed layout with the kit's
extraction rules and writes slow and fast parasitics with the capacitance
scaled by 1.12 and 0.88, as the sign-off's corners are. A second session
reads them, repairs setup to a margin of 0.1 ns (``ECO_SETUP_MARGIN``),
legalizes, removes the wires of every net whose pins changed or whose cells
were resized or moved, and routes again.

Grid and the side gaps
----------------------

The same sign-off run failed DRC on the partition's grid, 252 times each
for TV1.a and TV1.b. The SRAM grids' Metal5 straps run the whole core width
under TopMetal1, with a TopVia1 cut every 0.84 um counted from the core's
centre, and the core's Metal4 straps put their own TopVia1 stacks into the
same straps. Wherever a Metal4 strap crossed them its cuts sat 0.08 or
0.12 um off the others, and the two merged into 0.50 and 0.54 um cuts. The
core straps now sit on that cut grid (``flow/prml_part/pdn.tcl``). A scratch
run of the grid on the partition's floorplan counted 504 TopVia1 cut pairs
that overlap or stand closer than 0.42 um with the old script, and none with
the new one.

Run part-9 then stopped in global routing with two gcells of Metal2
overflow, at the west and east core edges beside the top of the upper
survivor, where the nets between the array and the traceback channel pass::

    Metal2          130575         70480           53.98%             0 /  1 /  2
    comment: capacity:20 usage:21 overflow:1
    bbox = (900.0000, 417.6000) - (907.2000, 424.8000) on Layer -

The partition's Metal2 adjustment is now 0.45 (``GRT_METAL2_ADJUSTMENT``),
and the top keeps 0.5.

Run part-10
-----------

With the Metal2 adjustment at 0.45 the partition routed with no overflow.
The placer reads the adjustment too, and the new placement came out slower
on the extracted layout than part-8. The ECO's own timing read::

    worst slack max -1.375
    worst slack min -0.024
    tns max -39.007

It resized 24 cells, swapped pins on 8, inserted 2 hold buffers, and
removed and routed again 25 wires. The rerouted nets broke antenna rules on
three nets, which two rounds of diodes and routing cleared. The ECO's own
timing then read +0.112 ns for setup and +0.058 ns for hold. An earlier ECO
of the same run, without hold repair, was stopped for that reason.

Sign-off of part-10:

==============================  =============  =============
figure                          part-8         part-10
==============================  =============  =============
setup slack, worst mode         -0.600 ns      +0.043 ns
hold slack, worst mode          +0.000 ns      +0.052 ns
DRC                             504 markers    clean
clock skew, slow                0.49 ns        0.35 ns
static IR drop                  0.13%          0.13%
cell area                       549,630 um2    548,744 um2
verdict                         FAIL           OPEN (mutants)
==============================  =============  =============

The partition's own checks on part-10 pass: utilization 55.3%, chains 952,
952, 951 and 951 with 3,802 links traced in the layout, hold buffers 0.96%
of the cell area, and IR drop at 1.25 times the functional and the shift
power 0.17% and 0.16% against its 0.75% share.
