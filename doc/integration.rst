Dandelion-PRML integration notes
================================

``prml_top`` is a hard block of 3,802.56 x 1,901.28 um in IHP SG13G2. Four
copies of the partition ``prml_part`` sit side by side along its south
edge, all in R0, and the top's own logic and two deskew buffers fill the
strip above them. All 254 signal pins are on the north edge in Metal2, and
the supplies enter at five TopMetal2 taps per rail on the south edge. The
block covers every metal layer over its outline.

The figures below name their run. Run part-11 is the partition, run top-14
the top's layout and run top-14b the sign-off run on that layout. The
hand-off views (``make handoff``) hold the GDS, LEF, Liberty at three
corners, netlist, SPEF, constraints, pin list and chain description of both
levels.

Outline and placement
---------------------

The origin is the lower left corner of the outline, and the LEF gives
``SIZE 3802.56 BY 1901.28`` with ``FOREIGN prml_top 0 0``. The block was
built and signed off in R0, with the pin edge north and the tap edge south.

The die outline is locked. The partition height, and with it the strip
height, change in the partition rebuild now in progress (run part-12). The
table keeps every figure that moves with it, so that it can be updated in
one place. The part-12 figures come from its floorplan stage and are not
signed off.

===============================  ==================================  ============================
item                             runs part-11 and top-14             run part-12, in progress
===============================  ==================================  ============================
die outline                      3,802.56 x 1,901.28 um (locked)     3,802.56 x 1,901.28 um
top core                         (10.56, 7.56) to (3,792.00,         the same, set by the die
                                 1,890.00)
partition outline                930.24 x 1,372.14 um                930.24 x 1,443.96 um
partition core                   909.12 x 1,357.02 um                909.12 x 1,428.84 um
strip height                     514.02 um                           442.20 um
partition origins, y 7.56 um     x 10.56, 960.80, 1,911.04,          not built yet
                                 2,861.28 um
channels between partitions      20.00 um                            20 um
deskew buffers (685.49 x         (1,140.48, 1,666.98) and            not built yet
219.77 um, R0)                   (1,976.64, 1,666.98)
===============================  ==================================  ============================

The strip height is the die height less the partition outline and two
margins of 7.56 um.

Pins
~~~~

The pins follow the port table of the Dandelion-PRML interface note
(section "Top ports"), west to east, each bus bit 0 first. Every pin is a
Metal2 shape of 0.20 x 1.00 um at y 1,900.28 to 1,901.28 um. The table
gives pin centres from the top-14 layout. The two gaps lie over the deskew
buffers.

.. list-table:: North edge pins, run top-14
   :header-rows: 1

   * - group
     - ports, west to east
     - pins
     - x of the first and last (um)
     - pitch (um)
   * - front end
     - ``clk_sample``, ``rst_sample_n``, ``fe_sample[71:0]``, ``fe_dropout[11:0]``
     - 86
     - 12.96 to 1,114.56
     - 12.96
   * - decisions
     - ``fmt_data[31:0]``, ``fmt_erasure[3:0]``, ``fmt_channel[3:0]``, ``fmt_valid``, ``fmt_ready``
     - 42
     - 1,836.00 to 1,954.08
     - 2.88
   * - AHB-Lite
     - ``clk_fabric``, ``rst_fabric_n``, ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``, ``hwdata[31:0]``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 100
     - 2,672.16 to 3,527.52
     - 8.64
   * - servo
     - ``servo_bin[5:0]``, ``servo_valid``
     - 7
     - 3,536.16 to 3,588.00
     - 8.64
   * - scan
     - ``clk_scan``, ``test_mode``, ``scan_en``, ``scan_bypass[3:0]``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_phase``
     - 16
     - 3,596.64 to 3,726.24
     - 8.64
   * - BIST
     - ``bist_mode``, ``bist_done``, ``bist_fail``
     - 3
     - 3,734.88 to 3,752.16
     - 8.64
   * - total
     -
     - 254
     -
     -

Supply taps
~~~~~~~~~~~

