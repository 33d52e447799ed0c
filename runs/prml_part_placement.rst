Partition placement
===================

Four placements of ``prml_part`` decided the placement settings and the
power grid. Timing is read by ``scripts/placed_timing.tcl`` at the slow
corner against ``sdc/prml_part.sdc``, with its 5% derates and 0.25 ns setup
uncertainty, scan flops and clock gates in, parasitics estimated from
placement and clocks ideal. Runs 1 to 3 placed the 4-channel RTL and run 4
the 3-channel RTL.

First placements
----------------

The first two runs used the flow's stock design repair, which works to the
library's limits of 2.5 ns slew and 0.3 pF, and wirelength-driven global
placement. Both missed badly::

    worst slack max -1.62      (RTL of the first synthesis)
    worst slack max -3.32      (revised RTL)
    tns max -234.98

The worst paths were long wires and wide fanouts driven by the smallest
cells, not logic depth. In the second run the memory BIST fault compare
(``memory_bist.expected[1]`` to ``memory_bist.fault``, 9 cells) spent 7 ns
in four gates with 1.3 to 2.5 ns of slew, because the read data of the three
SRAMs meets at one comparator across the partition::

     1    0.165    2.461    0.950    5.197 ^ _74404_/Y (sg13g2_o21ai_1)
     1    0.146    1.825    2.382    7.578 v _74405_/Y (sg13g2_o21ai_1)

The other paths ran from ``rst_n_q`` through the pipeline reset
(``pipeline_reset = !rst_n_q || bist_run_q`` in ``prml_part.v``) and a
buffer tree of 10 to 14 levels of ``sg13g2_buf_1`` into the path metrics and
LMS accumulators of all four channels.

Fix: design repair now works to 1 ns and 0.15 pF (``SLEW_MARGIN = 60``,
``CAP_MARGIN = 50``), global placement is timing-driven, and one setup
repair runs after design repair, before legalization
(``flow/place_repair.tcl``). The third run met timing with room, and its
setup repair found nothing left to do.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - 1
     - stock repair, wirelength-driven
     - -1.62
     - -234.7
     - -0.37
   * - 2
     - stock repair, wirelength-driven
     - -3.32
     - -235.0
     - -0.54
   * - 3
     - 1 ns / 0.15 pF repair, timing-driven, setup repair
     - +0.91
     - 0
     - -0.58
   * - 4
     - as run 3, 3 channels, mode pins free in design repair
     - +1.00
     - 0
     - -0.59

The hold figures are SRAM input pins (``target_table.macro``, table write
data) with ideal clocks. Hold is repaired after the clock tree, which this
stage does not build.

Three channels
--------------

The fourth run placed the 3-channel RTL on the core that ``core_size.tcl``
derived from its synthesis, 909.60 x 1,357.02 um (die 930.72 x 1,372.14 um),
with the taller top strip described in the top's placement record. Design
repair also runs a second time with the mode pins free (see the top's
record). From ``make reports``::

    worst slack max 1.00
    tns max 0.00
    worst slack min -0.59
    PLACED TIMING PASS: worst setup slack 1.004 ns, limit -0.435 ns
    Utilization: 49.2% (488487 um2 of cells in 992324 um2)
    Total           738646        146670           19.86%             0 /  0 /  0

The worst setup path runs from an ACS path metric
(``detector[1].channel_unit.acs.add_compare_select[3].metric[2]``) through
the best-state compare tree to ``detector[1].channel_unit.best.low_metric[3]``,
41 cells and 7.07 ns, all logic. It is the deepest single-cycle logic in the
partition and is 1.0 ns inside the period.

Sizing allowed 15% over the synthesized cells and their scan flops
(447,957 um2) for ties, the clock tree and repairs. Placement used 9 of
those 15 points (488,487 um2), so the clock tree and hold repair have about
5% of cell area left before the partition passes 52%.

Power grid
----------

``scripts/check_flow.tcl`` failed the first grid::

    [WARNING PSM-0039] Unconnected instance survivor1.macro/VSS! at location (484.855um, 363.325um).
    [WARNING PSM-0039] Unconnected instance target_table.macro/VSS! at location (750.720um, 1537.370um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The Metal5 straps over the SRAMs join the TopMetal1 straps only where the
two overlap, and pdngen counts a macro grid's strap offset from the macro's
own edge. Only the lower survivor, which sits on the core edge, lined up.
Each SRAM now gets its own grid with the offset that puts its straps under
the core's TopMetal1. pdngen then draws those Metal5 straps as long as the
TopMetal1 strap above; with ``-extend_to_boundary`` on TopMetal1 they also
became Metal5 pins, which the floorplan check caught, so TopMetal1 now ends
at the core and the Metal5 straps are 3 um wide. Both nets pass
``check_power_grid``.

An earlier grid script also ran ``pdngen`` itself before the flow's own
call. The second call, with TopMetal1 back in its preferred direction, ran
for over 30 minutes and 16 GB before we stopped it. The flow now runs
``pdngen`` once, and ``POST_PDN_TCL`` restores the layer directions.

The CI target (``make ci-flow``) then passed on the 3-channel partition
through global placement::

    Unconnected scan inputs awaiting the chains: 7612
    CHECK FLOW PASS
    CHECK FLOORPLAN PASS

and the floorplan check failed, as it should, on the floorplan written
before the rows are cut around the macros::

    FAIL: row ROW_0 enters the keep-out of survivor0.macro
    CHECK FLOORPLAN FAIL: 3 problems

``prml_part_placed.png`` shows the last placement. It is generated by
``make runs/prml_part_placed.png`` with ``scripts/layout_picture.py``.

Not checked here: detailed routing and DRC (the DRC column of the runs
table stays empty), antennas, IR drop, the fast corner, other modes, and
timing with a clock tree.