Each rail has five taps on TopMetal2, each its strap's width (12 um) by
60 um, the length of a bond pad, from the south edge (y 0 to 60 um). The
flow places them on every fifteenth of the 75 straps of the rail
(``flow/prml_top/supply_pins.tcl``). The positions below are read from the
top-14 layout and agree with its LEF.

====  =========================  =========================
tap   VDD, x (um)                VSS, x (um)
====  =========================  =========================
1     392.56 to 404.56           367.36 to 379.36
2     1,148.56 to 1,160.56       1,123.36 to 1,135.36
3     1,904.56 to 1,916.56       1,879.36 to 1,891.36
4     2,660.56 to 2,672.56       2,635.36 to 2,647.36
5     3,416.56 to 3,428.56       3,391.36 to 3,403.36
====  =========================  =========================

Taps of one rail are 756 um apart, and each VSS tap lies 13.2 um west of
its VDD tap.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

==========  ==========================================================  ===============================
layer       use in the block                                            wire in the top (top-14b)
==========  ==========================================================  ===============================
Metal1      cell rails (0.44 um)                                        none routed
Metal2      signals, the 254 pins                                       495,637 um
Metal3      signals                                                     862,598 um
Metal4      signals, vertical supply straps of 1.84 um                  133,240 um
Metal5      signals, supply straps of 3 um across the SRAM supply pins  696,600 um
TopMetal1   horizontal supply straps of 5 um at 50.4 um per rail in     supply only
            the strip and channels, the partitions' supply pins
TopMetal2   vertical supply straps of 12 um at 50.4 um per rail, 75     supply only
            per rail, the whole height of the die, and the taps
==========  ==========================================================  ===============================

No layer is left to the chip over the block. The abstract obstructs
Metal1 to TopMetal2 from x 10.56 to 3,792.00 um over the whole height,
which leaves only the west and east margins of 10.56 um open. We note these
keep-outs for the chip, with figures from the top-14 layout:

- Signals reach the pins from the north only, on Metal2.
- Supplies reach the taps from the south, on TopMetal2.
- All 150 wide TopMetal2 straps run to both the north and the south edge
  of the outline, not only the ten that carry taps. A TopMetal2 line of the
  chip wider than 5 um must keep 5 um from them where it runs beside them
  for over 50 um (TM2.bR). The outermost straps stand 14.56 um (VSS, west)
  and 21.20 um (VDD, east) inside the outline.
- The block has one narrow TopMetal2 strap of 2 um (VDD, x 2,854.06 um,
  y 30.06 to 1,395.86 um) in the channel between partitions 2 and 3. It
  was moved to 5.1 um from the wide VSS strap beside it.

Clocks
------

The block has three clock ports. ``clk_sample`` (8.696 ns) and
``clk_fabric`` (10.0 ns, asynchronous to it) run in func and bist.
``clk_scan`` (8.0 ns) runs in capture and shift, and the scan clock's gates
derive five domain clocks of 40 ns from it (``scan_top`` and ``scan_part0``
to ``scan_part3``). Every functional tree starts at a clock mux, which
selects the domain clock in test mode. ``clk_scan`` has a tree of its own
for the phase counter and the five domain gates. The partitions' trees are
behind their ``clk`` pins.

The tables below give what the sign-off reports show. A script that
measures insertion delay across the hierarchy is being written, and its
figures will replace the first table. The sign-off's ``max_skew.rpt`` is
empty in runs part-11 and top-14b, so the first table is taken from the per-register
clock arrivals in the sign-off's timing tables. Each register's arrival is
the midpoint of its early and late arrival, as the port budgets count it.
Skew is the spread from the earliest to the latest register. The last
column is the spread of the port registers from the mean, as the ``clocks``
check reports it.

.. list-table:: Insertion delay from the clock port to the top's own registers, run top-14b
   :header-rows: 1

   * - port and clock
     - modes
     - registers
     - corner
     - min, mean, max (ns)
     - skew (ns)
     - port registers from mean (ns)
   * - ``clk_sample``
     - func, bist
     - 3,651
     - slow / typical / fast
     - 3.609, 4.233, 4.693 / 2.306, 2.692, 2.978 / 1.597, 1.845, 2.034
     - 1.084 / 0.672 / 0.437
     - 0.398 / 0.249 / 0.175 (at most 0.5)
   * - ``clk_fabric``
     - func, bist
     - 110
     - slow / typical / fast
     - 1.301, 1.321, 1.335 / 0.816, 0.833, 0.843 / 0.543, 0.552, 0.559
     - 0.034 / 0.027 / 0.017
     - 0.020 / 0.012 / 0.009 (at most 0.5)
   * - ``clk_scan``, its own registers
     - capture, shift
     - 12
     - slow / typical / fast
     - 0.416, 0.419, 0.428 / 0.258, 0.260, 0.266 / 0.172, 0.174, 0.178
     - 0.012 / 0.008 / 0.006
     - 0.003 / 0.002 / 0.001 (at most 0.5)
   * - ``clk_scan`` through ``scan_top``
     - capture, shift
     - 3,745
     - slow / typical / fast
     - 4.054, 4.279, 4.732 / 2.540, 2.682, 2.965 / 1.700, 1.801, 1.988
     - 0.678 / 0.425 / 0.288
     - 0.391 / 0.245 / 0.173 (at most 1.2)
   * - ``clk_scan`` through ``scan_part0`` to ``scan_part3`` (bypass registers)
     - capture, shift
     - 4 each
     - slow / typical / fast
     - means 4.778, 4.644, 3.843, 3.624 / 3.008, 2.919, 2.417, 2.275 / 2.050, 1.984, 1.648, 1.540
     - 0.002 or less
     - 0.002 or less (at most 1.2)

The partitions' registers are not in that table, since the top's sign-off
times each partition by its Liberty view. Their arrival is the arrival at
the partition's ``clk`` pin plus the partition's own tree. The pin
arrivals below were read with sta on run top-14b's sign-off database,
parasitics and constraints, as early and late arrival over the four
partitions. The partition's tree is from its own sign-off (run part-11),
with 3,806 registers and the same figures in every mode.

.. list-table:: Partition clock pins and the partition's own tree
   :header-rows: 1

   * - figure
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_sample`` at ``part[0..3].u_part/clk``, func and bist (top-14b)
     - 1.949 to 2.431
     - 1.247 to 1.543
     - 0.849 to 1.050
   * - ``scan_part0`` at ``part[0].u_part/clk``, capture and shift (top-14b)
     - 3.059 to 3.384
     - 1.913 to 2.117
     - 1.279 to 1.417
   * - ``scan_part3`` at ``part[3].u_part/clk``, capture and shift (top-14b)
     - 1.654 to 1.829
     - 1.021 to 1.129
     - 0.661 to 0.731
   * - partition ``clk`` pin to its registers: min, mean, max (part-11)
     - 1.569, 1.699, 1.918
     - 1.003, 1.086, 1.259
     - 0.679, 0.750, 0.893
   * - partition skew (part-11)
     - 0.349
     - 0.256
     - 0.214

``scan_part1`` and ``scan_part2`` arrive between the two rows shown
(2.620 to 2.899 ns and 1.974 to 2.183 ns at the slow corner).

Liberty views
~~~~~~~~~~~~~

The Liberty views carry each tree as clock tree paths, rise and fall, at
each corner. A tree builder that reads the views takes these as the
latency of the block's clock pins, as the top's tree builder does with the
partition's views (Dandelion-PRML plan, section "Clock trees").

=====================================  ==============================  ==============================  ==============================
view and pin                           slow, min / max (ns)            typical, min / max (ns)         fast, min / max (ns)
=====================================  ==============================  ==============================  ==============================
``prml_top`` ``clk_sample`` (top-14)   1.757, 1.853 / 4.363, 4.561     1.184, 1.255 / 2.850, 3.015     0.857, 0.896 / 2.009, 2.101
``prml_top`` ``clk_fabric`` (top-14)   1.127, 1.160 / 1.159, 1.256     0.725, 0.752 / 0.753, 0.816     0.501, 0.509 / 0.519, 0.553
``prml_part`` ``clk`` (part-11)        1.271, 1.266 / 1.788, 1.875     0.854, 0.857 / 1.197, 1.268     0.616, 0.614 / 0.871, 0.908
=====================================  ==============================  ==============================  ==============================

Each cell gives rise and fall. The views are written under the flow's
constraints, which are those of func, so ``clk_scan`` has no arc in
``prml_top``'s views and no test-mode timing is in them.

What the chip's tree must balance to
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival of the block's
registers (``at_mean_arrival`` in the constraints). In the top's sign-off
that mean is over the top's own registers: 4.233, 2.692 and 1.845 ns after
the ``clk_sample`` pin and 1.321, 0.833 and 0.552 ns after the
``clk_fabric`` pin at the slow, typical and fast corners (run top-14b).
For the budgets to hold as signed off, the chip's registers that drive or
capture the block's ports must be clocked at the pin's arrival plus that
mean. The Liberty's clock tree path differs from it, so a tree builder
that balances to the Liberty alone needs the pin's insertion delay set to
the mean. The flat view takes in the partitions' registers too, and its
mean lies earlier (see "Open item").

In test mode the tester's budgets count from ``scan_top`` for the
functional ports and ``scan_out``, from ``scan_part0`` for ``scan_in``,
from the domain of the next hop for each ``scan_bypass`` bit, and from
``clk_scan``'s own registers for ``scan_en`` and ``scan_phase``.

Port timing
-----------

Every budget below is an external delay at the port, counted from the mean
clock arrival of the registers that the port meets. An input budget is the
latest (max) and the earliest (min) arrival of new data at the pin after
that edge. An output budget is the setup (max) and the hold (min) that the
chip's side may take after the pin. Inputs are
signed off with a ``sg13g2_buf_4`` driving them (pin X) and outputs with a
load of 20 fF, at both levels. The constraints add 5% early and late
derates, setup uncertainty of 0.25 ns (``clk_sample``), 0.30 ns
(``clk_fabric``) and 0.24 ns (test clocks), and 0.05 ns of hold
uncertainty. Slacks are the worst of the group in run top-14b, setup at the
slow corner and hold at the fast one, from the sign-off's timing tables
and, where a port's path is not its endpoint's worst, from sta on the same
database and constraints.

.. list-table:: Port budgets in func and bist
   :header-rows: 1

   * - group
     - clock
     - input / output, max and min (ns)
     - registers met
     - setup / hold slack (ns)
   * - ``fe_sample``, ``fe_dropout``
     - ``clk_sample``
     - in 3.7 and 0.0
     - pin registers ``fe_sample_q``, ``fe_dropout_q``
     - +2.413 / +0.137
   * - ``servo_bin``, ``servo_valid``
     - ``clk_sample``
     - in 4.6 and 0.0
     - pin registers ``servo_bin_q``, ``servo_valid_q``
     - +1.397 / +0.105
   * - ``fmt_ready``
     - ``clk_sample``
     - in 4.2 and 0.0
     - output FIFO and read credits of the deskew (``u_deskew.u_output``, ``u_deskew.u_read``)
     - +0.211 / +0.246
   * - ``fmt_data``, ``fmt_erasure``, ``fmt_channel``, ``fmt_valid``
     - ``clk_sample``
     - out 4.2 and 0.0
     - output registers ``u_deskew.u_output``
     - +2.737 / +0.143
   * - ``bist_done``, ``bist_fail``
     - ``clk_sample``
     - out 3.2 and 0.0
     - their own registers
     - +4.172 / +0.273
   * - AHB inputs, with ``rst_fabric_n``
     - ``clk_fabric``
     - in 5.0 and 0.0
     - AHB slave ``u_ahb``
     - +1.019 / +0.156, and ``rst_fabric_n`` +2.508 / +0.230
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``clk_fabric``
     - out 5.0 and 0.0
     - ``u_ahb`` output registers
     - +3.459 / +0.174
   * - ``scan_in``, ``scan_bypass``, ``scan_out``
     - ``clk_sample``
     - in and out 3.2 and 0.0
     - paths cut, since the chains carry no data outside test mode
     - not timed
   * - ``rst_sample_n``
     - none
     - 5.0 from the pin, no hold
     - two-stage synchronizer ``u_reset_tree.u_sync``
     - +2.425
   * - ``bist_mode``
     - none
     - 5.0 from the pin, no hold, and held at 1 in bist
     - two-stage synchronizer ``u_bist_sync``
     - +4.050

``test_mode`` and ``scan_en`` are held at 0 in func and bist, and
``clk_scan`` is held still. ``scan_phase`` is not timed there, because the
phase counter is held at phase 0.

.. list-table:: Port budgets in capture and shift
   :header-rows: 1

   * - group
     - counted from
     - input / output, max and min (ns)
     - hold slack, fast (ns)
   * - every functional input and output
     - ``scan_top``
     - 3.2 and 0.0
     - +0.016 (``hready`` into ``u_ahb.hresp``)
   * - ``scan_in``
     - ``scan_part0``
     - in 3.2 and 0.0
     - +0.598
   * - ``scan_bypass[p]``
     - ``scan_part1``, ``scan_part2``, ``scan_part3``, ``scan_top`` for p = 0 to 3
     - in 3.2 and 0.0
     - +0.323
   * - ``scan_out``
     - ``scan_top``
     - out 3.2 and 0.0
     - +0.278
   * - ``scan_en``
     - ``clk_scan``
     - in 3.2 and 0.0 in capture, held at 1 in shift
     - +0.093 (capture)
   * - ``scan_phase``
     - ``clk_scan``
     - out 3.2 and 0.0
     - +0.274

``test_mode`` is held at 1 and ``bist_mode`` at 0 in both test modes. The
resets are held inactive by the design there, so no path from them is
timed.

Resets
~~~~~~

Either reset can be asserted at any time and alone. The interface note
(section "Resets") gives what each clears.

================  ===============================  ==============================================
reset             minimum length                   release and effect alone
================  ===============================  ==============================================
``rst_sample_n``  4 cycles of ``clk_sample`` and   released through one synchronizer, on the same
                  3 of ``clk_fabric``              ``clk_sample`` edge in all four partitions. An
                                                   AHB access in progress ends with ERROR, and
                                                   every access other than ID gets ERROR while it
                                                   is asserted.
``rst_fabric_n``  2 cycles of ``clk_fabric``       released by the fabric on a ``clk_fabric`` edge
                                                   (5.0 ns budget). An access in progress is
                                                   abandoned. A write that had crossed to
                                                   ``clk_sample`` is done, one that had not is not.
                                                   The sample domain keeps running.
both              the longer of the two            the interface note sets no order
================  ===============================  ==============================================

The target tables and the deskew buffers keep their contents through
either reset. The first cycle after a release accepts a transfer. Both
resets are held inactive while ``test_mode`` is high.

Test
----

Scan frame
~~~~~~~~~~

A scan frame is five ``clk_scan`` cycles (40 ns). ``scan_phase`` is high
in phase 0. The tester drives ``scan_in`` and ``scan_en`` for a whole frame
before the rising edge that ends phase 0, and reads ``scan_out`` after
phase 4. ``scan_en`` is sampled once a frame. Counting the first rising
edge of ``clk_scan`` that samples ``test_mode`` high as edge 1, the first
frame's phase 0 ends on edge 7. The functional clocks may stand still in
test mode, as they do in the netlist benches.

=====  ===========================  ============================================
phase  shift frame (``scan_en`` 1)  capture frame (``scan_en`` 0)
=====  ===========================  ============================================
0      top shifts                   registered scan enable falls
1      partition 3 shifts
2      partition 2 shifts           all five domains capture
3      partition 1 shifts           registered scan enable rises
4      partition 0 shifts
=====  ===========================  ============================================

To shift, the tester holds ``scan_en`` high and presents one bit per chain
each frame. To capture, it drives ``scan_en`` low for one frame and then
high again. ``test_mode`` is static during test and ``bist_mode`` is low.

Chains and bypass
~~~~~~~~~~~~~~~~~

Chain ``i`` runs from ``scan_in[i]`` through partitions 0 to 3 and the top
to ``scan_out[i]``. Bit ``p`` of ``scan_bypass`` (static) replaces
partition ``p``'s four segments by one-bit bypass registers. The last flop
of each top segment has a reset, so ``scan_out`` is known after a
functional reset.

=====  ===================  ===========  ==================  ===================
chain  partition segment    top segment  at the ports        all four bypassed
       (part-11)            (top-14)     (``scan_bypass``    (``scan_bypass``
                                         0)                  f)
=====  ===================  ===========  ==================  ===================
0      952                  937          4,745               941
1      952                  936          4,744               940
2      951                  936          4,740               940
3      951                  936          4,740               940
=====  ===================  ===========  ==================  ===================

The port lengths were measured by the staggered shift simulation and
match the chain descriptions. A full load of the longest chain takes 4,745
frames, 189.8 us at 8 ns.

Memory BIST
~~~~~~~~~~~

BIST runs in func, with ``test_mode`` low and both resets released.

#. Raise ``bist_mode`` (asynchronous, synchronized to ``clk_sample``) and
   hold it. The five engines test all 14 SRAMs. ``fmt_valid`` stays low and
   table accesses get ERROR.
#. Wait for ``bist_done``. On the final netlists it rose 3,088 and 3,089
   ``clk_sample`` cycles after ``bist_mode`` (two seeds, on the netlists
   of runs part-11 and top-14).
   ``bist_fail`` rises with it if any engine found a fault.
#. Read both, or STATUS over AHB. They stay until ``bist_mode`` falls.
#. Lower ``bist_mode``. Software must reload the target tables, since BIST
   overwrites them and the deskew buffers.

Staggered shift simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/netlist_sim.sh shift`` runs the testbench ``tb/netlist/prml_shift_tb.v`` on the
final netlists of runs part-11 and top-14 without delays, with the cells
modelled from the typical library. Each run powers up in func, raises
``test_mode`` and checks the first phase 0 on edge 7, then shifts random
bits through every chain, captures, and shifts again. It checks that one
domain shifts on each edge, that ``scan_phase`` marks phase 0, and that
each chain's length matches its description. In one frame in seven
``scan_en`` falls after phase 0 and rises before the next, which must not
break a shift. The capture frames change ``scan_en`` in every phase.

===  ===============  ====  ============  =======  ==================================
run  ``scan_bypass``  seed  resets        capture  chain lengths found
===  ===============  ====  ============  =======  ==================================
1    0                1     held          yes      4,745, 4,744, 4,740, 4,740
2    f                2     released      yes      941, 940, 940, 940
3    5                3     held          yes      2,843, 2,842, 2,840, 2,840
===  ===============  ====  ============  =======  ==================================

All three runs passed. The same script fails with every domain gate held
open and with one flop left out of a chain description.

Power
-----

The sign-off power is from the functional workload of the top's bench at
the typical corner, with activity from a run without cell delays. The
shift power is from our own IR script, with every flop output and data
input toggling once per 40 ns. The top's figures include the four
partitions at their own run's power.

=========  ===================================  ====================================
level      functional (sign-off)                shift (own script)
=========  ===================================  ====================================
partition  49.25 mW (part-11)                   46.66 mW (part-11)
top        228.25 mW, of which 31.25 mW in the  220.4 mW, of which 33.78 mW in the
           top's own cells and SRAMs (top-14b)  top's own cells and SRAMs (top-14b)
=========  ===================================  ====================================

Static IR drop is computed per level with ideal supplies at the level's
pins, so the two levels' drops add. The sign-off reads 0.082% (VDD) and
0.132% (VSS) in the partition (part-11, at most 0.6%) and 0.718% and 0.703%
in the top (top-14b, at most 0.9%), at 1x the functional power. Our own
scripts run at 1.25 times each power, at 1.2 V.

=========================  =================  =================  =================  =================
figure at 1.25x            func VDD           func VSS           shift VDD          shift VSS
=========================  =================  =================  =================  =================
partition (part-11)        1.231 mV, 0.103%   1.981 mV, 0.165%   1.645 mV, 0.137%   1.940 mV, 0.162%
top (top-14b)              10.770 mV, 0.898%  10.550 mV, 0.879%  10.564 mV, 0.880%  10.044 mV, 0.837%
block, the sum             12.001 mV, 1.000%  12.531 mV, 1.044%  12.209 mV, 1.017%  11.984 mV, 0.999%
left of 2% (24 mV)         12.0 mV, 1.00%     11.5 mV, 0.96%     11.8 mV, 0.98%     12.0 mV, 1.00%
=========================  =================  =================  =================  =================

The specification splits the drop at 1.25 times into 0.75% for the
partition and 1.125% for the top. A block that used its whole share would
leave 0.125% (1.5 mV) per rail to the chip's grid and package. The block as
built leaves 0.96% or more.

What is signed off
------------------

Both levels pass their own sign-off: SIGNOFF PASS for the partition in
run part-11 and for the top in run top-14b. The sign-off covers slack at
three corners in all four modes, clocks, electrical rules, parasitics,
power, static IR, DRC, LVS, antennas, the benches, coverage and mutants.

======================  ===============================  ===============================
item                    partition (part-11)              top (top-14b)
======================  ===============================  ===============================
DRC                     main and extra decks, 862 rules  main decks, 590 rules, no
                        run, no marker                   marker. The kit's extra rules
                                                         are left out, as the command's
                                                         release run does above 10,000
                                                         cells
metal fill, density     no fill, density not checked     no fill, density not checked
LVS                     clean, the kit's SRAMs as black  clean, partitions and SRAMs as
                        boxes                            black boxes
antennas                clean                            clean, partition inputs not
                                                         checked (no gate area in their
                                                         LEF). The flow puts a diode
                                                         beside each (701 in top-14)
======================  ===============================  ===============================

In run top-14 the kit's extra decks 1, 2, 3 and 5 found nothing on the top,
and decks 0 and 4 ran for over two hours without finishing. Extra deck 0,
run once outside the sign-off on the same GDS, found nothing, and deck 4
did not finish. Neither counts as sign-off. The flow adds no metal fill in
either level and no density rule is applied in the block, so fill and
density are left to the chip. The top's TopMetal2 straps, 12 um at 50.4 um
per rail, cover 48% of the area, and the kit allows 25 to 70%.

These figures rest on a typical-only or an abstract model:

- Power, and the IR drops that use it, are at the typical corner only, with
  activity from a run without cell delays (glitch power left out).
- The clock slew check runs at the typical corner only (61.2 ps at the
  top in run top-14b, 108.6 ps in the partition in run part-11, at most
  150 ps).
- The netlist simulations (shift, BIST, four-state) have no delays and
  model the cells from the typical library.
- The top's sign-off times each partition by its Liberty view of run
  part-11, and the top's IR takes each partition as a block drawing its own
  run's power. Only our flat timing sees both levels' netlists together.
- The top's Liberty views carry func only (see "Liberty views").
- The SRAM views at the fast corner are the kit's for -55 C, against
  -40 C for the standard cells, in the flow and in the sign-off.

Open item
~~~~~~~~~

The block is not signed off as a whole, because flat timing misses hold.
The open items (``signoff/pending``) list it as it stands. Our flat run
(runs part-11 and top-14, the top and four partition netlists with the
sign-off runs' extracted parasitics, in sta) misses hold by up to 0.051 ns
in func and bist at the fast corner on three input ports, each into its pin
register. The other six sessions pass (func and bist at the slow corner,
capture and shift at both).

=================  =================  ====================================
port               flat hold, fast    the top's own sign-off (top-14b)
=================  =================  ====================================
``servo_bin[5]``   -0.051 ns          +0.105 ns on ``servo_bin_q[5]``
``servo_bin[4]``   -0.040 ns          met
``fe_sample[7]``   -0.019 ns          +0.137 ns on ``fe_sample_q[7]``
=================  =================  ====================================

The port budgets count from the clock's mean register arrival. In the flat
view that mean takes in the partitions' registers and lies at 1.596 ns at
the fast corner, while the pin registers are clocked at 1.888 ns. The next
top build must give the pin registers hold margin against the flat mean.
Until then, the mean that the chip's tree balances to decides which of the
two columns applies to these ports.
